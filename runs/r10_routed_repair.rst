R10: the repair on the routed wires in the chain to the final database, on R9's route
=====================================================================================

R10 put the repair on the routed wires (``make eco``, stage 5_3_eco) between R9's detailed route and the final
database, and ran it with one ``make signoff NUM_CORES=12`` in a clone of commit e51d1c7 whose build folder was a copy
of R9's. The content stamps of every stage up to the detailed route matched, so the run started at the repair: repair,
final database, GDS, own routed reports and the whole sign-off run. It started at 23:19; the sign-off run ended at
02:57 with SIGNOFF FAIL: routing, antenna (only its pending row), DRC, LVS and parasitics failed, and slack, clocks and
electrical are open. The repair's reroute ended with no router violation, but the clock nets with
a non-default rule came out open or broken (section 3). The chain was therefore taken back: the final database is
read from the detailed route again, as in R9, and ``make eco`` stays a stage of its own.

1 The repair stage
------------------

===================================  =============================================================================
Step                                 R10 (R8e, on R8's route, for comparison)
===================================  =============================================================================
Extraction, own session              5_2_route to SPEF in 1 min; core_clk -3.344 ns (TNS -775.9 ns), hold -0.158 ns
                                     on the first route's wires (R8e: -3.302 ns, -0.132 ns)
Slew, capacitance, fanout            35 slew, 11 capacitance and 15 fanout pins: 48 buffers on 57 nets, 4 cells
                                     resized (R8e: 41 buffers, 5 resized)
Setup, sizing only                   432 cells resized: -0.937 ns on 33 endpoints, TNS -13.5 ns (R8e: 404 resized,
                                     -0.862 ns, TNS -11.1 ns); worst engine 1's group_count[33]
Hold                                 255 endpoints: 474 buffers, +0.080 ns (R8e: 142 buffers)
Legalization of the changed cells    846 cells; 137 moved over 20 um, the farthest 392.4 um (R8e: 507 um)
Reroute                              522 new and 324 resized or moved cells, 1,753 nets (1,231 with wires):
                                     20,232 violations after the first pass, 978 after the fourth, 0 after the
                                     19th, in 1 h 15 min at 12 threads (R8e: 5 left after 33 passes)
Antenna rounds                       22 nets, then 4, then 1, then 0; each round rerouted to 0 violations in 14 to
                                     17 min; no net over the ratio after the third
After, own extraction                core_clk -0.816 ns (TNS -42.7 ns, 239 endpoints), hold -0.086 ns, both corners
                                     in one session; design area 3,287,882 um2, 67% utilization
Stage wall time                      2 h 28 min (23:19 to 01:47)
===================================  =============================================================================

The DRC retries of eco_procs.tcl (the nets named at each violation left lose their wires and are routed again) were
not needed: each route ended clean within the 24 passes.

2 Sign-off
----------

``signoff run signoff/fbc_chip.toml -j 12 --record --out build/signoff/full`` ran on the final database after the
repair. Compared with R9:

================================  ==============================  ==============================
Item                              R9                              R10
================================  ==============================  ==============================
Setup, func, slow                 -3.395 ns, 2,263 endpoints      -1.365 ns, 920 endpoints (engine
                                                                  1's accumulator clear to
                                                                  column_line[91])
Recovery, func, slow              -0.610 ns, 770 endpoints        -0.263 ns, 159 endpoints
Hold, func, fast                  -0.148 ns, 152 endpoints        -0.073 ns, 1 endpoint
Hold, shift                       -0.227 ns fast, 880 endpoints   -1.242 ns slow, -0.570 ns fast
                                                                  (47 endpoints), on the scan-in
                                                                  scan data pins
Slew, slow                        105 pins, worst 3.512 ns        37 pins, worst 3.387 ns
Capacitance, slow                 15 pins, worst 423 fF           7 pins, worst 382 fF
Clock slew, typical               6 pins, 515 ps                  2 pins, 570 ps
Antenna                           1 net (308 of 200)              none over the ratio; only the
                                                                  pending row fails the item
Parasitics                        pass                            fail: 690 nets with no or
                                                                  partial parasitics
Routing                           pass                            fail: 690 open nets, 1,294 rule
                                                                  violations, all on clock nets
DRC                               clean                           M2.b 10, M3.b 1 (clock nets)
LVS                               25 of 25                        24 of 25: 690 opens, the same
                                                                  clock nets
================================  ==============================  ==============================

The own checks of ``make signoff`` ran on R10's final database after the sign-off run: scan shift through all 8
chains passes, BIST of all 12 SRAMs passes, the four-state run passes, IR passes, electromigration fails on 8 Metal1
segments at 1.196 times the bar (R9: 12 at 1.207), and the trunk-width check fails on 139 of 1,793 trunk nets (R9:
183). The failing cases of scan shift, BIST, four-state, electromigration, IR and trunk width fail as they should;
with the electromigration, grid and trunk checks failing, make left the rest of final_checks unmade, so the
floorplan, pin-side and pinout checks were not run on R10. The whole command took 3 h 52 min of wall time.

The timing figures of R10 rest on clock nets whose parasitics are partial, so they show what the repair gains but
are not sign-off figures. The repair's setup sizing sped up the scan-in paths from ``cap_data[7:0]`` to the chains'
first scan data pins, which removed the hold delay that the shift mode needs there (finding 5 of the design review:
the two modes want opposite things on one path).

3 Cause of the failure
----------------------

Every routing, parasitics, DRC and LVS marker of R10 lies on a clock net, and the 1,793 nets with a non-default rule
(double width and spacing) are the clock nets. The repair touched no clock buffer, so the router changed these nets
while it rerouted the others. Their pieces now break the minimum area (298 on Metal2, 763 on Metal3, 176 on Metal4)
and 690 of them are open, among them ``clk_core`` and every level of the core trees. The router's own count of 0 did
not show it, since that count covers spacing and shorts, not connectivity.

A diagnostic session read R9's routed database, clean at the end of its first route, and ran the router again with no
change (section 4). Its first pass found 6,756 spacing violations, and every one of them names a net with a
non-default rule: once the database is read back, the router judges the clock nets' routed wires against their rule
and finds them in breach, so a repair's reroute rips up and redraws clock nets that it was not asked to touch, and in
R10 left them open. R8's E1 session (R8 record, section 6) showed the same effect.

The diagnostics of section 4 narrow the cause down and give the fix for the next run. Either fix is to be judged by
the sign-off routing and LVS items on a repaired database, not by the router's count alone.

4 Diagnostic: reroute with no change
------------------------------------

=========================================================  ================================================
Session on R9's 5_2_route                                  Router's first pass
=========================================================  ================================================
E1: read and routed again with no change (6 threads)       6,756 violations: Metal spacing 2,149 on Metal1,
                                                           3,976 on Metal2, 483 on Metal3, 104 on Metal4,
                                                           39 on Metal5. All 6,756 name a net with a
                                                           non-default rule (1,429 of the 1,877 nets named)
E1b: as E1, with the non-default rule taken off every net  1,229 violations: Metal spacing 1,208 on Metal2,
(8 threads)                                                9 on Metal3, 7 on Metal4, and 5 NS Metal on
                                                           Metal2. All 1,229 name one of the former
                                                           rule's nets (434 nets), most of them alone: a
                                                           clock net's notch or spacing to itself
=========================================================  ================================================

Taking the rule off removes five in six of the markers, those of the rule's double spacing to other nets. The rest
are the clock nets' own notches on Metal2, where the wide trunk meets the narrow pieces that the first route draws at
each pin (the pieces that the trunk-width check reads, finding 30). So a routed database with these clock nets
cannot be routed again without the router redrawing some of them, whatever the rule. The candidate fixes for the next
run are therefore: (a) in the repair, take the wires of all 1,793 clock nets out with the changed nets, so that the
router draws them from their guides with their rule, as the first route did, in the same pass (R9's first route
passed the sign-off routing and LVS items); or (b) have the first route draw the trunks without narrow pin pieces, which
would also answer finding 30. Neither has been run yet.

5 Shift-mode repair on the routed wires, stopped
------------------------------------------------

``eco_shift.tcl`` was started on R10's repaired database at 4 threads beside the sign-off run. On those wires the shift
mode, both corners in one session, missed hold on 137 endpoints, worst -1.225 ns on the capture FIFO's input_data[30]
scan data pin (chain 2's head, from ``cap_data[2]``): the functional repair's sizing had taken the delay out. Hold
repair inserted 147 buffers (+0.081 ns) and legalization moved one cell by 226.5 um. The reroute of 310 nets had 7,568
violations after its first pass when the stage was stopped, since it was built on the database whose clock nets are
broken.
