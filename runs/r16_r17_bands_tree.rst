R16 and R17: leaf buffers, the test clock, wider engine bands and reset fans, to global route
============================================================================================

R13 lost most of its setup on the engine bands. R16 changes the clock tree stage on R14's placement, and R17 adds a
wider engine band and sized reset fans from the synthesized netlist on. Both were judged at the repair on the global
route and decided the flow of run R18. Run R15, main's flow before these changes, was stopped for them.

1 Reading R13
-------------

R13's worst setup paths end on long wires in engine 1's band. The column line register ``column_line[85]`` takes
its D input over 269 fF from an ``sg13g2_a21oi_1`` (3.466 ns of slew, the worst slew pin of the run), and
``group_count[33]`` takes its D input over 335 fF from an ``sg13g2_nor2_2``:

.. code-block:: text

     1  269.1762    3.4484    2.6000   11.9047 ^ .../u_column_accumulators/_19242_/Y (sg13g2_a21oi_1)
     1  335.2256    1.4717    1.7280   11.2453 v .../u_column_accumulators/_11835_/Y (sg13g2_nor2_2)

An own session read the cell places at every stage of R13's build. ``column_line[85]`` stood 4 um from its driver
until the repair on the routed wires, which moved it 212 um (y 608.6 to 820.3 um). That repair sized 432 cells and
added 474 hold buffers, and legalized them with every other cell locked. The legalizer reported 137 cells moved over
20 um, the farthest 392 um, nearly all of them in the column accumulators. ``group_count[33]`` was placed 600 um from
its adder by the global placement, next to the line count adder that reads it.

The engine band rows had no room left. An own script summed the cell area (fill left out) over the rows of engine 1's
half of the core (y 355 to 945 um, 622,002 um2 of rows). The following table gives the fill of those rows.

=====================================  =============  ==================================================
Stage of R13's build                   Rows filled    Notes
=====================================  =============  ==================================================
Global placement                       61.5%          The placer's target density is 62%
Detailed routing                       80.0%          53,117 um2 of clock buffers, all ``sg13g2_buf_16``
=====================================  =============  ==================================================

In 20 um bins, the strip between the two banks (y 500 to 660 um) was 90 to 100% filled after the tree, against a
mean of 61% in the central band. The tree builder put ``sg13g2_buf_16`` (45.4 um2) on every leaf, and most leaves
drive about 30 fF.

The recovery paths run from the core reset synchronizer through 11 buffers of the reset fan, mostly
``sg13g2_buf_2`` at 0.5 to 0.8 ns a level (6.8 ns in all), which setup repair leaves alone.

2 Legalization trials on R13's route
------------------------------------

Two legalization rules for the repair on the routed wires were tried in an own session on R13's route, with the same
repair (846 new or resized cells). Timing is on placement parasitics after legalization, a relative figure.

=============================================  ================  ==========  ===========
Rule                                           Cells moved over  Setup (ns)  TNS (ns)
                                               20 um
=============================================  ================  ==========  ===========
All unchanged cells locked (R13)               137 (max 392 um)  -0.707      -51.1
Unchanged cells within 12 um and one row free  498 (max 382 um)  -0.707      -34.0
Resized cells moved over 20 um taken back to   26 (max 277 um)   -2.798      -572.9
their old master and place
=============================================  ================  ==========  ===========

Freeing the neighbours only moved the displacement onto them, and taking the sizing back lost the repair. Neither
was kept. The cause is the fill of the band rows.

3 R15
-----

R15 ran main's flow at commit 9122a86 from the chain stage on a copy of R9's build, at 14 threads, from 15:15. Its
repair on the global route gave -2.149 ns (TNS -566.6 ns), the same as R14. It was stopped in its detailed route at
16:41, 50 minutes in, once R16 and R17 had shown the changes below, and has no routed result.

4 R16: leaf buffers and the test clock
--------------------------------------

R16 ran the tree stage from R14's placement (``/var/cache`` build folder, 2 threads) with two changes in cts.tcl:

- Leaves take ``sg13g2_buf_8`` (``-sink_clustering_buffer``), and a leaf whose sinks see over 0.12 ns at the slow
  corner goes back to ``sg13g2_buf_16``.
- The clk input of each test clock multiplexer moves from a core leaf (``clknet_leaf_11_clk_core`` for the capture
  tree) to the core tree's first branch net, ``clknet_0_clk_core``. In shift mode the capture registers were reached
  about 1.9 ns after clk at the fast corner, and the capture inputs into the FIFO took that much hold delay, which
  their functional cap_clk setup could not afford.

The leaf rule was added after R16's tree was built, from an own trial on R16's tree database: 7 of 2,338 leaves went
back, and the worst clock pin slew (slow corner, placement parasitics) fell from 0.224 to 0.170 ns.

5 R17: engine bands at 17%, reset fans
--------------------------------------

R17 ran from R9's synthesized netlist to the repair on the global route (3 threads to the chain stage, then 2), with
R16's tree stage and two more changes:

- Each engine band takes 17% of the free height instead of 14% (247 um instead of 204 um), and the central band
  960 um instead of 1,048 um. After detailed placement, 20 um bins averaged 64% in the bands and 54% in the central
  band at 14% (R9's placement), and 55% and 61% in a first trial at 18%. 17% was taken so that the central band
  keeps room as well.
- After setup repair at placement, every buffer of a reset fan that drives further buffers is sized to
  ``sg13g2_buf_8`` (1,317 of 3,324 buffers). Recovery at placement went from -0.049 ns to +2.015 ns.

6 Results
---------

The following table gives the flow's own figures after the repair on the global route (global route parasitics,
both corners), and an own timing session on the same database with placement parasitics.

=============================================  ================  ================  ================
Figure                                         R14               R16               R17
=============================================  ================  ================  ================
core_clk setup, flow (ns)                      -2.149            -0.757            -0.724
core_clk TNS, flow (ns)                        -566.6            -9.1              -12.5
Hold, flow (ns)                                -0.430            -0.513            -0.638
Global route overflow                          0                 0                 0
Global route wire length (mm)                  12,519            12,106            11,566
Tree hold buffers                              2,515             2,673             1,049
Shift-hold buffers                             2,159             2,245             2,226
Design area (um2)                              3,296,986         3,246,833         3,253,335
core_clk setup, own (ns)                       -2.147            -0.731            -0.581
Capture inputs into the FIFO, own (ns)         -0.447            +1.965            +2.271
Scan-in bound, own (ns)                        +0.110            +0.110            -0.024
Recovery, own (ns)                             +0.242            +0.268            +1.657
Shift hold, own (ns)                           +0.040            +0.025            +0.044
Shift hold needed at the FIFO inputs (ns)      1.900             1.058             1.057
Worst register clock pin slew, slow (ns)       0.150             0.224             0.166
=============================================  ================  ================  ================

R17's worst core_clk paths moved from the column run distances to engine 0's labeler in the central band
(``arrive_group_index[12]``, -0.581 ns own). The hold figure is repaired on the routed wires, as in R13.

7 Open and unchecked
--------------------

- R17's ring clock multiplexer input from the ring_clk pad has 0.634 ns of slew at the slow corner (placement
  parasitics). The pad drives about 1 mm of wire to the multiplexer with no buffer; in R14 a repair buffer stood on
  that net. Whether sign-off counts the pin as a clock pin has not been checked.
- The scan-in bound of chain 2 misses by 0.024 ns in R17's own figures.
- The figures above are from global route. The routed run is R18.
- ``group_count[33]``'s 600 um D wire comes from a placement that is not timing driven. No change was tried.
