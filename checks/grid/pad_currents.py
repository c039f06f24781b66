#!/usr/bin/env python3
# ============================================================================
# pad_currents.py : current through each core supply pad at the workload
# ============================================================================
#
# Usage: pad_currents.py GRID_EM_RPT IR_DIR
#
# GRID_EM_RPT is the electromigration report of make grid_reports, whose
# "port pin" rows give each core pad's bond pad centre, the point where the
# sign-off IR analysis feeds the grid. IR_DIR is that analysis' folder
# (ir/ of a sign-off run), with NET.current.csv for VDD and VSS.
#
# A pad's current is the sum of the segment currents that run along the
# pad's axis (x on the west and east sides, y on the north and south) with
# both ends inside its 70 um bond pad, over 1 uA: the paths from its feed
# points on each layer to the pad cell. The rail total is printed beside the
# cell power over the supply, which it should match. A missing pad, file or
# column, or a pad with no current, is an error.

import csv
import re
import sys

HALF_PAD = 36.5   # half the bond pad (35 um) and the feed point's offset
DIE_EDGE = 400.0  # bond pads lie within this distance of the die edge
DIE_SIDE = 2920.0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__ or "usage: pad_currents.py GRID_EM_RPT IR_DIR")
    report, ir_dir = sys.argv[1:]
    row = re.compile(r"^\w+\s+TopMetal2\s+(VDD|VSS)\s+port pin\s+(u_pad_v\w+)\s+\S+\s+\S+\s+\S+ um\s+\S+\s+\S+\s+"
                     r"\(([\d.]+), ([\d.]+)\)$")
    pads = {"VDD": {}, "VSS": {}}
    with open(report) as source:
        for line in source:
            match = row.match(line.rstrip())
            if match:
                net, pad, x, y = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
                axis = "x" if x < DIE_EDGE or x > DIE_SIDE - DIE_EDGE else "y"
                pads[net][pad] = (x, y, axis)
    for net in pads:
        if len(pads[net]) != 4:
            sys.exit(f"error: {report} gives {len(pads[net])} {net} pad port pins, 4 expected")
    status = 0
    for net, net_pads in pads.items():
        current = {pad: 0.0 for pad in net_pads}
        with open(f"{ir_dir}/{net}.current.csv") as source:
            for record in csv.DictReader(source):
                x0 = float(record["Node0 X location"])
                y0 = float(record["Node0 Y location"])
                x1 = float(record["Node1 X location"])
                y1 = float(record["Node1 Y location"])
                amps = abs(float(record["Current"]))
                if amps < 1e-6:
                    continue
                for pad, (cx, cy, axis) in net_pads.items():
                    if axis == "x":
                        inside = y0 == cy and y1 == cy and abs(x0 - cx) <= HALF_PAD and abs(x1 - cx) <= HALF_PAD
                    else:
                        inside = x0 == cx and x1 == cx and abs(y0 - cy) <= HALF_PAD and abs(y1 - cy) <= HALF_PAD
                    if inside:
                        current[pad] += amps
        # The ground's log gives 0 V as its supply, so the VDD log gives it
        with open(f"{ir_dir}/{net}.log") as source:
            power = re.search(r"Total power\s*:\s*(\S+) W", source.read())
        with open(f"{ir_dir}/VDD.log") as source:
            supply = re.search(r"Supply voltage\s*:\s*(\S+) V", source.read())
        if not power or not supply or float(supply.group(1)) <= 0.0:
            sys.exit(f"error: {ir_dir} gives no total power for {net} or no VDD supply voltage")
        for pad in sorted(current):
            print(f"{net}  {pad:18s} {current[pad] * 1e3:7.1f} mA")
            if current[pad] == 0.0:
                print(f"error: no current found at {pad}")
                status = 1
        expected = float(power.group(1)) / float(supply.group(1))
        print(f"{net}  total              {sum(current.values()) * 1e3:7.1f} mA, cell power over supply "
              f"{expected * 1e3:.1f} mA")
    sys.exit(status)


if __name__ == "__main__":
    main()
