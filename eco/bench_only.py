# ============================================================================
# bench_only.py : design file reduced to the runs of one test
# ============================================================================
"""Keeps only the bench runs whose plusargs name the given test, in place."""

import json
import sys

path, test = sys.argv[1], sys.argv[2]
with open(path) as source:
    design = json.load(source)
runs = [run for run in design["bench"]["plusargs"] if ("+test=%s" % test) in run.split()]
if not runs:
    sys.exit("bench_only: no run of test %s in %s" % (test, path))
design["bench"]["plusargs"] = runs
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
