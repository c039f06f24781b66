P4: pre-tree repair without the result pins
============================================

P4 repeated P3 with the result pins (res_data, res_valid) left out of the pre-tree setup repair, since before the tree
their forwarded clock carries no divider or pad delay, and with every pad cell kept out of repair (the flow's settings
reader had dropped the continued lines of DONT_USE_CELLS, which the timer reported as ``cell '\' not found``).

::

    group                wns_ns     tns_ns    failing
    core_clk             -4.727  -5615.187       4307
    res_clk              -5.018    -31.656          9
    asynchronous         -2.782  -9734.519      11073

Diagnosis. Repair moved from res_data[7] to the engines but ran out of iterations on paths that it cannot mend by
sizing alone. Grouped by unit, the failing core_clk endpoints are:

==========================================  =========  ==========  ============================================
Unit                                        Endpoints  WNS (ns)    Worst path
==========================================  =========  ==========  ============================================
Labeler, both engines                       1,748      -4.73       queue_read to above_bits and above_refs
Pass control                                639        -4.52       analysis_bank to occupancy
Rule unit, both engines                     910        -3.91       pending to summary_address
Memory BIST                                 5          -4.61       expect_read to fail
Capture FIFO read side and dispatch         about 60   -3.54       read_index to read_data and wr_data
==========================================  =========  ==========  ============================================

Each is one register driving hundreds of loads through four or five levels of sg13g2_buf_1 (0.4 to 1.1 ns a level),
twice on the path, into a wide multiplexer. The fix is in the RTL (duplicated select registers, selects registered a
cycle earlier) and in the flow (gain-based buffering of fanout trees), taken in the next runs.
