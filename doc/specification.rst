=====================================================
fbc_chip: Fail-Bitmap Signature Classifier
=====================================================

Specification
=============

1 Design
========

1.1 Function
------------

The fbc chip sits on the fail-capture board of a memory wafer tester. It receives the fail bitmap of each block,
256 rows by 128 columns, over a 32-bit capture port, reduces it to signatures and sends these to the host as 6-byte
records on an 8-bit result port. Settings, status and memory BIST are reached through a daisy-chained register ring.
The ports, protocols, registers and records are specified in the *fbc_chip Interface* document, and this document
refers to them by name.

The design is one flat level, ``fbc_chip``, built in IHP SG13G2. It holds the 64-pad ring and one instance of
``fbc_core`` with two analysis engines (``NUM_ENGINES = 2``). One engine is accepted if the first synthesis runs
large, and full capture rate then holds only for blocks without line fails.

1.2 Data flow
-------------

Words arrive at 100 MHz on ``cap_clk``, 4 words a row and 1,024 words a block, in row-major order. A word counter
that only ``rst_n`` clears frames the blocks. A dual-clock FIFO of 16 entries carries each word with its 10-bit index
to the core clock. The dispatcher gives each block to the next enabled engine in turn and pushes the engine number
into an order queue of depth 4.

Each engine writes its block into one bank of a ping-pong bitmap buffer while the other bank is analysed. Analysis
runs up to four projection passes, which find row and column lines and mask them, and then a raster labeling of the
remaining fail bits into 8-connected clusters. The rule unit turns lines and clusters into records. The result unit
takes records from the engines in the order of the order queue and sends one byte per ``res_clk`` cycle.

The following table lists the units and the clock on which each runs.

===========================  ==========  ===================================================================
Unit                         Clock       Function
===========================  ==========  ===================================================================
``fbc_capture_fifo``         cap, core   Word counter, discard state, 16-entry FIFO, ``cap_ready``
``fbc_dispatch``             core        Engine choice, settings snapshot, block sequence, order queue
``fbc_engine`` (2)           core        Bitmap buffer, passes, labeling, records, BIST, cycle counter
``fbc_bitmap_buffer``        core        Four 256x64 SRAMs in two banks, per-SRAM read registers
``fbc_row_unit``             core        Row count and longest run, row lines, summary writes, occupancy
``fbc_column_accumulators``  core        128 column counts and runs in flops, column lines
``fbc_labeler``              core        Raster labeling, cluster records in the 64x64 SRAM
``fbc_equiv_table``          core        64 labels in flops, flat, one lookup gives the root
``fbc_rule_unit``            core        Row-line table, classification, record bytes
``fbc_mbist`` (2)            core        March C- on the six SRAMs of one engine
``fbc_result``               core        Order queue head, byte send, ``res_clk``
``fbc_ring``                 ring        Ring input register and three stations
``fbc_clock_reset``          all         Test clock multiplexers, reset synchronizers, datapath reset
===========================  ==========  ===================================================================

SRAMs, clock gates, clock multiplexers and synchronizers stand behind the wrappers ``fbc_sram_256x64``,
``fbc_sram_256x16``, ``fbc_sram_64x64``, ``fbc_clock_gate``, ``fbc_clock_mux``, ``fbc_sync`` and
``fbc_reset_sync``.

2 Analysis
==========

2.1 Bitmap buffer
-----------------

Each bank holds one block in two 256x64 SRAMs, columns 0 to 63 in one and 64 to 127 in the other. Word ``w`` of row
``r`` is written into the SRAM of half ``w[1]``, at address ``r``, on data bits ``32*w[0]`` upward, with a bit mask.
The first block after a reset fills bank 0, and the banks then alternate. A bank is free when it holds no block that
waits for or is under analysis. Analysis reads one 128-bit row per cycle with a latency of two cycles (read in cycle
t, data in the read registers in cycle t+2). The pass control and the labeler request each read one cycle ahead, in
cycle t-1, and the buffer registers the enable and address of each SRAM beside the macro, so the SRAM pins are driven
from flops.

