=====================
fbc_chip: Runs
=====================

1 Table of runs
===============

The following table lists every run that decided something. Timing is at the slow corner (1.08 V, 125 C) for setup
and the fast corner for hold; TNS is over all failing endpoints of the clock. P runs are placed with ideal clocks, R1
is extracted after routing (one corner a session) and R1s is after the tree with both corners in one session.
Overflow and DRC are from global and detailed routing and stay empty until routing is run.

=====  ========================================  ===============  ==========  ===========  ==========  ========  =====  ==========
Run    Change                                    Stage reached    WNS (ns)    TNS (ns)     Hold (ns)   Overflow  DRC    Area (um2)
=====  ========================================  ===============  ==========  ===========  ==========  ========  =====  ==========
P1     full chip on the planned 1,840 um core    floorplan        -           -            -           -         -      -
P2     2,210 um core, electrical repair only     detailed place   -14.891     -27,666.8    -0.265      -         -      -
P3     rule unit search restructured, setup      detailed place   -4.608      -3,655.4     -0.261      -         -      2,766,102
       repair on placement parasitics
P4     result pins out of pre-tree repair, pad   detailed place   -4.727      -5,615.2     -0.261      -         -      -
       cells kept out of repair
P5     no sg13g2_buf_1 in repair                 detailed place   -3.660      -8,923.3     -0.270      -         -      2,797,785
P6     RTL fanout split, as P5                   timing repair    -3.391      -1,137.8     -           -         -      -
       (stopped: not converging)
P7     as P6, repair without rebuffering         detailed place   -2.711      -463.8       -0.291      -         -      2,794,635
P8     labeler rows in one 256-bit vector        detailed place   -5.035      -5,241.6     -0.264      -         -      2,893,899
P9     labeler search restructured               detailed place   -2.879      -1,368.1     -0.279      -         -      2,924,218
P10    grouped row search, registered enables    detailed place   -2.245      -550.7       -0.265      -         -      2,880,725
P11    two-cycle rule unit search (commit        detailed place   -2.524      -1,994.3     -0.285      -         -      2,877,676
       bc807dd)
P12    first-word flag, delayed pending copy,    detailed place   -1.414      -205.3       -0.271      -         -      2,866,788
       gated registers, repair with margins
       and bounded buffering (commit 4252750)
P13    third engine round: rule unit search in   detailed place   -0.279      -0.33        -0.231      -         -      2,917,844
       clusters, labeler merge check and
       lookup, rows registered on arrival
       (commit df463d6)
P14    core rings' TopMetal2 sides moved to      final stage on   -           -            -           -         -      -
       5 um apart in the final stage (commit     the placed
       4aacf1e), against R27's final stage       database, GDS
                                                 to the TopMetal
                                                 fill
R1     P7 without chains: tree, global route,    GDS              -8.193      -16,113      -0.049      0         0      3,038,013
       route repair, detailed route, GDS
R1s    P7 with stitched chains, tree only        global route     -3.64       -            -0.063      not       -      3,060,757
                                                 (stopped)                                             cleared
R2     frozen RTL with chains, central fence,    global route     -2.036      -497.7       -0.249      not       -      2,872,164
       tie cells split, ports on Metal5, shift   (stopped)                                             cleared
       hold stage (commits ee07591, 85bcc30)
R3     current RTL, cluster SRAM against bank    global route     -0.654      -25.4        -0.238      not       -      2,920,892
       1, cluster rows in the fence, buffers     (stopped)                                             cleared
       beside the SRAMs (commit 91cf81a)
R4     current RTL, channels beside bank 1       detailed route   -0.373      -7.0         -0.204      0         -      2,921,277
       without rows, channel buffers at the
       channel mouths (commit 447de75)
R5     R4 from a clean checkout, through the     GDS, sign-off    -4.125      -1,726       -0.300      0         0      3,277,296
       GDS to one whole sign-off run (commit
       797b174)
R6     scan-in pads split from the FIFO inputs   global route     -1.832      -502.6       -0.657      0         -      3,245,947
       in shift-hold repair, scan-in bound of    (route stopped)
       two periods in the at-speed modes
R7     R6 with the accumulator clear in copies   global route     -0.013      -0.025       -           not       -      3,254,059
       beside the columns                        (stopped)                                             cleared
