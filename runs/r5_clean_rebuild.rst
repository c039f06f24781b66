R5: the current RTL from a clean checkout to GDS, and the whole sign-off
======================================================================

R5 builds commit 797b174 (the current RTL of commit df463d6 and the flow of R4) from an empty build folder on a new
machine, through every stage to the GDS with seal ring and fill, and runs the whole sign-off on it. The stages were
run as make targets, one stage group at a time: synthesis and placement to the global route at 12 threads, the
repair on the global route at 10 and the detailed route at 13, as in R4.

1 Repeatability
---------------

Every figure up to the global route equals R4's: placed core_clk -0.373 ns (TNS -7.018 ns, 32 endpoints), the tree's
repair from -2.250 ns to -0.679 ns with 1,754 hold buffers, the shift-mode hold repair from -3.028 ns to +0.038 ns
with 1,713 buffers, a design area of 3,245,105 um2, and a global route with no overflow after 28 extra iterations
(12.22 m of wire). A placement at 2 threads (run R6) gave the same placed timing report, so the stages up to the
placement do not depend on the thread count.

==========================  ============  ==================================================
Stage                       Wall time     Note
==========================  ============  ==================================================
Synthesis                   2 min         1_synth.v, 97,628 cells
Floorplan to placement      4 min         grid, macro rows, scan replacement, placement
Scan stitch, channel        5 min         8 chains, 1,344 channel buffers
buffers
Tree, shift-mode hold       4 min
Global route                10 min        0 overflow, 28 extra iterations
Repair on the global route  3 min         733 buffers, 137 jumpers, antennas 478 to 0
Detailed route              2 h 36 min    0 violations, 97 nets over the antenna ratio, one
                                          repair round (140 diodes), second route to 0
                                          violations, 10 nets left over the ratio
Final database              10 s          one strap-to-ring bridge
GDS                         7 min         seal ring, metal fill, Activ and GatPoly fill
Sign-off                    67 min        5 jobs, section 3
==========================  ============  ==================================================

The detailed route went from 72,816 violations after its first pass to 20,854, 19,302, 1,642, 536 and 315, held one
violation from its 28th to its 42nd pass and ended clean after 43. The antenna repair round and the second route
after it ended clean too. The own report of the routed database (route_report.tcl, OpenRCX parasitics, one corner a
session) gives:

======================  =============  =============  ========
Group                   WNS (ns)       TNS (ns)       Failing
======================  =============  =============  ========
core_clk setup, slow    -3.397         -989.7         1,370
cap_clk setup, slow     -0.735         -2.9           7
path delay, slow        -3.352         -22.1          8
asynchronous, slow      -0.025         -0.2           15
core_clk hold, fast     -0.367         -14.8          181
======================  =============  =============  ========

The worst core_clk path runs from engine 1's accumulator_clear register to column 103's run distance, 10.2 ns of
data path. Its buffers and gates were sized for the global route's estimate, and on the routed wires some drive far
more than that estimate: an sg13g2_buf_2 into 0.35 pF (1.09 ns slew) and an sg13g2_nor2_1 into 0.10 pF (1.36 ns slew).

2 Repair on the routed wires
----------------------------

The stage 5_3_eco (flow/scripts/eco.tcl) was tried on R5's routed database in a folder of its own, with the
constraints of R6. It extracts the routed wires with OpenRCX, repairs setup by sizing alone and then hold, legalizes
only the new and resized cells, takes out the wires of every net that they touch and routes them again. A first
attempt with buffering allowed stopped with RSZ-0074 (no tree from the global route for a net). With sizing alone:

::

    before the change: worst slack max -3.397, worst slack min -0.367, tns max -992.812
    Iter | Resized |   WNS    |  EnTNS  | Viol
       0 |       0 |  -3.397  |  -992.8 | 1576
      30 |      29 |  -0.739  |  -116.7 | 1576
      49 |      48 |  -0.531  |   -58.0 | 1576
     103 |      65 |  -0.531  |   -25.5 | 1576