2.2 Projection passes
---------------------

The row mask (256 bits) and column mask (128 bits) are cleared when analysis starts. Pass k uses the masks as they
stand at the end of pass k-1, and lines found in pass k join the masks at its end. A bit is an unmasked fail when it
is set and neither its row nor its column is masked.

A run is a maximal span from one unmasked fail to another in which every position between holds an unmasked fail or
lies in a masked line. Its length counts the masked positions inside it. A masked line never starts or ends a run,
and a line with no unmasked fail has a run length of 0.

For every unmasked row, the row unit counts its unmasked fails (0 to 128) and finds its longest run along the
columns. The row is a row line when the count exceeds the row count threshold or the run exceeds the row run
threshold. The pair {run, count} is written to the row-summary SRAM at the row's address. Masked rows are neither
evaluated nor rewritten.

For every unmasked column, the accumulators count its unmasked fails and its longest run along the rows, both
saturating at 255. The column is a column line when the count exceeds the column count threshold or the run exceeds
the column run threshold.

Every pass sets occupancy bit r when row r is unmasked and its count is not 0. At the end of the pass the bits of the
rows found as lines are cleared.

Pass 1 always runs. A further pass follows when the last one found at least one new line and fewer than 4 passes
have run. Each pass takes exactly 264 core cycles (256 row reads and 8 cycles of pipeline). After each pass, when
row lines plus column lines exceed the line cap (``LINE_CAP``, values above 32 act as 32), the block is a block fail
for lines and analysis ends without labeling.

2.3 Labeling
------------

The remaining bits are the unmasked fails under the final masks. The labeler visits the rows whose final occupancy
bit is set, in ascending order, through a priority encoder, so empty rows cost nothing. Rows are requested in groups
of 16. The current group gives its lowest row to a one-row candidate register at each request, and the next occupied
group is fetched ahead, so every search is 16 rows wide and a change of group costs no cycle. Up to seven rows are
requested ahead of the row being labeled, which covers the six cycles from a request to its row in the queue, so
requests never wait for the labeler and the queue never runs empty while rows remain. A row is registered on arrival
before its first remaining bit is found, because the bank select and the wires from the read registers take most of
a cycle. A row left occupied by a line of the last pass may hold no remaining bit and costs one cycle. Within a row
the labeler visits the remaining bits in ascending column order. A run is here a maximal horizontal span of remaining
bits in one row.

Clusters are 8-connected. The neighbours of bit (r, c) are (r-1, c-1) to (r-1, c+1), and only when row r-1 was the
previously visited row. The labeler keeps the labels of the current row and of the previously visited row, per
column. Labels are 0 to 63.

- At the start of a run at column c, the neighbours at c-1, c and c+1 are examined in that order. The first labelled
  one gives the run's root through the equivalence table, and each further neighbour with a different root is a merge.
  A run with no labelled neighbour takes the lowest free label, which is its own root.
- At each further bit of the run, the neighbour at c+1 is examined, and a different root is a merge.
- In a merge the run's root survives. Every label that pointed to the other root now points to the run's root, and
  the other root's cluster record is folded into the run's (bounding boxes joined, counts added).

A label is in use while it is a root (of an open cluster, or of a closed one whose record is still to be sent), or while
a bit of the current row, or of the previously visited row when that row is the row above, holds it. A bit holds the
run's root at the time it was visited. When the labeler moves on, the older row's labels are dropped, and the current
row is kept as the row above only when the next visited row is the next row.

Labeling stops with a block fail in two cases:

- for clusters, when a run needs a new label while all 64 labels are in use,
- for bits, when the labeler visits the 257th remaining bit.

When the 257th remaining bit also starts a run that needs a 65th label, both reasons are set.

Note that a block can reach the label limit and still end with fewer than 64 clusters, because provisional labels
of open clusters count until their merge.

