R4: channels without rows beside bank 1, channel buffers at the mouths
=====================================================================

R4 runs the current RTL (commit df463d6, the netlist of P13 reused) through the flow of commit 447de75 in build/flow,
from the floorplan on: ``make place_timing shift_hold`` at 12 threads, then ``global_route`` at 12, ``grt_repair``
at 10 and ``detail_route`` at 13. Trial routes were made beside it in folders of their own at 2 or 3 threads.

1 Diagnosis of R3
-----------------

R3's global route after the tree did not converge (runs/r3_cluster_row.rst). Its databases were binned by 100 um
squares: cell area against bin area, and the overflow of the three-iteration trial route. The channels beside bank 1
and the cluster row held cells over 82 to 99% of their area before the tree and 95 to 100% after it:

::

    channel (engine 0, tree database)    cell area / area    largest units (um2)
    west   x 355 to 560                  46,262 / 46,740     column accumulators 27,319, rule unit 3,499
    middle x 1,363 to 1,563              40,697 / 45,600     column accumulators 18,599, channel buffers 4,978
    east   x 2,351 to 2,565              46,714 / 48,792     column accumulators 23,951, labeler 7,377

The engine bands beside them were at 30 to 60%. The placer drew the accumulators of the end columns into the
channels, since they connect to the pass control in the central band, and there their own nets, the nets across bank 1
and the tree's wires met. Of the trial route's 39,149 overflow, 22,324 lay on edges of no capacity: over the SRAMs and
in the pad ring, where the router had detoured nets of the column accumulators up to 200 um beyond the core's east
edge.

2 Channels without rows
-----------------------

Fix. flow/scripts/macro_place.tcl now takes the rows out of the channels beside bank 1 and the cluster row of each
engine, from the core edges to 30 um short of each SRAM end (40 um with the keep-out), over the height from the
cluster row's keep-out to bank 1's. ``cut_rows`` cuts rows at the SRAMs only (its log counts 12 shapes with the
blockages present), so the script splits each row that meets a channel on whole sites:

::

    channel without rows 355.20 1972.82 528.69 2250.38
    channel without rows 1393.17 1972.82 1526.67 2250.38
    channel without rows 2391.15 1972.82 2564.64 2250.38
    (and the three of engine 1, mirrored)
    channel blockages: 450 rows cut, 150450 sites removed

That is 273,000 um2 of rows. The global placer then reads a minimum density of 0.75 for the cells outside the
central fence and 0.82 inside it. The floorplan check counts six channels, no row and no cell inside them; its bad
floorplan, which now also moves a cell into a channel, is failed on it (``FAIL channel cells 0 rows and 1 cells``).

Placement (build/flow/reports/place_timing.rpt, slow corner, ideal clocks):

::

    group                wns_ns     tns_ns    failing
    core_clk             -0.373     -7.018         32
    asynchronous         -0.049     -1.338         43
    Design area 2921277 um^2 60% utilization.

R3 placed at -0.654 ns (71 endpoints) and -0.537 ns on the asynchronous checks (727 endpoints).

3 Channel buffers at the mouths
-------------------------------

With the accumulators out of the channels, the three-iteration trial route before the tree still gave 6,077
overflow, 4,855 of it on edges of no capacity over the SRAMs, most of it on the channel buffers' own nets (6,517
mentions). The buffers stood in the 30 um strips at the middle of the SRAM's height, so each buffer's two nets left
the strip for pins above and below the row, and the Steiner trees ran over the SRAMs.

Fix. flow/scripts/channel_buffers.tcl puts a buffer whose SRAM end is a channel without rows at the channel's mouth
on the far side of the row, spread over the channel's width and four rows, and no longer counts a channel buffer's
input as a pin of the net across the SRAM, so that all buffers are placed in the first pass:

==============================================  ==============  ==============
Figure (trial route before the tree)            Beside SRAMs    At the mouths
==============================================  ==============  ==============
Channel buffers                                 2,148 (3 passes) 1,344 (1 pass)
core_clk WNS with the channel buffers           -2.080 ns       -2.067 ns
Overflow after three iterations                 6,077           1,912
Overflow after the full route (60 at most)      not run         0 after 15
==============================================  ==============  ==============

