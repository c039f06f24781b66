R3: the current RTL with the cluster row in the fence and buffers beside the SRAMs
==================================================================================

R3 runs the current RTL (commit df463d6, the netlist of P13 reused, since the RTL and synthesis settings are those
of P13) through the flow of commit 91cf81a in build/flow, from the floorplan on: ``make place_timing global_route``
at 7 threads to the channel buffers and at 12 threads from the tree on. A second placement (R3a, in a folder of its
own) ran beside it with the room beside the summary SRAM in the fence but the cluster SRAM left in line with the
summary SRAM, as in the global-route trial of R2.

1 Cluster row
-------------

R2's global route did not converge because cells beside the summary SRAM and in the pocket above the cluster SRAM
reached their engine band only across a bank 1 SRAM (runs/r2_fenced_tree.rst). The 64x64 cluster SRAM is 64.36 um
high against 118.78 um of the 256x16 summary SRAM, so with both on one line a strip of 54 um by 804 um lay between
the cluster SRAM and bank 1. A placement blockage there was ignored by the placers.

Fix. Both SRAMs of a cluster row now stand 20 um from bank 1, so the strip lies on the cluster SRAM's pin side,
open to the central band. The strip and the room beside the summary SRAM are boxes of the central fence:

::

    channels 213.5 um, engine bands 203.7 um, central band 1047.5 um
    fence box 355.20 945.34 2564.64 1972.82
    fence box 1813.52 1972.82 2351.20 2112.76
    fence box 558.80 1972.82 1363.28 2027.42
    fence box 1813.52 805.40 2351.20 945.34
    fence box 558.80 890.74 1363.28 945.34
    central fence 945.34 to 1972.82 um, 59002 cells

The engine bands take 14% of the free height (204 um), since the fence now holds the cluster rows' free rows. A
new stage after scan stitching (flow/scripts/channel_buffers.tcl) then gives every net with pins on both sides of
an SRAM a buffer beside the SRAM's nearer end, which takes the pins on the far side. The buffers are kept from setup
repair, whose unbuffering would take them out again, and freed for hold repair, which stopped with RSZ-3009 on a
register whose only load was a kept buffer (the first tree run of R3 and of R3a).

The following table compares the two placements.

==============================================  ==============  ==============
Figure (slow corner)                            R3a             R3
==============================================  ==============  ==============
core_clk WNS, placed                            -0.998 ns       -0.654 ns
core_clk TNS, placed                            -41.7 ns        -25.4 ns
Failing endpoints, placed                       149             71
Channel buffers                                 1,682           1,627
core_clk WNS with the channel buffers           -1.786 ns       -1.908 ns
core_clk WNS after the tree and setup repair    -2.661 ns       -0.672 ns
==============================================  ==============  ==============

R3's placement also reads -0.537 ns on the asynchronous (recovery) checks with ideal clocks, over 727 endpoints,
where P13 read +0.57 ns; they are judged again after the tree. R3a's tree stage stopped on RSZ-3009 like R3's first one and was not run again, so R3 went on alone. Placement noise between runs is about 1 ns
(runs/p8_engines.rst), so the table does not rank the two floorplans. P13 placed the same RTL at -0.279 ns with the
engine bands at 175 um.

2 Clock trees and hold
----------------------

