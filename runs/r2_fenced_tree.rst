R2: the frozen RTL with its scan chains, from a fenced placement to GDS
=======================================================================

R2 is the first routed run of the RTL as frozen (commit 4252750) with its eight scan chains stitched. It ran the whole
flow from the floorplan in build/flow with ``make scan_stitch place_timing`` at 8 threads and then ``make cts
shift_hold global_route grt_repair`` and the later stages at 10 threads. The synthesized netlist of P12 was reused,
since the RTL and the synthesis settings had not changed.

1 Central fence
---------------

Run R1 showed that the labeler and rule unit were each placed partly in an engine band and partly in the central
band. Their inner nets then went round the end of the SRAM row between the two parts, about 1.5 mm of wire for pins
90 um apart, and the routed setup slack fell from -2.5 ns after the tree to -8.2 ns. The P12 placement had the same
split:

=====================================  ==============  ==============  ==============
P12 cells (um2)                        Engine 0 band   Central band    SRAM row channels
=====================================  ==============  ==============  ==============
Labeler                                164,053         110,753         8,760
Rule unit                              17,489          71,473          39,369
Column accumulators                    176,066         3,756           68,333
=====================================  ==============  ==============  ==============

Fix. The central band is a region for global placement that holds every core cell except the column accumulators,
row units, bitmap buffers and BIST engines (58,119 cells). The placer counts the SRAMs and their keep-outs into a
region's area (GPL-0301 at 108% and 123% until the band was widened), so each engine band now takes 12% of the free
height (175 um) and the central band 1,106 um. A first try kept the region through detailed placement. The repair
buffers join no group, so legalization had to push each of the 12,704 new buffers out of the band, and it had not
finished after 15 minutes (P12 took 6 for the whole stage). The region is now removed once global placement ends.

The tie cells were split at the same time (one a load, 935 in all), since each SRAM's write masks were tied high
from a single cell and reached 5.4 ns of slew at the macro pins, and the signal ports moved from TopMetal2 to the bond
pads' Metal5 shape, since the sign-off routing check counts a port on TopMetal2 as a signal above Metal5.

==========================  ==============  ==============
Figure (slow corner)        P12             R2
==========================  ==============  ==============
core_clk WNS, placed        -1.414 ns       -2.036 ns
core_clk TNS, placed        -205 ns         -498 ns
Failing endpoints           560             526
Repair start, WNS           -5.19 ns        -4.61 ns
Hold, fast corner           -0.27 ns        -0.25 ns
Design area, placed         2,866,788 um2   2,872,164 um2
==========================  ==============  ==============

The fence does not help placed timing, which sees no detour: the worst endpoints are now all inside the rule units
(the table fill from state into pending, 338 of the 526 in engine 1) and the labelers, which is logic depth for the
RTL. Placement noise between runs is about 1 ns (runs/p8_engines.rst).

2 Scan chains and clock trees
-----------------------------

The stitched chains are those of P12 in length and count (17,971 flops, 6 lock-up latches). The trees give core_clk
an insertion delay of 1.33 to 4.78 ns at the slow corner, the SRAM clock pins first and the flops behind the column
clock gates last, with 2.26 ns of setup skew between two column-accumulator registers. 1,731 trunk nets carry the
trunk rule. ``clock_tree_synthesis -balance_levels`` gave the same latencies to 10 ps (a trial on the R2 placement).

Setup repair after the tree ended at -3.25 ns, on the scan data input of the result clock divider (a falling-edge
flop half a cycle from its chain neighbour), with a TNS of -54 ns over 170 endpoints. The at-speed modes did not yet
bound the scan data inputs. They are now cut like a crossing there, one core period with no hold check, because
scan_en is held at 0 in those modes; make scan_enable traces every SCE pin to the scan_en pad through buffers and
delay cells alone. Hold repair put in 5,392 buffers (+2.8% area).

The shift mode has a hold stage of its own (shift_hold.tcl, the shift constraints read alone):

::

    worst slack min -2.695
    tns min -665.482
    [INFO RSZ-0046] Found 4527 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 317 hold buffers.
    worst slack min 0.021
    worst slack max 0.228

``signoff run --early`` on this database (the tree and shift hold stage, committed constraints) passes sdc,
constrained and exceptions in all three modes. Before the scan data bound, constrained failed on chain links from
cap_clk and ring_clk registers into core_clk scan inputs, which the first form of the cut (a false path) had left
unbounded.

3 Global route
--------------

Global routing did not converge. After 100 extra iterations (about 75 minutes) the router took the trunk rule off
one clock net and began another 100, and the run was stopped:

::

    [INFO GRT-0102] Start extra iteration 100/100
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_8_95_0_clk_core_regs
    [INFO GRT-0102] Start extra iteration 1/100

Diagnosis. Short trial routes of three extra iterations each, whose congestion reports were sorted by capacity and
place, show where the overflow lies. Nearly all of it is on edges of zero capacity, that is, nets taken straight
over an SRAM on Metal2 or Metal4, which the router cannot repair. About 70 nets cross each bank 1 SRAM in every
gcell row of its height. They are the row data into the labeler (bank_read_data), the column masks, the column
lines and column-accumulator nets. The cells behind them sit beside the summary SRAM under the far bank 1 SRAM, and
in the pocket between the cluster SRAM and bank 1, from where they reach their band only across bank 1.

The following table gives the trials, all with the committed layer adjustments on the stitched placement.

=============================================================  ==============  ==============
Trial (3 extra iterations)                                     Over SRAMs      Elsewhere
=============================================================  ==============  ==============
R2 placement                                                   4,456           99
The room beside the summary SRAM added to the fence, band 204  3,506           239
As above, a buffer beside each SRAM on every net across it     2,425           1,127
R2 placement, the same buffers                                 3,776 in all
The room in the fence, the pocket as a placement blockage      2,425           1,127
added after the rows were cut, the same buffers
The room in the fence, the same buffers, 40 extra iterations   64 in all after 41 minutes
R2 tree database, Metal2 and Metal4 adjustments 0.45 and 0.05  not cleared after 16 of 30 iterations
R2 tree database, 0.30 and 0.00                                not cleared after 18 of 30 iterations
=============================================================  ==============  ==============

More routing capacity alone had not removed the overflow when those two trials were stopped. Three extra
iterations are too few to judge the buffers beside
the SRAMs: with the room beside the summary SRAM in the fence and a buffer beside each SRAM on every net across it,
40 extra iterations took the overflow from 3,552 to 64 (14 on Metal2, 35 on Metal4), on the placement before the
trees. Neither change is in the flow yet, and that trial was not taken past global routing.

A placement blockage over the pocket changed nothing. Created after the rows were cut, it was ignored by both
placers, and that placement came out identical to the one without it. The fixed area that the placer counts into
the fence (1,098,470 um2) equals the SRAMs with their keep-out blockages, so blockages that work, over rows cut out,
would be counted too and leave engine bands of under 130 um. The detailed route, GDS and sign-off of R2 were not run.

4 What R2 leaves open
---------------------

- Global routing with no overflow on the stitched design. The trial with the room in the fence and a buffer beside
  each SRAM on every net across it came to 64 after 40 iterations, which makes it the candidate for the next run.
- The core_clk tree's 3.45 ns spread between SRAM clock pins and the gated column registers.
- The electromigration check on the sign-off current files of R1 fails on Metal1 rails within about 300 um of the
  west and east core edges, at 2.63 times the bar, where the rails take their current straight from the core ring.
- The sign-off DRC deck on the R1 GDS (section 5 of runs/r1_first_pass.rst) found the metal fill too thin.
