P6 and P7: split control fans in the RTL, and repair without rebuffering
=========================================================================

P6 ran the whole flow from synthesis on the RTL with the wide control fans split (labeler queue select in five
one-hot copies, pass control clear from ten start copies, rule unit summary address from the row bits only, BIST
compare once per word), with the P5 repair settings. P7 took P6's global placement and repaired it without
rebuffering (moves: unbuffer, size up, swap, clone), the settings now committed in flow/scripts/detail_place.tcl.

::

    group                wns_ns     tns_ns    failing
    core_clk             -2.711   -463.750        626
    cap_clk               2.140      0.000          0
    ring_clk             17.086      0.000          0
    res_clk              -5.183    -32.024          9
    asynchronous         -0.802   -226.170        991

The failing core_clk endpoints of P7 by unit:

==========================================  =========  ==========  ============================================
Unit                                        Endpoints  WNS (ns)    Worst endpoint
==========================================  =========  ==========  ============================================
Labeler, engine 1                           231        -2.71       request_adjacent
Labeler, engine 0                           232        -2.48       request_adjacent
Rule unit, both engines                     58         -1.96       step_position, summary_address
Pass control, both engines                  51         -1.65       pass_cycle
Bitmap SRAM enables                         10         -0.86       A_MEN of bank 0
Column accumulators                         41         -0.74       column_line
Capture FIFO read side, BIST                3          -0.26       read_data, fail
==========================================  =========  ==========  ============================================

Diagnosis. Taking rebuffering out of the pre-tree repair mended the merge loop (-2.73 ns in P5, +0.49 ns now) and cut
total negative slack by a factor of 19. The worst path is now the labeler's row prefetch: from request_last through
the search for the next occupied row (a 256-bit priority encoder) and the adjacency compare into request_adjacent,
9.6 ns of logic with two 1.3 to 1.5 ns nand3 stages on long wires. It needs the next-row search split over two cycles
or precomputed one row ahead, which the prefetch queue allows. The rule unit's step and the pass counter need the same
kind of registering. P6, with rebuffering still on, stood at -3.39 ns after its first 1,250 repair iterations and was
not converging faster than P7.

==========================  ==============  ==============  ==============
Figure                      P5              P7              target
==========================  ==============  ==============  ==============
core_clk WNS                -3.66 ns        -2.71 ns        -0.375 ns
core_clk TNS                -8,923 ns       -464 ns
core_clk failing endpoints  5,895           626
Label merge loop            -2.73 ns        +0.49 ns        -0.375 ns
Row bus                     +4.79 ns        +4.35 ns
Reset recovery WNS          -1.32 ns        -0.80 ns        0
Hold, fast corner           -0.27 ns        -0.29 ns        0 (after hold repair)
Utilization                 57.4%           57.2%           56%
==========================  ==============  ==============  ==============

Not done in these runs: hold repair, the clock tree, scan stitching, routing. The result pins read about 5 ns short
until the forwarded clock's divider and pad delay are counted after the tree.
