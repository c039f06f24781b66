P2 and P3: placed timing before and after the rule unit's search was restructured
===================================================================================

P2 placed the chip on the 2,210 um core with electrical repair (repair_design) only. Timing at the slow corner with
ideal clocks, 5% derate and 0.25 ns uncertainty, from build/flow/reports/place_timing.rpt:

::

    group                wns_ns     tns_ns    failing
    core_clk            -14.891 -27666.797       9361
    res_clk              -5.238    -34.584          9
    asynchronous         -2.962 -16433.348      13205

Diagnosis. The worst core_clk path ran from the rule unit's search_last register back into itself, 21.8 ns: a
512-bit thermometer mask after the last found position and a priority encoder, in one cycle. The many other failing
paths were high-fanout control nets that repair_design buffers with chains of sg13g2_buf_1 at about 1 ns a stage,
which only timing repair resizes. res_clk reads 5 ns short because before the tree the forwarded clock carries no
divider or pad delay while its data path does.

Fix. The rule unit keeps a pending vector of lines and roots and clears each found bit, with the table fill's row
search split into a two-level prefix; its worst path fell to +3.2 ns unplaced at 7.0 ns, with identical records in the
unit bench (164 cases) and the top-level bench. P3 then added setup repair on placement parasitics:

::

    group                wns_ns     tns_ns    failing
    core_clk             -4.608  -3655.361       2922
    res_clk              -4.987    -31.627          9
    asynchronous         -2.782  -9734.711      11074

Repair spent its 2,000 iterations on res_data[7], the one endpoint that cannot improve before the tree, and the rest of
the design went untouched. The label merge loop (head_valid to the equivalence table) was at -0.58 ns and the row bus
(SRAM read registers to the row unit) at +4.3 ns. Hold at the fast corner was -0.26 ns before any hold repair. The
next run leaves the result pins out of the pre-tree repair.

==========================  ==============  ==============  ==============
Figure                      P2              P3              target
==========================  ==============  ==============  ==============
core_clk WNS                -14.89 ns       -4.61 ns        -0.375 ns
core_clk TNS                -27,667 ns      -3,655 ns
Label merge loop            -0.59 ns        -0.58 ns        -0.375 ns
Row bus                     +4.53 ns        +4.30 ns
Reset recovery WNS          -2.96 ns        -2.78 ns        0
==========================  ==============  ==============  ==============
