# ============================================================================
# make_bad_wide_space.py : TopMetal2 test pattern for check_wide_space.py
# ============================================================================
#
#   klayout -b -r make_bad_wide_space.py -rd output=wide_space_bad.gds
#
# Five pairs of TopMetal2 lines, 100 um long unless stated, 200 um apart:
#   y    0  two 10 um lines 3.00 um apart                 breaks TM2.bR
#   y  200  a 2.2 um line 4.42 um beside a 10 um line      breaks TM2.bR
#   y  400  two 10 um lines 5.00 um apart                  meets it
#   y  600  two 2.2 um lines 3.00 um apart                 meets it (no wide line)
#   y  800  two 10 um lines 3.00 um apart over 40 um       meets it (short run)
# The first pair is the case that the kit's deck does not find. The check
# must fail with exactly two pairs, centred at (50, 11.5) and (50, 212.21).

import sys

import pya

if "output" not in globals():
    print("ERROR  -rd output=<path> is missing")
    sys.exit(1)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_space_bad")
metal = layout.layer(134, 0)

lines = [
    (0.0, 100.0,   0.0,  10.0), (0.0, 100.0,  13.0,  23.0),
    (0.0, 100.0, 200.0, 210.0), (0.0, 100.0, 214.42, 216.62),
    (0.0, 100.0, 400.0, 410.0), (0.0, 100.0, 415.0, 425.0),
    (0.0, 100.0, 600.0, 602.2), (0.0, 100.0, 605.2, 607.4),
    (0.0,  40.0, 800.0, 810.0), (0.0,  40.0, 813.0, 823.0),
]
for x0, x1, y0, y1 in lines:
    top.shapes(metal).insert(pya.DBox(x0, y0, x1, y1))
layout.write(globals()["output"])
print(f"wrote {globals()['output']}: {len(lines)} TopMetal2 lines")