Each cluster's bounding box and count are kept in the 64x64 cluster SRAM at the root's address. A run gathers its
statistics in registers. The root's record is read in the run's second start cycle and written back through a
one-entry buffer, which the next run reads past when its root matches.

2.4 Analysis cycles
-------------------

Each visited row costs 1 + b + u + m core cycles, where b is the number of remaining bits in the row, u the number of
runs and m the number of merges. For a block without block fail, the analysis takes exactly

    cycles = 264 * P + SUM over visited rows (1 + b + u + m) + K

where P is the number of passes (1 to 4) and K is a constant of the RTL, K = 36. K is the cycle in which the engine
starts labeling plus 35 cycles of the labeler, which include a 30-cycle wait at the start. The wait lets the rule
unit read the summaries of up to 32 row lines into its row-line table during labeling, so the engine never waits for
the table and K stays fixed. The rule unit searches its line vector over two cycles, and with 32 row lines the table
is complete 36 cycles after labeling starts. That is the first cycle in which the engine can take the block's results
after the shortest labeling, so the wait has no cycle to spare. The count runs from the first cycle of analysis to
the cycle in which the cluster table and the line lists are final and the bank is freed. Cycles in which labeling
waits for the engine's previous block's records to leave are not counted.

A block fail for lines counts exactly 264 * P + 1 cycles. For a block fail for bits or clusters the count is reported
but only bounded by 2,000. The count saturates at 65,535, and the header record carries it.

An engine keeps a block's cluster table and a 384-bit copy of its line masks until the block's records are out, so
its next labeling waits for that. The rule unit takes this copy, with the root flags, in the cycle after the engine
hands the block over. The engine's start of the next block is registered, so the masks and roots still hold the
finished block in that cycle.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

Three clock pads feed the chip and one forwarded clock leaves it. The SDC clock names in the following table are
fixed, because the sign-off limits use them.

============  ==============================  =========  =====================  ===============
SDC clock     Source                          Period     Setup / hold unc.      Modes
============  ==============================  =========  =====================  ===============
core_clk      pad ``clk``                     7.5 ns     0.25 / 0.05 ns         func, mbist
core_clk      pad ``clk``                     40 ns      0.25 / 0.05 ns         shift
cap_clk       pad ``cap_clk``                 10 ns      0.30 / 0.05 ns         func, mbist
ring_clk      pad ``ring_clk``                40 ns      0.25 / 0.05 ns         func, mbist
res_clk       port ``res_clk``, core_clk / 2  15 ns      0.25 / 0.05 ns         func, mbist
============  ==============================  =========  =====================  ===============

``core_clk``, ``cap_clk`` and ``ring_clk`` are asynchronous to each other. The capture and ring domains each take
their clock through an ``fbc_clock_mux``, which selects ``clk`` when ``test_mode`` is 1. The multiplexer takes
``clk`` from the first branch net of the core tree, so in shift mode the capture and ring registers are clocked
ahead of the core registers and their inputs need little hold delay. ``res_clk`` comes from a
register on the falling edge of ``core_clk``, and the result registers are enabled on every second rising edge, so
``res_clk`` rises 11.25 ns after each data launch. Clock gates are ``sg13g2_slgcp_1`` cells with the test enable tied
to ``test_mode``. Clock trunks, from each clock pad to the last branching buffer, are routed at twice the minimum
width.

3.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-flop ``fbc_reset_sync`` in each of the core,
capture and ring domains. The datapath reset is a ring command. It resets the core datapath and the FIFO write side
and keeps the ring registers and the capture word counter, so block framing survives it. In ``test_mode`` each
domain takes its reset straight from the ``rst_n`` pad past its synchronizer and the datapath reset is held inactive,
so a scan shift cannot clear registers. Reset lengths, and what each domain does while in reset, are given in the
*fbc_chip Interface* document, section 7.

3.3 Modes
---------

The following table gives the three modes.