R8     R5's RTL, scan-in false paths, rails to   GDS, timing      -2.234      -420.4       -0.094      0         0      3,278,156
       the core edge, routed repair (reroute     sign-off
       stopped), commit 64393fb
R8e    R8's route, repair on the routed wires    routed repair    -0.862      -11.1        +0.080      -         5      -
       with its extraction in a session of its   (reroute
       own, current constraints                  stopped)
R9     release 1.0: clean clone of commit        GDS, sign-off    -3.395      -1,571       -0.227      0         0      3,276,774
       d678ce3, one make signoff, up to three
       antenna rounds
R10    R9's route, repair on the routed wires    GDS, sign-off    -1.365      -246.3       -1.242      0         1,294  3,287,882
       in the chain (commit e51d1c7); clock      (SIGNOFF FAIL)
       nets left open, chain taken back
R11    as R10, with every clock net drawn again  routed repair    -0.937      -13.5        +0.080      -         4      -
       in the reroute (commit 1b088ba)           (stopped in the
                                                 antenna round)
R12    as R11, the cell under the short          routed repair    -0.937      -13.5        +0.080      -         2      -
       mirrored before the retry (commit         (stopped in the
       6d7114e)                                  third route)
R13    R9's route, repair on the routed wires    GDS, sign-off    -2.061      -305.8       -2.195      0         0      3,287,838
       with every clock net drawn again and the  (SIGNOFF FAIL:
       cell under a supply short moved (commit   antenna's
       2eb7cee)                                  pending row)
R14    R9's placement, a falling-edge head       global route     -2.149      -566.6       -0.430      0         -      3,296,986
       register on each chain, no register on    (stopped)
       a trunk net
R15    main's flow (commit 9122a86) from the     detailed route   -2.149      -566.6       -0.430      0         -      3,296,986
       chain stage on R9's placement             (stopped for
                                                 R18)
R16    R14's placement, sg13g2_buf_8 leaves,     global route     -0.757      -9.1         -0.513      0         -      3,246,833
       test clock from the core tree's first     (stopped)
       branch net
R17    as R16, engine bands at 17% of the free   global route     -0.724      -12.5        -0.638      0         -      3,253,335
       height, reset fans of sg13g2_buf_8        (continued as
       (commit c3d7604)                          R18)
R18    R17's build routed, repaired on the       GDS, sign-off    -0.929      -167.3       -0.407      0         0      3,258,657
       routed wires and signed off (commit       (SIGNOFF FAIL:
       c3d7604)                                  clocks' pending
                                                 row)
R19    R18's route, repair on the routed wires   GDS, sign-off    -0.839      -36.6        -0.431      0         0      3,259,609
       on scaled parasitics (commit 35d504a)     (SIGNOFF FAIL:
                                                 clocks' pending
                                                 row)