After the repair the changed cells were legalized (560 new, 213 resized or moved, up to 402 um of displacement) and
the detailed route started on them. It stopped at once with DRT-1010 (an unsupported non-orthogonal Metal2 wire) on
nets between the SRAM pins and their tie cells and diodes, which the router had drawn itself in R5. With every net on
an SRAM taken out and routed again (4,214 nets), it stopped on one such wire in the column accumulators. The stage
therefore stays out of the flow until every net with such a wire is found and routed again. The repair itself, 236
cells upsized and 20 hold buffers, shows that most of the routed setup miss is sizing: gates sized for the global
route's estimate that drive long routed wires.

3 Sign-off
----------

``signoff run signoff/fbc_chip.toml -j 5 --record --out build/signoff/r5 -D flow=build/flow`` took 4,037 s and gave
SIGNOFF FAIL. The main figures were written to runs/signoff.csv.

==============  ==========================================================================================
Class           Result on R5
==============  ==========================================================================================
Function        design, bench (16 items), coverage (99.8% lines, 99.4% branches), mutants (29 of 30, 19 of
                20 in control) and gatesim (22 of 22 runs on the synthesized and the routed netlist) pass
Logic           size, structure, equiv, rtl and crossings pass
Layout          placement, macros, grid, routing, power (171 mW) and ir (0.99%) pass; antenna fails on 10
                nets (worst ratio 561 of 200, u_core/wr_data[15] on Metal2)
Timing          corners, parasitics, sdc, constrained and exceptions pass; slack fails (core_clk setup
                -4.125 ns on 1,864 endpoints, recovery -0.506 ns, hold -0.300 ns fast, the scan data bound
                -0.957 ns typical, res_clk output setup in shift -0.348 ns, rst_n removal in shift -0.132 ns);
                electrical fails (110 slew pins, 12 capacitance pins, the cluster SRAM's clock pin); clocks
                fails on 8 clock pins at 501 ps of slew (typical corner)
Decks           drc clean (kit's extra rules left out), lvs 25 of 25 items
Project         levels, goals, faults and record had nothing to judge but old pending rows
==============  ==========================================================================================

The checks that failed only on their pending rows (gatesim, equiv, rtl, structure, crossings, routing, drc, sdc,
constrained, levels, goals, faults, record) have their rows taken out of signoff/pending, and the rows of the four
open checks carry R5's figures.

4 Own checks on the final database
----------------------------------

==========================  ========  =============================================================================
Check                       Result    Figure
==========================  ========  =============================================================================
make scan_shift             pass      8 chains, 0 and 1 through every register of the final netlist (107 s)
make scan_shift_bad         pass      a broken chain is failed (124 s)
make bist_netlist           pass      12 of 12 SRAMs on the final netlist, through the ring (88 s)
make bist_netlist_bad       pass      a stuck bit fails engine 1's row-summary SRAM alone (77 s)
make xprop, xprop_bad       pass      no unknown control output; the bad RTL is failed
make trunk_width            fail      165 of 1,793 trunk nets with Metal2 pieces at 0.20 um (186 pieces of 0.21 to
                                      3.98 um, none ending in a pin)
make trunk_width_bad        pass      the 20 um default-width piece is failed
make em                     fail      Metal1 rails at 1.53 times the bar (1,418 segments) beside the east core
                                      edge; TopMetal1 0.58, TopMetal2 0.32, every via layer under 0.4
make em_bad                 pass      each bad current file is failed for its own reason
==========================  ========  =============================================================================

5 Not done
----------

- The make targets after the detailed route were first started as two make runs side by side. Both rewrote the
  content stamps at once, four stamps were left one byte long, and the stages from the macro placement to the scan
  stitch ran again (identical inputs, 7 minutes) before they were stopped. The stamps were written again, the
  databases dated in order, and the GDS, the routed reports and the sign-off were run by their commands. Make
  targets of one build folder must not run side by side.
- The repair on the routed wires is not a stage of the flow (section 2).
