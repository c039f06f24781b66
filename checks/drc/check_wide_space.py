# ============================================================================
# check_wide_space.py : TopMetal2 space beside a wide line (TM2.bR)
# ============================================================================
#
# The kit's rule table gives TM2.bR as: the space of TopMetal2 lines is at
# least 5.0 um where at least one of the two lines is wider than 5.0 um and
# they run side by side for more than 50.0 um, except inside IND. The kit's
# KLayout deck checks it as a separation between TopMetal2 and the lines
# that stay after an opening by half the width. On the test pattern of
# make_bad_wide_space.py, with KLayout 0.30.8, that separation finds the
# narrow line beside a wide one and not the two wide lines 3 um apart, whose
# two lines are both on both layers. Sign-off's DRC item runs that deck.
# This check takes the rule as the
# table states it: every TopMetal2 space under the bar over a run longer
# than the bar's run is kept if either of its two edges belongs to a line
# wider than the width. The three figures are read from the kit's rule
# values at run time.
#
#   klayout -b -r check_wide_space.py -rd input=final.gds [-rd top=fbc_chip]
#
# Exit 0 with a PASS line when no pair is found; exit 1 with a FAIL line per
# pair, or when the GDS, the top cell, the rule values or any TopMetal2
# shape is missing.

import json
import os
import sys

import pya

TOPMETAL2 = (134, 0)
IND       = (27, 0)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Arguments and rule values
# ----------------------------------------------------------------------------

if "input" not in globals():
    fail("-rd input=<GDS> is missing")
gds_file = globals()["input"]
top_name = globals().get("top", "")
if not os.path.isfile(gds_file) or os.path.getsize(gds_file) == 0:
    fail(f"{gds_file} is missing or empty")

pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
rules_file = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
if not os.path.isfile(rules_file):
    fail(f"the kit's rule values {rules_file} are missing")
with open(rules_file) as handle:
    rules = json.load(handle)


def rule_value(key):
    for table in rules.values() if isinstance(rules, dict) else []:
        if isinstance(table, dict) and key in table:
            return float(table[key])
    if isinstance(rules, dict) and key in rules:
        return float(rules[key])
    fail(f"rule value {key} is not in {rules_file}")


space_um = rule_value("TM2_bR")
width_um = rule_value("TM2_bR_w")
run_um   = rule_value("TM2_bR_cr")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds_file)
if top_name:
    if not layout.has_cell(top_name):
        fail(f"{gds_file} has no cell {top_name}")
    top = layout.cell(top_name)
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_file} has {len(tops)} top cells; name one with -rd top=")
    top = tops[0]
dbu = layout.dbu


def region(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    result = pya.Region(top.begin_shapes_rec(index))
    result.merge()
    return result


metal = region(TOPMETAL2)
if metal.is_empty():
    fail(f"{gds_file} has no TopMetal2 shape ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
metal_count = metal.count()
metal = metal - region(IND)

# Lines wider than the width: what stays after an opening by half of it
half = int(round(width_um / 2 / dbu))
wide = metal.sized(-half).sized(half) & metal

# Every space under the bar between two lines side by side for more than
# the run (the run itself is not enough)
pairs = metal.space_check(int(round(space_um / dbu)), False, pya.Region.Euclidian, None,
                          int(round(run_um / dbu)) + 1, None)

# An edge belongs to a wide line if the metal just inside its middle is
# wide. Region edges keep the polygon on their right.
probe = max(1, int(round(0.05 / dbu)))


def on_wide(edge):
    dx = edge.p2.x - edge.p1.x
    dy = edge.p2.y - edge.p1.y
    length = max(1.0, (dx * dx + dy * dy) ** 0.5)
    mid_x = (edge.p1.x + edge.p2.x) / 2 + dy / length * probe
    mid_y = (edge.p1.y + edge.p2.y) / 2 - dx / length * probe
    spot = pya.Region(pya.Box(int(mid_x) - 1, int(mid_y) - 1, int(mid_x) + 1, int(mid_y) + 1))
    return not (wide & spot).is_empty()


found = []
for pair in pairs.each():
    if on_wide(pair.first) or on_wide(pair.second):
        box = pair.bbox()
        gap = pair.distance() * dbu
        run = max(pair.first.length(), pair.second.length()) * dbu
        found.append((box.center().x * dbu, box.center().y * dbu, gap, run,
                      box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

print(f"check   TM2.bR on {gds_file}, top cell {top.name}: space {space_um:.2f} um beside TopMetal2 lines "
      f"wider than {width_um:.2f} um over runs longer than {run_um:.2f} um (kit's rule values)")
print(f"read    {metal_count} TopMetal2 polygons, {wide.count()} of them with wide parts, "
      f"{pairs.count()} spaces under {space_um:.2f} um over runs longer than {run_um:.2f} um")
for x, y, gap, run, x0, y0, x1, y1 in sorted(found):
    print(f"FAIL  TM2.bR at ({x:.2f}, {y:.2f}): {gap:.2f} um over {run:.2f} um, "
          f"between ({x0:.2f}, {y0:.2f}) and ({x1:.2f}, {y1:.2f})")
if found:
    print(f"FAIL  TM2.bR: {len(found)} spaces beside wide TopMetal2 lines under {space_um:.2f} um")
    sys.exit(1)
print(f"PASS  TM2.bR: no space beside a wide TopMetal2 line under {space_um:.2f} um")