R20    R18's flow with the accumulator clear in  global route     -0.245      -0.5         -0.380      0         -      3,260,555
       copies beside the columns (commit         (stopped)
       0ea237e's flow)
R21    full run from the RTL with the clear      GDS, sign-off    -0.633      -11.4        -0.010      0         0      3,276,204
       copies, the shift-mode repair on the      (SIGNOFF OPEN:
       routed wires in the chain and pin limits  slack,
       sized on the extracted wires (commit      electrical)
       669145e)
R22    R21's build from the shift-mode repair    shift-mode       -           -            -           -         -      -
       with the at-speed bounds set (commit      repair
       3dd58f0)                                  (stopped)
R23    far SRAM clock pins on own leaves, rails  shift-mode       -1.324      -72.4        -0.100      0         0      -
       at 60.48 um, weak stages buffered and     repair (cut
       sized cells legalized in place in the     off by the
       routed repairs (commits 0e9b35d to        machine's
       1815934)                                  shutdown)
R24    as R23 from a clean clone, with narrow    GDS, sign-off    -0.201      -0.9         +0.057      0         0      3,280,669
       trunk pieces redrawn after the last       (SIGNOFF OPEN:
       reroute (commits 1815934 and b5f409a)     slack,
                                                 electrical)
R25    BIST restart mended, SRAM clock buffers   GDS, sign-off    -0.403      -5.7         -0.050      0         0      3,282,246
       on nets with a free load, weak stages     (SIGNOFF FAIL:
       sized, long_wires stage, peak power       crossings and
       window (commits 7f0244f to ff1d58d)       electrical
                                                 stale, clocks;
                                                 slack open)
R26    R25's route through the closure stage:    GDS, sign-off    +0.027      0.0          +0.048      0         0      3,282,242
       a delay chain taken out, engine 0's       (SIGNOFF PASS)
       live_clk gate on an earlier leaf, six
       hold delay cells (commit 79c79c4)
R27    ring status ECO on R26's database: the    GDS, sign-off    +0.026      0.0          +0.068      0         0      3,283,062
       BIST flags taken from no status update    (SIGNOFF PASS)
       across a datapath reset, 31 hold delay
       cells (commit 87a316b)
=====  ========================================  ===============  ==========  ===========  ==========  ========  =====  ==========

WNS and TNS are of core_clk, the only clock that fails at placement besides the result pins, which are judged after
the tree. R2's, R3's, R4's and R7's figures are from their placement (build/flow/reports/place_timing.rpt). R5's are
the sign-off run's on the routed GDS (all corners, every mode), R8's those of its timing sign-off run with the design
area after the repair on the global route, R8e's those of the repair's own estimate on the first route's wires before
its reroute, with the violations left when the reroute was stopped (R11 and R12 likewise: R11 one short to VSS, counted at each of its four markers, R12 that short and one beside it), R9's, R10's, R13's, R18's, R19's, R21's, R24's, R25's and R26's those of their whole sign-off runs (hold the worst of all
modes, for R9, R18, R19 and R21 shift at the fast corner, for R24 func, mbist and shift at the fast corner, for R26 shift at the fast corner, for R10 and R13 shift at the slow corner; R10's DRC column counts the sign-off routing item's rule violations, and its timing rests on clock nets with partial parasitics) with the design area after the repair on the global route (R10, R13, R18 and R19: after the repair on the routed wires, R21 and R24 after the shift-mode repair on them; R13's DRC column counts the sign-off routing item's violations), and R6's, R14's to R17's and R20's are the worst setup and hold of all groups on
the global route's parasitics after the route repair (R14: both corners in one session). R5 to R7 give the design area after the shift-hold stage, R5
that of its final database, R14 to R17 and R20 that after the route repair. R23's figures are those of the routed
repair's own extraction before its repair. R26's area is the sign-off run's cell and macro area. Area is the placed design area (cells and SRAMs) from the detailed placement log.

2 Records
=========

Each record gives the tool's lines, the diagnosis, the fix and the figures before and after.

- p1_core_1840.rst: the planned core is too small for the synthesized chip.
- p2_repair_design.rst: P2 and P3, the rule unit's search path and setup repair.
- p4_result_pins.rst: the failing endpoints by unit once the result pins leave the pre-tree repair.
- p5_buffers.rst: fanout trees without the smallest buffer, and rebuffer chains on the merge loop.
- p6_fanout.rst: P6 and P7, the RTL's split control fans and repair without rebuffering.
- p8_engines.rst: P8 to P12, the engine pipelines restructured and the placement repair settings.
- r1_first_pass.rst: R1 and R1s, the first pass from placement to GDS and the sign-off checks on it, and the DRC and
  LVS decks on R1's GDS.
- p13_engines.rst: P13, the third round of engine timing changes, which meets the placed allowance.
- r3_cluster_row.rst: R3, the current RTL with the cluster rows in the fence and buffers beside the SRAMs, to global
  routing.
- r4_channels.rst: R4, the channels beside bank 1 without rows and the channel buffers at their mouths, through
  global and detailed routing.
- r2_fenced_tree.rst: R2, the frozen RTL with its chains on a fenced placement, its trees, the shift-mode hold stage
  and the global route that did not converge.
- r5_clean_rebuild.rst: R5, the current RTL from a clean checkout to the GDS, the whole sign-off run on it, the own
  checks on the final database and a trial repair on the routed wires.
- r6_scan_in_split.rst: R6 and R7, the scan-in pads split from the capture FIFO inputs in the shift-hold repair, and
  the accumulator clear in copies beside the columns.
- r8_routed_repair.rst: R8, R5's findings in the constraints and the grid, the repair on the routed wires with its
  reroute that did not converge, the timing sign-off run on its GDS and the own checks on its final database.
  Its section 6 is R8e, the cause of the failed reroute and the repair with its extraction in a session of its own.