=======  =============  ===========  ==========  ============================================================
Mode     ``test_mode``  ``scan_en``  ``clk``     Operation
=======  =============  ===========  ==========  ============================================================
func     0              0            133 MHz     Capture, analysis, records, ring
shift    1              free         25 MHz      Eight scan chains, every register clocked from ``clk``
mbist    0              0            133 MHz     March C- on all twelve SRAMs, started and read over the ring
=======  =============  ===========  ==========  ============================================================

The shift mode leaves ``scan_en`` free, so it times the shift paths and the capture cycles of a scan pattern
together. In a capture cycle every domain is clocked from ``clk`` through its own tree, and a FIFO pointer register
and its first synchronizer stage then see the same edge, which makes their hold check a real one. Chain k enters on
``cap_data[k]`` and leaves on ``res_data[k]``, the chains are balanced within one register, and a lock-up latch is
placed where a chain passes from one clock tree to another.

4 Floorplan
===========

The core is square, with engine 0 in the north half and engine 1 in the south half, mirrored about the horizontal
centre line. The SRAMs have all their signal pins on one long edge. Each engine places its bank 0 SRAMs in one row
and its bank 1 SRAMs in another, with the pin edges facing an engine band between them, so column c of both banks
has its data pins at the same x. The column accumulator for column c is placed under those pins, and the row unit is a
tree of pipelined partial sums along the band. The cluster and row-summary SRAMs of both engines face a central
band.

The following table gives the rows of the core from north to south. The three bands share the 1,457 um of height
that the macro rows and their keep-outs leave in the 2,210 um core (section 9.4). Each engine band takes 17% of it
(247 um) and the central band the rest (960 um). The central band holds about 60% of the placed cells, but the
engine bands take more of the clock buffers and repair cells, and at 14% their rows were 80% full after routing
against 61% in the central band.

=====================================  ===========  ============  ============================================
Row                                    Orientation  Height (um)   Contents
=====================================  ===========  ============  ============================================
Engine 0 bank 0                        R0           118.78        Two 256x64 SRAMs, pins south
Band 0                                                            Engine 0 read registers, accumulators, row unit
Engine 0 bank 1                        MX           118.78        Two 256x64 SRAMs, pins north
Engine 0 cluster and summary SRAMs     R0           118.78        64x64 and 256x16 SRAMs, pins south, tops
                                                                  20 um from bank 1
Central band                                                      Labelers, rule units, FIFO, dispatch, ring,
                                                                  result, clock and reset control
Engine 1 cluster and summary SRAMs     MX           118.78        64x64 and 256x16 SRAMs, pins north, tops
                                                                  20 um from bank 1
Engine 1 bank 1                        R0           118.78        Two 256x64 SRAMs, pins south
Band 1                                                            Engine 1 read registers, accumulators, row unit
Engine 1 bank 0                        MX           118.78        Two 256x64 SRAMs, pins north
=====================================  ===========  ============  ============================================

The capture FIFO is placed at the west end of the central band, near the capture pads, and the result unit and ring
at the east end. A row of two bitmap SRAMs is 1,569 um wide. SRAMs block Metal1 to Metal4, so vertical connections
between the bands pass through channels left between the two SRAMs of a row and at the core edges, and the capture
pins on the north edge reach the FIFO through them. Every SRAM output is registered within about 100 um of its pins.

The central band is a placement fence. It holds every core cell except the column accumulators, row units, bitmap
buffers and BIST engines, which are placed in the engine bands and the channels beside bank 0. Without the fence, placement put
part of each labeler and rule unit in the engine band and part in the central band, and their inner nets then had to
go round the end of the SRAM row between them, which placement does not see (run R1). With the fence only the
interface nets between the units cross an SRAM row.

Both SRAMs of a cluster row stand back to back with bank 1, 20 um apart, so the 64x64 SRAM (64.36 um high) leaves a
strip of rows on its pin side and none behind it. The strip and the rows beside the 256x16 SRAM belong to the fence as
well. Cells of the engine band placed there in run R2 could reach their band only across bank 1, and the global
router took those nets straight over the SRAMs.

