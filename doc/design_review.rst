=====================================================
fbc_chip: Fail-Bitmap Signature Classifier
=====================================================

Design Review
=============

1 Findings
==========

Before design work the architecture was worked through concrete cases: area and pins against the floorplan, timing
across boundaries and corners, clocking, power and the design's own hazards. Findings 1 to 11 are serious and 12 to
15 minor. A second pass over the architecture in the same way gave findings 16 to 18, which the design as built
already meets, so they changed only the interface document and the testbench, and finding 19, which changed the
shift mode's constraints. Section references are to the
*fbc_chip Specification* (S) and the *fbc_chip Interface* (I). The following table gives each finding with its fix
and the bench run or sign-off run that covers it.

=== ========================================  ========  ========================================  ==========================
#   Failing case                              Severity  Fix                                       Covered by
=== ========================================  ========  ========================================  ==========================
1   33 V-shaped clusters of 3 bits ask for    serious   A merge folds the absorbed record into    ``+test=classes``: 33 Vs,
    a 65th label and fail as a block,                   the root, and a label is free once no     33 Us, a comb, and blocks
    with only 33 clusters                               buffered row refers to it. The limit      at and one over the limit
                                                        counts labels in use (S 2.3).
2   Reading 224 empty-row summaries before    serious   Occupancy vector in flops with a          ``+test=classes``, a block
    256 bits gives 2,070 cycles                         priority encoder, empty rows cost         that clears rows 0 to 223
                                                        nothing (S 2.3).                          ahead of 256 bits, exact
                                                                                                  cycles
3   A fourth-pass column line leaves 249      serious   The labeler counts remaining bits as it   ``+test=classes`` against
    stale rows and a false bits fail from               visits them, and the budget carries the   the model's records and
    summary totals                                      stale rows (S 9.1).                       cycles, 250 and 247 stale
                                                                                                  rows
4   Back-to-back joining single-bit runs      serious   Run statistics in registers, the root     ``+test=classes``:
    read a stale cluster record, count 2                read in the second start cycle, written   diagonal lines, joining
    for 3 bits                                          back through a one-entry buffer that      single-bit runs
                                                        the next run reads past (S 2.3).
5   97 records cannot be queued at the        serious   6-byte records, 582 bytes a block         ``+test=classes``, three
    port's pace, and 4 bytes cannot carry               against 682 byte periods. Records are     blocks of 97 records at
    a box                                               fetched at the port's pace (S 9.2).       full rate, 582 byte
                                                                                                  periods each
6   Clusters of 3 bits or more fit no         serious   Block signature class with box and        ``+test=classes``, every
    class                                               count (I 4.2).                            class
7   8 column lines make every row a run of    serious   A masked line bridges a run between two   ``+test=classes``, that
    8 and the block fails the line cap                  unmasked fails and never starts or ends   pattern and two joined
                                                        one (S 2.2).                              segments
8   Scan shift clears the chains through      serious   In ``test_mode`` resets come from the     ``make scan_shift``, 0 and
    the reset synchronizers and the                     ``rst_n`` pad past the synchronizers,     1 through every register
    datapath reset                                      and the datapath reset is blocked.        of the eight chains
9   BIST started at word 600 of a block       serious   Capture closes at the next block          ``+test=mbist``, starts at
    erases two blocks without a flag                    boundary, BIST runs when all is idle,     words 600 and 850 of a
                                                        capture reopens after a datapath reset.   block
10  A datapath reset at word 502 misframes    serious   Only ``rst_n`` clears the word counter,   ``+test=reset_datapath``,
    every later block                                   and words are discarded up to the next    writes at words 20, 387,
                                                        boundary (I 7.2).                         700 and 300 to 303
11  Disabling engine 1 in mid-stream hangs    serious   Blocks go to enabled engines in turn,     ``+test=enables``, enables
    the result port                                     enables sampled at word 0, an order       changed in mid-block, down
                                                        queue leads the result unit (I 4.3).      to none
12  Data and ``res_clk`` launched on one      minor     ``res_clk`` toggles on the falling edge   Sign-off timing, func,
    edge race at the pins (-0.5 ns hold)                and rises 11.25 ns after each launch,     slow and fast. Every
                                                        with a multicycle (S 8).                  bench run checks the
                                                                                                  launch phase
13  One register behind the bank select       minor     Every SRAM output has its own register    ``+test=mbist_fault``,
    lets BIST compare only two of four                  before any select (S 6).                  faults in SRAMs 1 and 2
    bitmap SRAMs                                                                                  of engine 1, one in each
                                                                                                  bank