- r9_release.rst: R9, release 1.0, one ``make signoff`` from a clean clone, its sign-off run, own checks and views.
- r10_routed_repair.rst: R10, the repair on the routed wires in the chain on R9's route, its sign-off run, the cause
  of its open clock nets, and the reroute diagnostics.
- r11_clock_redraw.rst: R11, the repair with every clock net drawn again in its reroute, stopped on a short to VSS
  that rerouting its net did not clear.
- r12_mirrored_cell.rst: R12, the cell under that short mirrored in its own place, which the router of the same
  session did not see, and the fix that moves such a cell with the detailed placer instead.
- r13_routed_repair.rst: R13, the repair on the routed wires with the cell under a supply short moved, its
  retry rule, the final database, the GDS, the whole sign-off run and the own checks.
- r14_scan_heads.rst: R14, a falling-edge head register ahead of each scan chain and the registers on trunk nets
  moved to leaf buffers, from R9's placement to the repair on the global route.
- r16_r17_bands_tree.rst: R13's band fill and its repair's far moves, two legalization trials, R15 stopped, R16's
  leaf buffers and test clock, and R17's wider engine bands and reset fans, to the repair on the global route.
- r18_bands_tree_routed.rst: R18, R17's build routed, repaired on the routed wires and signed off, the
  correlation of the repair's nominal parasitics with sign-off's scaled ones, and the own checks.
- r19_scaled_repair.rst: R19, R18's repair on the routed wires again with parasitics scaled as sign-off scales them,
  its sign-off run and own checks.
- r20_clear_copies.rst: R20, the accumulator clear registered in copies beside the columns on R18's flow, its bench,
  coverage and mutant runs, to the repair on the global route.
- r21_shift_repair_chain.rst: R21, a full run from the RTL with the clear copies, the shift-mode repair on the
  routed wires in the chain to the final database and the pin limits sized on the extracted wires, its sign-off
  run and own checks.
- r24_weak_stages.rst: R22 to R24, the far SRAM clock pins on leaves of their own, the TopMetal1 straps at 60.48
  um, weak stages buffered and sized cells legalized in place in the routed repairs, the probes on R21's
  databases, R22 stopped, R23 cut off, and R24.
- r25_peak_window.rst: R25, a full run from the RTL with the BIST restart mended, the SRAM clock buffers on tree
  nets with a free load, weak stages sized in the routed repair, the long_wires stage, the power window at the
  peak of the workload run, its sign-off run, the rerun of three checks with the mended configuration, and the own
  checks.
- r26_closure.rst: R26, R25's route through the closure stage (a delay chain on the failing setup paths, a clock
  gate moved off a slow tree net, hold delay cells), its sign-off run (SIGNOFF PASS) and own checks.
- p14_ring_space.rst: P14, the core rings' TopMetal2 sides 3 um apart against the kit's rule TM2.bR, which the kit's
  deck does not find, the final stage that moves the outer ring's sides out by 2 um, and the own check wide_space,
  on the placed database with R27's final stage and with the new one, and the new one on a detailed route.
- r27_ring_eco.rst: R27, the ring status ECO on R26's database (the BIST flags taken from no status update across a
  datapath reset, the test of a reset and start in one write), its sign-off run with the ECO's configuration
  (SIGNOFF PASS) and own checks.

The placed layout picture, img/placed.png, was written by flow/scripts/save_image.tcl from run P7, and the routed
picture, img/routed.png, by the same script from run R1 (``make route_image``), img/routed_r5.png from run R5 and
img/routed_r8.png from run R8 and img/routed_r9.png from run R9, all reduced to 600 pixels, and
img/routed_r13.png, img/routed_r18.png, img/routed_r19.png, img/routed_r21.png, img/routed_r24.png, img/routed_r25.png, img/routed_r26.png and img/routed_r27.png from runs R13, R18, R19, R21, R24, R25,
R26 and R27 at 1,200 pixels. img/p14_ring_before.png and img/p14_ring_after.png show the core rings' south side in
run P14, written by flow/scripts/save_region_image.py. Excerpts of the reports are in
excerpts/, each naming its generator.

runs/signoff.csv holds the main figures of run R27's sign-off run, written by ``signoff run --record``, which the
check 'record' compares later runs with.
