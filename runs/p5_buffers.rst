P5: fanout trees without the smallest buffer
============================================

P5 repeated P4 on the same netlist with sg13g2_buf_1 kept out of electrical and timing repair, so that fanout trees of
wide control nets are built from sg13g2_buf_2 and larger. (A first attempt with gain-based buffering stopped with
``[ERROR EST-0104] inconsistent parasitics state``; the option is deprecated in this OpenROAD.)

::

    group                wns_ns     tns_ns    failing
    core_clk             -3.660  -8923.349       5895
    cap_clk               2.144      0.000          0
    res_clk              -4.816    -28.123          9
    asynchronous         -1.323  -1693.572       5117

Diagnosis. The worst core_clk path improved by 1.1 ns and reset recovery by 1.5 ns, but total negative slack grew.
The label merge loop, -0.58 ns in P4, fell to -2.73 ns: timing repair had strung nine rebuffer cells
(rebuffer12607 to rebuffer12614, sg13g2_buf_2) on the compare_root fan into the equivalence table and then failed on
that path. The worst path left, expect_read to fail in the memory BIST, is one register into 336 comparators.

Fix. Rebuffering is taken out of the pre-tree timing repair (moves: unbuffer, size up, swap, clone), and the RTL splits
the wide control fans (labeler queue select, pass control clear, rule unit summary address, BIST compare), both taken
in P6 and P7.

==========================  ==============  ==============
Figure                      P4              P5
==========================  ==============  ==============
core_clk WNS                -4.73 ns        -3.66 ns
core_clk TNS                -5,615 ns       -8,923 ns
Label merge loop            -0.58 ns        -2.73 ns
Row bus                     +4.30 ns        +4.79 ns
Reset recovery WNS          -2.78 ns        -1.32 ns
Hold, fast corner           -0.26 ns        -0.27 ns
Utilization                 57%             57.4%
==========================  ==============  ==============