14  One engine at 56% gives a core            minor     No change, the design has two engines.    Not yet covered
    narrower than a row of two bitmap                   The one-engine floorplan is given in      (``NUM_ENGINES`` is 2)
    SRAMs                                               S 4.
15  4 free entries leave no FIFO slack for    minor     ``cap_ready`` falls at 6 free entries,    ``+test=stall``, one
    4 words in flight                                   the word in the port register counted,    engine, dense blocks, a
                                                        1 entry spare (S 9.3).                    sender 4 words late
16  BIST started in a full-rate stream: the   serious   Capture closes at the boundary and        ``+test=mbist``, starts at
    4 words after ``cap_ready`` falls start             discards every later word, so no block    words 600 and 850 of a
    a block that fills an engine and never              starts. The datapath reset discards the   stream, senders 1 and 4
    ends, so BIST never starts                          rest of that block (I 8, I 10).           cycles late, lost block
                                                                                                  finished after the reset
17  Thresholds written before BIST revert to  serious   The core copies of the settings and the   ``+test=mbist``, each
    their reset values in the core after the            core end of their handshake are reset     engine's own thresholds
    datapath reset, while the ring reads                by ``rst_n`` alone (I 7.2).               and line cap classify the
    back the written values                                                                       blocks after the reopen,
                                                                                                  with no new write
18  16 row lines crossing 16 column lines     serious   A cross record only for exactly one row   ``+test=classes``, 1 row
    give 256 cross records against a                    line and one column line, else one        and 2 columns, 2 rows and
    budget of 97                                        record per line, 32 at most (I 4.2).      1 column, 16 and 16 with
                                                                                                  64 clusters, 32 row lines
                                                                                                  on each engine
19  Scan capture cycles are timed in no       serious   The shift mode fixes only ``test_mode``   Sign-off ``slack`` in the
    mode, so a crossing between two trees               and leaves ``scan_en`` free, so capture   shift mode after the
    clocked from ``clk`` can race in                    and shift paths are both timed for setup  clock tree. Not yet
    production patterns                                 and hold at 40 ns (S 3.3).                passed
=== ========================================  ========  ========================================  ==========================

2 Findings from the first routed sign-off
=========================================

Run R5 gave the first whole sign-off of the routed chip. Reading its records, scripts, pictures and pending items gave
findings 20 to 31, each traced to a cause in the flow, the constraints or the grid. The following table gives each
with its fix and the run that covers it. Runs are described in the *fbc_chip Runs* document.

=== ========================================  ========================================  ===============================
#   Finding (R5)                              Fix                                       Covered by
=== ========================================  ========================================  ===============================
20  core_clk sinks spread over 1.36 ns on     A per-group report of sink arrivals       ``make clock_groups`` in R8.
    the routed wires: gated registers         (``make clock_groups``). Tree options     Open: the tree is not yet
    3.05 to 3.94 ns, SRAMs and clock gates    ``-balance_levels`` (no change) and       balanced
    from 2.58 ns                              ``-no_insertion_delay`` (gated registers
                                              0.37 ns later) tried on R8's placement
21  No setup or hold repair between the       Repair on the routed wires instead, as    R8: routed setup -1.681 ns
    tree and the routed wires                 finding 23. Repair on the global route    (own report). Open
                                              is not changed
22  Accumulator clear reaches 128 columns     RTL copies of the clear beside the        R18: the worst setup path at
    through about 25 cells (10.2 ns)          columns, sent a cycle ahead (R7's         sign-off, -0.929 ns from engine
                                              change, not taken then, taken after R18)  1's accumulator_clear to column
                                                                                        111's run gate. R19: the repair
                                                                                        on scaled parasitics sized it
                                                                                        out of the worst paths. R20
                                                                                        (global route): core_clk -0.245
                                                                                        ns with the RTL copies. Open:
                                                                                        not yet routed
23  Routed repair stops on DRT-1010           OpenRCX rewrites the wires that it        R8e: extraction alone gives
                                              extracts, and the router reads some of    DRT-1010 (43 nets); the
                                              them as diagonal. The extraction runs in  repair's reroute converges (R8
                                              a session of its own (extract.tcl). The   record, section 6). R10:
                                              extended points first blamed were not     reroute clean, but 690 clock
                                              the cause. A routed database read back    nets open at sign-off (R10
                                              in a new session shows every clock net    record, sections 3 and 4). R11:
                                              with a non-default rule in breach of its  with the clock nets drawn
                                              spacing, so a reroute there rewrites      again, 24,402 violations to 1
                                              pieces of them. The repair now takes the  short to VSS that four routes
                                              wires of all those nets out with the      kept; stopped, no sign-off (R11
                                              changed nets and draws them whole, and    record). R12: the cell mirrored
                                              moves a cell under a short to a supply    in place, which the router of
                                              net with the detailed placer              the session did not see;
                                                                                        stopped (R12 record). R13: the
                                                                                        short stayed at the moved
                                                                                        cell's old place in the
                                                                                        router's view only; a route
                                                                                        that repeats the markers is
                                                                                        not retried; routing, DRC,
                                                                                        LVS and parasitics pass at
                                                                                        sign-off (R13 record). Met
