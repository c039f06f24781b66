P13: engine timing, third round
===============================

P13 placed the RTL of the third timing round (the merged engine changes) with the flow of commit c5af5c6, fence
included, by ``make scan_stitch place_timing`` in a build folder of its own at 4 threads. It is the last of nine
placed trials of that round, which started from the failing paths of P12 and R2.

::

    group                wns_ns     tns_ns    failing
    core_clk             -0.279     -0.327          2
    cap_clk               2.411      0.000          0
    ring_clk             17.475      0.000          0
    res_clk              -4.250    -28.427          9
    asynchronous          0.567      0.000          0

Changes. The following table gives each change with the path that it was aimed at and that path's slack in P12.

=============================================================  ====================================  ==========
Change                                                         Path                                  P12 (ns)
=============================================================  ====================================  ==========
Rule unit search: each group's found flag, the lower-group     group_found to summary_address and    -1.41,
flag of its cluster of four and each cluster's flag            step_position                         -1.19
registered, priority finished in the second cycle
Rule unit step written from flops, clear a cycle late          state to pending (345 endpoints)      -0.62
Pending load and fill selects from their own flops,            filling to pending                    -0.61
inverted copies for the upper half
Line records counted from the engine's line total              column_slice to column_bits           -0.99
Labeler finish a cycle late, drain a count on                  match_root_inverse to timer, state    -1.26
Rows registered on arrival, seven-row queue                    read_bank_delay to queue_first        -1.06
Merge check on a copy of the run's root, lookup select split   compare_root, lookup                  -0.52
three ways, absorbed root from every lookup
Request and queue counts take a row load a cycle late          queue_count, outstanding              -0.88
Run continuation by compare with the pending column plus one   label_column_inverse                  -0.38
FIFO read data on a gated clock enabled by the load            read_first to read_data               -0.95
=============================================================  ====================================  ==========

The analysis cycle count is unchanged (K = 36, worst case 1,984 cycles), so the model and the case files stand.
The step result is now ready three cycles after a step instead of two, which the result port's byte rate still
hides (1,024 capture cycles per block in the workload run).

Diagnosis. The two failing endpoints are the labeler's in-row search (label_column_inverse, look_valid). About 50
labeler and 161 column-accumulator endpoints lie within 0.3 ns of failing, and the run-to-run placement noise is
about 1 ns (runs/p8_engines.rst), so the margin of 0.096 ns to the allowance may not hold in the next placement.
At zero wire load the worst path has 2.95 ns of slack, and placed paths lose 4 to 5 ns, many of them in a size-1
gate driving 0.1 to 0.18 pF that the placement repair leaves unsized. The asynchronous group, set by the datapath
reset tree, moved between -0.51 and +0.57 ns over the round. The result port is judged after the tree, as before.

=======================  ==============  ==============  ==============
Figure                   P12             R2              P13
=======================  ==============  ==============  ==============
core_clk WNS             -1.414 ns       -2.036 ns       -0.279 ns
core_clk TNS             -205 ns         -498 ns         -0.33 ns
Failing endpoints        560             526             2
Hold, fast corner        -0.27 ns        -0.25 ns        -0.23 ns
Scan flops               17,971          17,971          18,701
Scan netlist cells       1.830 mm2       1.830 mm2       1.876 mm2
Utilization (scan)       56.0%           56.0%           57.0%
=======================  ==============  ==============  ==============

Trials that were not kept: a one-hot neighbour select, a column-mask search and a shared first-bit search deepened
the logic under the area mapping (placed -1.78 and -1.99 ns), and one trial at -1.13 ns was folded into the next.
One trial placed on a floorplan variant that was not kept (the room beside the summary SRAM added to the fence) and
is not counted here. A fresh clone of commit df463d6, whose at-speed modes also bound the scan data inputs, placed
the same RTL in its CI run at 8 threads to the same figures (core_clk -0.279 ns, 2 endpoints), read by
flow/scripts/report_timing.tcl from that run's detailed placement.