The trees give core_clk an insertion delay of 1.30 to 4.29 ns at the slow corner (2.99 ns spread, against 3.45 ns in
R2), from the summary SRAM's clock pin to the rule unit's line table registers; 2,228 trunk nets carry the trunk rule.
Setup repair after the tree ended at -0.672 ns (TNS -2.8 ns, 17 endpoints, on the labeler's select gate), and hold
repair at the fast corner added 547 buffers (R2: 5,392). The design area after the tree is 3,249,541 um2 (67% of the
core), against 2,920,892 um2 placed.

The shift-mode hold stage read the shift constraints alone:

::

    worst slack min -2.803
    [INFO RSZ-0032] Inserted 1934 hold buffers.
    worst slack min -0.002

``signoff run --early`` on this database (build/signoff/r3_early) passes sdc (34 of 34), constrained (26 of 26) and
exceptions in all three modes.

3 Global route
--------------

Global routing of the tree database did not converge. The 60 extra iterations took about 2 h (two minutes each,
against one in R2's trial), after which the router took the trunk rule off 35 clock nets and began another 60.
The run was stopped there.

Diagnosis. A short trial route of the same database (trunk rule taken off every net beforehand, so that the router
ends after three extra iterations) gives the overflow by layer and place:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1          202557         26117           12.89%             4 /  2 / 1820
    Metal2          492322        229220           46.56%             1 /  8 / 6681
    Metal3          861363        411383           47.76%             6 /  2 / 5363
    Metal4         1212321        301801           24.89%             1 / 12 / 21918
    Metal5         1465812        337411           23.02%             9 /  2 / 3367
    Total          4234375       1305932           30.84%            21 / 26 / 39149

Of the overflow, 22,324 lies on edges of no capacity and 13,128 elsewhere, and 11,877 is on edges that carry a
channel buffer's net. Binned by 200 um in x and 100 um in y, the worst places are the east channel and the room
beside the summary SRAM at the height of bank 1 and the cluster row (x 2,000 to 2,600 um, y 600 to 800 um and 2,000
to 2,200 um), and the zero-capacity overflow there spills beyond the core's east edge over the core ring. The
buffers themselves stand in clumps: up to 99 in one 50 um square at a channel mouth, since each was placed at the
middle of its SRAM's short side. About 800 nets cross bank 1 in each engine (row data, column masks and lines, and
column-accumulator nets), against some 500 vertical tracks on Metal2 and Metal4 in a channel of 204 um after the
layer adjustments.

The tree stage makes most of the difference. The same three-iteration trial on the database before the tree (the
channel buffers stage) gives 4,775 overflow, against 39,149 after the tree and both hold stages, with 535 against
5,679 clock nets and 10.6 against 12.4 m of wire. In the worst places after the tree, the edges in overflow carry
mostly the column accumulators' own nets (12,489 mentions of their internal nets, 4,835 of their repair buffers'
nets, 2,426 of count_left and 2,080 of run_left), then channel buffer nets (3,226), labeler, row unit, column mask
and column line nets. The column accumulators are the engine band's cells, which the placer also puts in the east
and west channels beside bank 1 and the cluster row, so the channels there carry the accumulators' own wiring, the
nets across bank 1 and the clock tree's wires into the bands.

4 Channel buffer trial
----------------------

The channel buffer stage now charges each channel end 1.5 um for every buffer already placed there when a net's end
is chosen, and spreads the buffers of an end over the SRAM's height and three columns 6 um apart. On R3's stitched
placement (3_3_scan_stitch) this gave 1,761 buffers in three passes (1,634, 122 and 5) and the following overflow
after three extra iterations, before the tree:

=========  ======================  ======================
Layer      Buffers at the middle   Charged and spread    
=========  ======================  ======================
Metal1     337                     345                   
Metal2     816                     597                   
Metal3     502                     435                   
Metal4     2,637                   2,352                 
Metal5     483                     294                   
Total      4,775                   4,023                 
=========  ======================  ======================

The change is in the flow (flow/scripts/channel_buffers.tcl); it was not taken through the tree and a full global
route. Both trial databases are in build/r3probe.

5 What R3 leaves open
---------------------

- Global routing with no overflow after the tree. The channels beside bank 1 and the cluster row must be kept for
  routing: the engine band's cells should stay out of them (for example a partial placement blockage, created before
  the rows are cut so that the placers see it), and the tree's wires into the bands counted in.
- The detailed route, GDS and whole sign-off run of the current RTL.
- 2 ps of shift-mode hold after the shift hold stage.
- The function checks on the current RTL and cases (build/signoff/r3_function) pass: bench 16 of 16, coverage,
  mutants 29 of 30 and 19 of 20, size. The bench's runs took 53 s, over the 40 s that the sign-off tool asks for.