24  Scan-in paths miss the one-period         False paths from the scan-in pads to the  R8: bound passes, but four
    bound in func and mbist (-0.957 ns)       first scan data pins tried in R8 and      chains begin on core_clk
                                              taken back. The chain stage now puts a    registers, so the false paths
                                              falling-edge head register of the first   leave a crossing unbounded
                                              register's cell ahead of each chain,      (constrained fails). R14
                                              which takes the tester's bit half a       (global route): bound +0.110
                                              period after the strobe, so the path      ns, against -3.504 ns on R9's
                                              needs no shift-mode hold delay            database; scan shift, equiv,
                                                                                        structure and crossings pass on
                                                                                        the stitched netlist (R14
                                                                                        record). R18 sign-off: bound
                                                                                        +0.101 ns, and no scan-in path
                                                                                        among the shift hold misses.
                                                                                        Met
25  Shift mode: res_clk output setup          res_clk is launched on the falling edge   R8: res_clk passes; rst_n
    -0.348 ns, rst_n removal -0.132 ns        and strobed against it (S 8). Removal     removal -0.154 ns fast,
                                              is left to the repairs                    open
26  Hold -0.300 ns at the fast corner         Hold repair on the routed wires, func     R8 sign-off: -0.094 ns fast in
                                              mode only. The shift misses are SCE pins  func (38 endpoints), -0.279 ns
                                              whose clock leaf beside an SRAM arrives   in shift. A 0.30 ns scan_en and
                                              late on its routed input wire             rst_n margin in the shift-hold
                                              (clkbuf_leaf_1695, 0.537 ns at the fast   stage stalled the repair (one
                                              corner), not the scan_en tree             pass) or added 3 buffers
                                                                                        (second pass), and was not
                                                                                        kept. R13: func hold met; shift
                                                                                        -2.195 ns slow on the scan-in
                                                                                        paths (finding 24). R18: func
                                                                                        hold met; shift -0.407 ns fast
                                                                                        on the scan enable fan (258
                                                                                        endpoints), -0.205 ns slow on 5
                                                                                        capture inputs. R19: -0.431 ns
                                                                                        fast (240 endpoints). Open
27  110 slew and 12 capacitance pins          repair_design on the routed wires, the    R8: part of the routed repair,
                                              channel buffers freed for sizing          so not in its final database
                                                                                        (103 and 14 pins). R10, with
                                                                                        the repair: 37 and 7 pins. R13:
                                                                                        22 and 7 pins. R18: 15 and 5
                                                                                        pins. R19: 2 and 4 pins. Open
28  Clock slew 501 ps on 8 pins               The worst pins are registers that the     R14 (global route): 104
                                              tree builder hangs on trunk nets. The     registers on 55 nets moved;
                                              tree stage moves each to a leaf buffer    worst register clock slew 0.150
                                              with room on the same net within 60 um,   ns slow on placement
                                              else to a new leaf buffer beside it       parasitics, against 0.266 ns
                                                                                        (R14 record). R18 sign-off:
                                                                                        clock pin slew meets 150 ps at
                                                                                        the typical corner. Met
29  10 nets over the antenna ratio            Up to three rounds of diodes and          R9: 92 nets, then 7, then
                                              rerouting after the detailed route, and   1 left after the third
                                              after the routed repair                   round (308 of 200). R10:
                                                                                        none left after the
                                                                                        repair's rounds. R13: 19
                                                                                        nets, then 2, then none;
                                                                                        antenna passes at sign-off.
                                                                                        Met
30  Narrow Metal2 pieces on 165 trunk nets    The router draws every width-rule net at  ``make trunk_width``. Open: 176
                                              the default width within about 2.8 um of  nets fail on R5, 183 on R9, 165
                                                                                        on R13, 164 on R18, 163 on R19
                                              each pin. The check now joins touching
                                              narrow pieces into one chain of at most
                                              5 um