The channels beside bank 1 and the cluster row have no rows, except a strip of 30 um at each SRAM end, so that they
carry only wires. In run R3 the placer filled them with the column accumulators (82 to 99% of their area), and global
routing after the tree overflowed there. Every net that still has pins on both sides of an SRAM gets a buffer at the
mouth of the nearer channel on the far side, which takes the pins on that side, so that the driver's part runs down
the channel and the far part starts beyond the SRAM row.

With one engine the core is about 1.4 mm wide, narrower than a row of two bitmap SRAMs. That floorplan gives columns 0
to 63 and columns 64 to 127 each their own band, stacked north and south, with the two banks' SRAMs for those columns
facing it.

5 Pinout
========

The pad ring has 64 pads, 16 on each side: 52 signal pads, four core VDD and four core VSS pads (one of each per
side), two IOVDD and two IOVSS pads. The core supply pads stand at the centre of each side. The following table gives
the pads of each side. Places are counted from 1, west and east from south to north and north and south from west to
east, and the signal pads take the places left by the supply pads in the order listed.

=====  ==================================================================  ============================
Side   Signal pads                                                         Supply pads (place)
=====  ==================================================================  ============================
West   ``cap_data[0]`` to ``[9]``, ``cap_valid``, ``cap_ready``,           VDD (8), VSS (9), IOVDD (10)
       ``cap_clk``
North  ``cap_data[10]`` to ``[22]``                                        VDD (8), VSS (9), IOVSS (10)
South  ``cap_data[23]`` to ``[31]``, ``clk``, ``rst_n``, ``test_mode``,    VDD (8), VSS (9), IOVSS (10)
       ``scan_en``
East   ``res_clk``, ``res_valid``, ``res_data[0]`` to ``[7]``,             VDD (8), VSS (9), IOVDD (10)
       ``ring_clk``, ``ring_in``, ``ring_out``
=====  ==================================================================  ============================

Inputs use ``sg13g2_IOPadIn`` and every output uses ``sg13g2_IOPadOut16mA``. Into the 10 pF board load this pad
takes about 4.3 ns at the slow corner, which fits every output budget of section 8. ``sg13g2_IOPadOut30mA`` would save
only 0.15 ns. Pad instances are named ``u_pad_<port>`` for a scalar and ``u_pad_<port>_<bit>`` for a bus bit. The
supply pads are ``u_pad_vdd_<side>``, ``u_pad_vss_<side>``, ``u_pad_iovdd_west``, ``u_pad_iovdd_east``,
``u_pad_iovss_north`` and ``u_pad_iovss_south``. The core instance is ``u_core``.

6 Memories
==========

The twelve SRAMs are single-port macros of the kit. The following table gives them, with their sizes from the kit's
LEF.

===================================  =============  ==========  =====  ===============  ==========
Macro                                Use            Per engine  Total  Size (um)        Area (um2)
===================================  =============  ==========  =====  ===============  ==========
``RM_IHPSG13_1P_256x64_c2_bm_bist``  bitmap banks   4           8      784.48 x 118.78  745,444
``RM_IHPSG13_1P_256x16_c2_bm_bist``  row summary    1           2      236.80 x 118.78  56,254
``RM_IHPSG13_1P_64x64_c2_bm_bist``   cluster table  1           2      784.48 x 64.36   100,978
Total                                                           12                      902,677
===================================  =============  ==========  =====  ===============  ==========

Read data leaves an SRAM about 5.2 ns after the clock at the slow corner. The wrappers therefore register every
output before any select, which gives a read latency of two cycles and lets BIST compare all four bitmap SRAMs of an
engine in one cycle. ``A_DLY`` is tied to 1 and ``A_BIST_CLK`` to the wrapper's clock.

7 Power grid
============

Supply enters only at the eight core pads. A core ring on TopMetal1 and TopMetal2 is joined to the pads: VDD outside
and VSS inside, each 10 um wide, 3 um apart on the upright TopMetal1 sides and 5 um apart on the TopMetal2 sides,
the space that the kit's rule TM2.bR asks beside lines wider than 5 um. TopMetal1 and TopMetal2 straps cross the core, and the TopMetal1 straps carry the supply down to the Metal1 followpin rails.
Metal5 straps over the SRAMs cross their Metal4 supply pins and join the TopMetal1 straps. Signals
route on Metal1 to Metal5.