4 Clock trees and hold
----------------------

The tree stage (build/flow/logs/4_1_cts.log) read -2.250 ns of setup and -3.494 ns of hold on the built trees;
setup repair brought core_clk to -0.679 ns and hold repair to +0.013 ns with 1,754 buffers. 1,793 trunk nets carry
the trunk rule (R3: 2,228). The shift-mode hold stage went from -3.028 to +0.038 ns with 1,713 buffers (R3: -0.002 ns
left). Design area after both stages: 3,245,105 um2 (67%).

5 Global route
--------------

The three-iteration trial route after the tree gives 3,035 overflow (R3: 39,149):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1          223003         19041            8.54%             2 /  0 / 294
    Metal2          495840        213432           43.04%             1 /  4 / 304
    Metal3          861511        388418           45.09%             5 /  1 / 91
    Metal4         1219449        265296           21.76%             1 /  6 / 2183
    Metal5         1468052        308439           21.01%             5 /  1 / 163
    Total          4267855       1194626           27.99%            14 / 12 / 3035

The flow's global route stage (build/flow/logs/5_1_grt.log) converged after 28 extra iterations, 15 min 47 s, with
2,074 SRAM input diodes placed first:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1          223003         29032           13.02%             0 /  0 /  0
    Metal2          495840        247650           49.95%             0 /  0 /  0
    Metal3          861511        424211           49.24%             0 /  0 /  0
    Metal4         1219449        267110           21.90%             0 /  0 /  0
    Metal5         1468052        342335           23.32%             0 /  0 /  0
    Total          4267855       1310338           30.70%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 12224145 um

Antenna repair took four rounds (478, 82, 15, then 0 violations). The route repair stage then repaired 167 slew,
186 fanout and 130 capacitance violations with 733 buffers, and 172 antenna violations with 137 jumpers.

Timing on global-route parasitics after the route repair (the flow's placement timing script run on
5_1_grt_repair, both corners in one session):

::

    group                wns_ns     tns_ns    failing
    core_clk             -1.890   -298.891        744
    cap_clk              -0.894     -4.077          8
    res_clk              -1.009     -6.514          9
    asynchronous         -0.592   -136.571        572
    path delay           -3.546    -23.480          8
    hold, fast corner: core_clk -0.457, cap_clk 0.138, ring_clk 0.177, res_clk -3.717

The res_clk figures come from a session with both corners loaded, in which the forwarded clock's latency mixes them;
sign-off judges them one corner at a time. The worst core_clk path runs from the pass control's
accumulator_clear register in the central band through 25 buffers and gates to a column accumulator (2.9 ns of
buffering on one fan).

Two findings that the route repair cannot mend:

- The scan data inputs on cap_data[7:0] carry the hold buffers of both the functional and the shift-mode hold
  repair (up to seven sg13g2_dlygate4sd3_1 in series, 5.1 ns at the slow corner). The at-speed modes bound every
  scan data pin to one core period from launch (``set_max_delay 7.5 -ignore_clock_latency -to */SCD``), which a
  path from a port with its 4.5 ns input delay cannot meet with that chain: -3.546 ns on 8 endpoints (path delay
  group), and -0.894 ns on the capture FIFO's input registers, which share the pad's net. The shift mode needs the
  delay, since it gives the tester's inputs a minimum input delay of 0 ns against clk and the scan flops are clocked
  through the tree. The bound has to exclude the paths from the ports to a chain's first scan data pin in the at-speed
  modes, where scan_en is held at 0, and the hold buffers of the functional mode have to stay off the scan branch.
- The accumulator clear fan from the central band to all 128 columns of an engine.

6 Detailed route
----------------

The detailed route (build/flow/logs/5_2_route.log, 13 threads) went from 72,816 violations after the first pass to
20,854, 19,302, 1,642, 536 and 315, and ended with 0. Its antenna check then found 10 nets (10 pins) over the ratio,
and the stage went on to its repair round. The final database, the GDS and the sign-off run of R4 were not made.