31  Metal1 rails at 1.53 times the EM bar     The rails end at the core edge, so no     R8: IR passes. The EM check on
    at the east core edge                     rail piece carries the ring's current     R8's currents is not yet run.
                                              into the outermost strap                  R13: 1.228 times the bar on 20
                                                                                        Metal1 segments inside the
                                                                                        core, R18: 1.040 on 5. Open
=== ========================================  ========================================  ===============================

3 Findings from the routed repair run
=====================================

Reading R13's records, cell places and band fill gave findings 32 to 36, R18's sign-off finding 37, and R19's and
R21's runs findings 38 to 41, and R21's sign-off with the probes on its databases findings 42 to 45. The following table gives each with its fix and the run that covers it.

=== ========================================  ========================================  ===============================
#   Finding (R13)                             Fix                                       Covered by
=== ========================================  ========================================  ===============================
32  The repair on the routed wires moved      The band fill (finding 33). Freeing the   Own trials on R13's route (R16
    137 resized cells over 20 um, up to       neighbours of changed cells moved 498     and R17 record, section 2).
    392 um, among them the column line        of them instead, and taking back the      R18, with R17's bands: 8 cells
    register of the worst setup path and      far sizing lost the repair (-2.798 ns),   moved over 20 um, up to 125 um
    slew pin (212 um)                         so the legalization rule is unchanged     (R18 record). Met
33  Engine 1's band rows 62% filled after     Engine bands at 17% of the free height    R17 (global route): core_clk
    placement and 80% after routing, the      instead of 14%                            -0.724 ns, TNS -12.5 ns,
    strip between the banks 90 to 100%,                                                 against -2.149 ns and -566.6
    against 61% in the central band                                                     ns. R18 sign-off: -0.929 ns,
                                                                                        TNS -167.3 ns, against R13's
                                                                                        -2.061 ns and -305.8 ns. Met