The peak workload is a dense-fail stream that keeps both engines in four-pass blocks at full capture rate. The drop
and current limits that the grid must meet at that workload are derived in sections 9.5 and 9.6.

8 Timing budgets
================

All budgets hold at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners for hold. Board loads
are 10 pF, and inputs are driven by ``sg13g2_buf_4``. The following table gives the port budgets by mode, each against
the clock at the pin, and the time left inside the chip.

=======================  ===========  ==============  ==============  ==========  ==============================
Ports                    Modes        Input (min,     Output (min,    Clock       Left inside the chip
                                      max)            max)
=======================  ===========  ==============  ==============  ==========  ==============================
``cap_data``,            func, mbist  1.0, 4.5 ns                     cap_clk     5.5 ns to the first flop
``cap_valid``
``cap_ready``            func, mbist                  0.0, 5.0 ns     cap_clk     15.0 ns, two cycles
``res_data``,            func, mbist                  0.0, 7.0 ns     res_clk     4.25 ns setup, 3.75 ns hold
``res_valid``
``ring_in``              func, mbist  0.0, 16.0 ns                    ring_clk    24 ns
``ring_out``             func, mbist                  0.0, 16.0 ns    ring_clk    24 ns
every timed port         shift        0.0, 10.0 ns    0.0, 10.0 ns    core_clk    30 ns
=======================  ===========  ==============  ==============  ==========  ==============================

``cap_ready`` is checked over two capture cycles, because the sender samples it one cycle late. The result registers
change only on every second ``core_clk`` edge, 11.25 ns before the next ``res_clk`` rise, so ``res_data`` and
``res_valid`` carry a multicycle from ``core_clk`` to ``res_clk``. The setup figure is 11.25 ns less the 7.0 ns output
delay, and the hold figure is the 15 ns launch period less 11.25 ns. Both shrink by the skew between the data and
``res_clk`` paths and leave about 3 ns each without delay cells. Clock-domain crossings and ``rst_n`` carry a
``set_max_delay`` of 7.5 ns at most, which keeps every synchronizer input within one core period. Inside each domain
the full period applies, 7.5 ns less 0.25 ns in ``core_clk``.

In the at-speed modes every scan data pin is bounded to one core period with no hold check, since ``scan_en`` is 0
there and no register takes its scan data input. The shift mode times every scan path at its 40 ns period for setup
and hold. In shift, ``res_clk`` comes from the divider
register on the falling ``clk`` edge, so the tester strobes it 10 ns before the next falling edge. Every other output
is strobed 10 ns before the next rising edge.

9 Derived budgets
=================

9.1 Engine cycles
-----------------

At full capture rate a block arrives every 1,024 capture cycles (10.24 us). Each engine takes every second block, so
it has 20.48 us, or 2,730 core cycles, per block. Every analysis must finish within 2,000 core cycles.

A line that is new in a pass needs a line of the other orientation found in the pass before, because masking a row
changes only column statistics and masking a column only row statistics. Four passes therefore find at least a row,
a column, a row and a column line in turn, so at least two rows are masked and at most 254 rows are visited.

A block holds at most 256 remaining bits, because the 257th is a block fail, so b and u each sum to at most 256 over
the block. Every merge removes a root and roots are made only by new labels, so the merges of a block are the new
labels less the clusters left at the end. A run of L bits makes at most ceil(L/2) merges and a run with a new label
makes none, so the remaining bits number at least the new labels plus the merges. Together these bound the merges at
(256 - 1) / 2, which is 127. Reaching 127 needs chains of single bits over two rows, in which every new
label of a chain is still held when its second row is labeled. The 64-label limit then allows 64 new labels in the
first chain and 63 in the next, so the merges are at most 126. The argument is given in full in the reference model's
README, section 3.

