R20: the accumulator clear in copies beside the columns, on R18's flow, to global route
=======================================================================================

R18's worst setup path at sign-off ran from engine 1's ``accumulator_clear`` register in the pass control to column
111's run gate, -0.929 ns through six channel buffers and four ``sg13g2_buf_2`` fanout buffers. R20 takes R7's RTL
change again on R18's flow: the pass control sends the clear a cycle ahead (``accumulator_clear_next``), and the
column accumulators register it in one copy per 16 columns, kept apart by a keep attribute. The columns see the clear
in the same cycle of the pass as before. R7 had met placement with it and then lost it to hold delay after the tree
and a global route that did not converge (runs/r6_scan_in_split.rst, section 2).

1 Checks of the RTL change
--------------------------

- ``make bench``: 16 of 16 bench runs pass, 1,024 capture cycles a block and 1,984 cycles for the longest analysis,
  as before.
- ``make mutants``: coverage 99.763% of lines and 99.371% of branches, 29 of 30 mutants caught and 18 of 20 in
  control, with mutants 24 and 90 of the labeler surviving as in earlier runs (README, known weaknesses).
- The unit benches tb_column_accumulators (60 passes, 4,395 column lines) and tb_engine (55 blocks) pass. The column
  bench now drives ``clear_next`` and leaves one cycle before the first row.

2 Flow to global route
----------------------

R20 ran commit 0ea237e's flow with the three changed RTL files from synthesis to the repair on the global route,
at 4 threads at low priority beside R19, from 19:54 to 20:17. The following table compares it with R17, the same
flow on the old RTL.

=============================================  ================  ================
Figure                                         R17               R20
=============================================  ================  ================
Tree, setup after repair (ns)                  -0.448            -0.249
Tree hold buffers                              1,049             1,137
Shift-hold buffers                             2,226             446
Global route overflow                          0                 0
core_clk setup, flow (ns)                      -0.724            -0.245
core_clk TNS, flow (ns)                        -12.5             -0.5
core_clk setup, own (ns)                       -0.581            -0.269
Scan-in bound, own (ns)                        -0.024            -0.011
Recovery, own (ns)                             +1.657            +2.243
Design area after the route repair (um2)       3,253,335         3,260,555
=============================================  ================  ================

The flow's figures are its own after the route repair (global route parasitics, both corners). The own figures are
from an own timing session with placement parasitics. R20's worst core_clk paths are engine 1's line count and the
labelers, not the clear. The floorplan and pin-side check passes all 73 checks on R20's placement, with the scan
netlist at 1,875,959 um2 of cells, 57.0% of the core.

3 Open
------

R20 has no routed result; the change is in the RTL of the next full run. The scan-in bound of chain 2 misses by
0.011 ns in the own figures, as in R17.