34  Every tree leaf is an sg13g2_buf_16       Leaves of sg13g2_buf_8, back to           R16 (global route): area
    (53,117 um2 in engine 1's band)           sg13g2_buf_16 where their sinks see       -50,153 um2. R18 sign-off:
                                              over 0.12 ns                              clock pin slew met at the
                                                                                        typical corner. Met
35  In shift mode the capture tree takes      The test clock multiplexers take clk      R16 (global route): FIFO inputs
    clk from a core leaf, so the FIFO         from the core tree's first branch net     +1.965 ns, against -0.447 ns.
    inputs need 1.9 ns of hold delay and                                                R18 sign-off: +1.794 ns; 5 of
    miss cap_clk setup (R14: -0.447 ns)                                                 the inputs miss shift hold by
                                                                                        up to 0.205 ns at the slow
                                                                                        corner. Open
36  Recovery paths cross 11 reset fan         Reset fan buffers that drive further      R17 (placement): recovery
    buffers of sg13g2_buf_2 (6.8 ns)          buffers sized to sg13g2_buf_8             +2.015 ns, against -0.049 ns.
                                                                                        R18 sign-off: +1.840 ns,
                                                                                        against R13's -0.202 ns. Met
37  The repair on the routed wires reads      Each corner's SPEF scaled as sign-off     Own session on R18's final
    nominal parasitics: R18's own routed      scales it, 1.12 times the nominal         database: -0.929 ns and TNS
    report read -0.475 ns of setup where      capacitance at the slow corner and 0.88   -167.3 ns scaled, as sign-off.
    sign-off read -0.929 ns                   times at the fast one, in the repair and  R19: the repair's own figure
                                              the routed reports                        after its reroute, -0.839 ns
                                                                                        and TNS -36.6 ns, is sign-
                                                                                        off's. Met
38  Shift hold on the routed wires: -0.431    The shift mode's hold repair on the       R21 sign-off: -0.010 ns on 1
    ns at the fast corner on 240 scan enable  routed wires (eco_shift) in the chain to  endpoint at the fast corner.
    pins, -0.205 ns slow on 5 capture         the final database                        R24 sign-off: shift hold met at
    inputs, rst_n removal -0.106 ns (R19),                                              every corner (worst +0.057 ns
    since only the placement stage repaired                                             fast), removal met. Met
    the shift mode
39  repair_design on the routed database      The timer lists the pins over a limit on  R21 sign-off: 5 slew pins, 1
    reads wire loads (EST-0027), and left 2   the extracted wires; each driver, and     capacitance pin. R24 sign-off:
    slew and 4 capacitance pins on the        its inputs' drivers over the same limit,  every slew and capacitance item
    extracted wires (R19)                     go one size up, or get a buffer where     passes. Met
                                              there is no larger size (eco and
                                              eco_shift)
40  The shift-mode repair does not see the    The stage sets the at-speed bounds for    R21 sign-off setup reports:
    scan-in bound of the functional and BIST  its repair: 7.5 ns to every scan data     chain 2 at -0.416 ns. R24 sign-
    modes, and put a delay cell on the pad    pin, 13.0 ns from the tester's pads       off: chain 2 at +0.284 ns, the
    segment that chain 2's scan-in shares                                               tightest scan-in. Met
    with a capture input
41  The worst labeler path passes an          Weak stages buffered in the repair on     R21 sign-off: -0.633 ns, TNS
    sg13g2_nand3_1 on 126 fF (1.4 ns) and an  the routed wires (finding 43)             -11.4 ns. R24 sign-off: no
    sg13g2_nand4_1, which have no larger                                                labeler path fails; core_clk
    size; setup fell 0.95 ns from the global                                            -0.201 ns, TNS -0.88 ns, in
    route to the routed wires                                                           engine 1's column accumulators
                                                                                        through eight sg13g2_buf_2 of a
                                                                                        fanout tree. R26 sign-off:
                                                                                        setup met. Met
42  Engine 0's cluster SRAM clock pin at      A leaf buffer of its own, of the leaf's   R24 (tree): 7 pins, worst 609
    0.387 ns of slew at the fast corner       cell, for each SRAM clock pin over 150    um from its leaf. R24 sign-off:
    (R21); SRAM clock pins lie up to 585 um   um from its leaf, on the leaf's parent    clock pin slew met; but one
    from their leaf buffer (R21's placement)  net beside the SRAM                       parent net drives 9 loads
                                                                                        against 8 (four new buffers
                                                                                        beside five leaves). Open
43  Drivers without a larger size stay over   Weak stages on paths within 0.3 ns of     R24: 82 weak-stage buffers, 17
    a slew limit and slow the worst paths     failing, and drivers of pins over a       drivers of 48 pins; routed
    (R21: the nand3_1 of finding 41, an       limit that have no larger size, get a     repair -0.456 ns after its
    o21ai_1 at 2.552 ns of slew)              buffer after the driver in the routed     reroute (R21 -0.628 ns); sign-
                                              repair; one buffer a driver per stage     off -0.201 ns. Buffers of a
                                                                                        fanout tree that have larger
                                                                                        sizes are left at sg13g2_buf_2.
                                                                                        Open
44  The routed repairs' legalization moves    Resized cells legalized at their own      R24: 13 cells over 20 um, up to
    resized cells and their neighbours far    places with the cells within 10 um        51.7 um, in the routed repair;
    (R21: 16 cells over 20 um, up to 131 um;  freed; in the shift-mode repair every     7 cells resized or moved in the
    1,667 cells resized or moved in the       cell locked through the hold repair       shift-mode repair. Met
    shift-mode repair)
45  Metal1 rails at 1.025 times the EM bar    TopMetal1 straps at 60.48 um (0.8 times   Grid trial on R21's floorplan:
    inside the core (R21)                     75.6 um), offset 1.2 um, so each rail     39 and 39 straps, all
                                              carries less current between straps       connected. Open
46  All 19 failing setup endpoints of R25     The closure stage takes out runs of       R26 sign-off: setup met in
    run through ten sg13g2_buf_2 in series    three or more single-load buffers within  every mode, worst +0.027 ns in
    in engine 0's labeler, each driving only  40 um on failing setup paths, where the   func and mbist at the slow
    the next, within 14 um: 1.2 ns of delay   hold slack at the run's end exceeds its   corner. Met
    at the slow corner                        fast-corner delay by 0.15 ns
47  Port skew in shift, 1.278 ns of 1.2       The closure stage moves the clock pin of  R26 sign-off: port skew 1.003
    (R25): engine 0's live_clk gate takes     a gate whose registers arrive over 0.95   ns of 1.2 in shift at the slow
    its clock from a leaf on                  ns after the mean to the earliest leaf    corner. Met
    clknet_5_15_0_clk_core, a 2.26 mm net     net of the main tree within 200 um that
    that also feeds three SRAM clock buffers  drives fewer than 8 pins
    (0.513 ns of slew at the leaf buffer's
    input)
48  Hold after the shift-mode repair: -0.050  A delay cell ahead of each endpoint       R26 sign-off: hold met, worst
    ns in shift and -0.002 ns in func at the  under 0.04 ns at the fast corner, in the  +0.048 ns in shift and +0.066
    fast corner (R25), with no repair after   functional mode and in the shift mode     ns in func at the fast corner.
    that stage                                read in a session of its own, in the      Met
                                              closure stage
=== ========================================  ========================================  ===============================