The following table gives the worst case of the formula in section 2.4.

==================  =========  =============================================
Step                Cycles     Basis
==================  =========  =============================================
Projection          1,056      4 passes of 264
Visited rows        254        two rows masked, stale rows included
Remaining bits      256        b, the 257th bit is a block fail
Runs                256        u, every bit a run of its own
Merges              126        m, new labels less final clusters
Constant            K = 36     labeling start and labeler
Total               1,984      against 2,000, margin 16
==================  =========  =============================================

The bound holds for any K up to 52. In the testbench's workload run, which holds blocks that reach this bound, every
block took 1,024 capture cycles and the longest analysis took 1,984 core cycles.

9.2 Result port bytes
---------------------

A block gives at most one header, 32 line records (the line cap) and 64 cluster records (the label limit), 97
records or 582 bytes. The port sends one byte per 15 ns ``res_clk`` period, so a block period of 10.24 us holds
10,240 / 15 = 682 whole byte periods. The port is at most 85% busy at full capture rate and has 100 byte periods to
spare per block. Sending a block's records overlaps the engine's next projection.

9.3 Capture FIFO slack
----------------------

The FIFO has 16 entries. The capture inputs are registered at the port, and a word waits one cycle in the port
register before it is written. ``cap_ready`` is a register that falls when the entries seen on the capture side, with
the word in the port register counted as held, leave 6 free. The port register takes one more word at that edge, and
the sender samples ``cap_ready`` one cycle late and may send up to 4 further words. At most 15 entries are therefore
filled with no read at all, and 1 is left unused. The read pointer reaches the capture side through a two-flop
synchronizer, so the free count seen there is never above the true one and the slack only grows.

9.4 Size and outline
--------------------

The following table gives the planned cells of each unit against the first synthesis of the full chip (engine 0,
standard cells after synthesis with its remaining buffers, from the cell count of placement run P3).

==========================================  ==================  ================================
Unit                                        Planned, one copy   Measured, one copy
==========================================  ==================  ================================
Column accumulators                         7,700               11,375
Row unit, row masks and occupancy           2,400               8,684
Bitmap buffer and read registers            1,300               2,074
Labeler and equivalence table               3,500               13,897
Rule unit, line lists and send              1,000               7,501
Memory BIST and ring station                1,100               971
Engine                                      17,000              45,047
FIFO, dispatch, result, ring, clocks        2,500               6,122
Chip, two engines                           36,500              96,899
==========================================  ==================  ================================

The plan underestimated every storage-heavy unit. The labeler holds a seven-row prefetch queue, the column-pair label
buffers and the flat table, the rule unit a 448-bit copy of the line masks and roots with a 32-entry row-line table,
and the column accumulators 18 flops a column. One engine would give about 52,000 cells, nearer the 33,000 of the
requirements, but it would drop six of the twelve SRAMs that the BIST must cover and the full capture rate for
four-pass blocks that the workload goal holds. The design therefore keeps two engines, and the planned size is
corrected to the measured 96,899 cells. The sign-off size bar of 1.5 times 66,000 cells is met.

Utilization is the area of standard cells and macros over the core area, taken from the scan-inserted netlist
before placement repair. The outline was fixed at RTL freeze (section 9.7) from that netlist: its cells take
1,830,076 um2 and the macros 902,677 um2 (section 6), so at 56% the core needs 2,732,753 um2 / 0.56 = 4,879,916 um2,
a square of 2,209.1 um. The core is 2,210 um on a side on the site and row grid (4,877,383 um2 of rows, 56.0%). Each
side adds the core ring, the 180 um pads, the bond pads and the seal ring gap, 355 um in all, so the die is 2,920 um
square (8.526 mm2). A side needs only 16 x 80 um of pads and two 180 um corners, 1,640 um, so the die is
core-limited. Placement repair, scan stitching and the clock trees add about 9% of cell area on top (run P12).

9.5 Static IR drop
------------------

The peak current is that of the testbench's workload run, the sustained dense-fail stream that keeps both engines in
four-pass blocks at full capture rate. Sign-off's power step takes the switching activity of every pin from that run on
the final netlist, with the core clock at 7.5 ns (133 MHz), the capture clock at 10 ns and the ring clock at 40 ns, in
the functional mode at the typical corner (1.20 V, 25 C) with its extracted parasitics. The window of the power step
runs from the last word of the stream's second block, when both engines hold a block, to the last word of its tenth
block. These are the FIGURE lines peak_from_ns and peak_to_ns of the workload run (38,171 ns and 120,091 ns, a window of
81.92 us), which the sign-off configuration names. In the window capture runs at full rate and the engines take
four-pass blocks in turn. Start-up, register reads and the last analysis lie outside it. In R25 the window gave 156.7
mW, of which 13.2 mW in the pads and 143.5 mW in cells and SRAMs, where R24's whole run gave 146.1 mW. The IR analysis
leaves the pads out and feeds each rail with the cell power, each cell drawing its power over the supply as a fixed
current.

At 1.25 times the peak workload's current the static drop must stay within 2% on each rail. The analysis solves a
linear resistor network, so every drop and every segment current grows in proportion to the cell currents. The own
reports therefore multiply the drops and segment currents of the sign-off run by 1.25 and hold them to 2% and to half
the LEF limit. At the peak workload itself the drop must stay within 2% / 1.25 = 1.6%, which is 19.2 mV at 1.2 V, and
that is the limit of sign-off's own IR check. The chip is one level, so no share of the limit goes to another level.

9.6 Electromigration
--------------------

At 1.25 times the peak workload's current, every stripe, rail, via and pad connection must carry less than half of
the technology LEF's DC current limit. At the peak workload itself that is 0.5 / 1.25 = 0.4 of the limit. The
following table gives the limits in the LEF's units (mA per um of width for wires, mA per cut for vias).

=============  ======================  ======================
Layer          LEF DC limit            At peak workload
=============  ======================  ======================
Metal1         1.0                     0.40
Metal2-Metal5  2.0                     0.80
Via1-Via4      0.4                     0.16
TopVia1        1.4                     0.56
TopMetal1      15                      6.0
TopVia2        10                      4.0
TopMetal2      16                      6.4
=============  ======================  ======================

A pad connection on TopMetal2 carrying current I must therefore be at least I / 6.4 mA um wide. The per-segment
currents come from the IR analysis at the peak workload (section 9.5) and are judged at 1.25 times their value. A
via limit is read per cut, since read per um2 of cut the 0.4 of Via1 would rate one cut at 0.014 mA, a tenth of what
a minimum Metal1 wire may carry. The current of a via array is shared evenly over its cuts.

9.7 RTL freeze
--------------

The RTL was frozen at the engine changes of commit 4252750, whose scan-inserted netlist sets the outline of section
9.4. The floorplan check holds the scan netlist's utilization to 56% within 2 points from then on. A later RTL change
needs a reason from a timing or sign-off report, a review finding or a failing test, and the outline is derived
again if the change moves the utilization out of that band.

One change has been made since, for the placed timing reports of the frozen RTL (core_clk -1.41 ns in run P12 and
-2.04 ns in run R2, in the rule units' search and table fill and the labelers' merge check, lookup and first-bit
search). It keeps the cycle count of section 9.1. Its scan netlist holds 1,875,607 um2 of cells beside the 902,677 um2 of SRAMs, 57.0% of the
2,210 um core, inside the band, so the outline stands (run P13).

A second change registers the accumulator clear inside the column accumulators, in one copy per 16 columns, from a
clear that the pass control sends one cycle ahead. It answers the routed sign-off report of run R18, whose worst
setup path ran from the pass control's clear register to column 111's run gate (-0.929 ns, design review finding
22). The clear reaches the columns in the same cycle of the pass as before, so the cycle count of section 9.1 is
kept. Its scan netlist holds 1,875,959 um2 of cells, 57.0% of the core, so the outline stands (run R20).
