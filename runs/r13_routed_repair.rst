R13: the repair on the routed wires with the cell under a supply short moved, to sign-off
=========================================================================================

R13 ran the repair on the routed wires with the move of R12's record, section 2, and went on to the final database,
the GDS and the whole sign-off run. It ran as ``make signoff NUM_CORES=14`` in a clone of main whose build folder was
a copy of R9's. Every stage up to the detailed route had R9's content stamp, so the run started at the repair.

A first start from commit 43f7928 (09:32) was stopped at 11:12 in its third route, for the reason given in section
1; the run then started again from commit 2eb7cee, which changes only the retry rule of the reroute, at 11:12.
Its figures below are from the second start.

1 The first start
-----------------

The repair gave R11's and R12's figures step for step: 48 buffers and 4 cells resized for slew, capacitance and
fanout; 432 cells resized for setup (-3.344 ns to -0.937 ns on the repair's own extraction); 474 hold buffers; 522
new and 324 resized or moved cells; 3,546 nets routed again, 1,793 of them clock nets with a non-default rule. The
first route went from 24,402 violations to 1 in 24 passes, from 09:37 to 10:57, with R14 at 2 threads beside it.
The one violation was R11's short between ``_06971_`` and VSS on Metal1, at (1387.48, 628.24) to (1387.74, 628.40) um.

The retry moved the NAND3 under it: ``move: u_core/g_engine\[1\].u_engine/u_column_accumulators/_10729_
sg13g2_nand3_1 from 1387.20 627.48 to 1397.28 604.80``, 10.1 um right and six rows down. Its nets and the shorted
net lost their wires. The second route went from 43 violations to 1 and ended with the same short at the same box,
where the database no longer has the NAND3: only fill cells stand there after the move (section 4). So the router of
the session kept the cell's supply metal at its old place, as R12's router kept its old orientation, although it
routed the cell's pins at the new place (R12 record, section 3).

The retry rule would then have routed twice more to the same marker, and each of up to three antenna rounds four
times, about 25 min a route. The run was stopped. ``route_clean`` now leaves out a retry when a route ends with the
same markers as the route before it, in the same call or the call before, and no cell is left to move (commit
2eb7cee). The sign-off DRC judges the marker that is left.

2 The repair stage
------------------

===================================  =============================================================================
Step                                 R13, second start (R10 for comparison)
===================================  =============================================================================
Extraction, own session              11:12 to 11:13; core_clk -3.344 ns (TNS -775.9 ns), hold -0.158 ns (as R10)
Slew, capacitance, fanout            48 buffers on 57 nets, 4 cells resized (as R10)
Setup, sizing only                   432 cells resized, -0.937 ns (as R10)
Hold                                 474 buffers (as R10)
Reroute                              522 new and 324 resized or moved cells; 3,546 nets, 1,793 of them clock nets
                                     drawn whole. First route 24,402 violations to 1 in 24 passes, 11:14 to 12:49
                                     (1 h 35 min at 14 threads, alone on the machine from 11:12)
Retry                                the NAND3 moved as in the first start; second route to the same one marker,
                                     12:49 to 13:00; no third route under the new rule
Antenna rounds                       19 nets, then 2, then none: two rounds, each one route, 13:00 to 13:13 and
                                     13:13 to 13:26, each ending with the same one marker
After, own extraction                core_clk -1.436 ns (TNS -54.4 ns), hold +0.050 ns, both corners in one
                                     session (R10: -0.816 ns on clock nets left open); design area 3,287,838 um2
Stage wall time                      2 h 14 min (11:12 to 13:26)
===================================  =============================================================================

The router's count of violations left at the end of the stage is 1, the marker of section 4.

3 Sign-off
----------

``make signoff`` went on to the final database (13:28), the GDS with seal ring and fill (13:31 to about 13:40) and
``signoff run signoff/fbc_chip.toml -j 14 --record --out build/signoff/full``. Compared with R9 and R10:

================================  ==============================  ==============================  ==============================
Item                              R9                              R10                             R13
================================  ==============================  ==============================  ==============================
Setup, func, slow                 -3.395 ns, 2,263 endpoints      -1.365 ns, 920 endpoints        -2.061 ns, 1,109 endpoints,
                                                                                                  TNS -305.8 ns (engine 1's
                                                                                                  column_line[103] to
                                                                                                  group_count[33])
Recovery, func, slow              -0.610 ns, 770 endpoints        -0.263 ns, 159 endpoints        -0.202 ns, 138 endpoints
Hold, func                        -0.148 ns fast, 152 endpoints   -0.073 ns, 1 endpoint           pass
Hold, shift                       -0.227 ns fast, 880 endpoints   -1.242 ns slow, -0.570 ns fast  -2.195 ns slow, -1.502 ns typ,
                                                                                                  -1.102 ns fast (746
                                                                                                  endpoints), on the scan-in
                                                                                                  scan data pins
Scan-in bound, func, slow         -3.395 ns (the worst path)      -                               -0.132 ns (cap_data[7] to
                                                                                                  chain 7's first scan data
                                                                                                  pin)
cap_clk setup, func, slow         -1.516 ns (own report)          -                               -0.025 ns, 2 endpoints
                                                                                                  (input_data[29], [28])
Removal, shift, fast              -0.130 ns                       -                               -0.130 ns, 1 endpoint
Slew, slow                        105 pins, worst 3.512 ns        37 pins, worst 3.387 ns         22 pins, worst 3.466 ns
                                                                                                  (column_line[85]/D)
Capacitance, slow                 15 pins, worst 423 fF           7 pins, worst 382 fF            7 pins, worst 382.1 fF
                                                                                                  (column_line[36]/Q)
Clock slew, typical               6 pins, 515 ps                  2 pins, 570 ps                  9 pins, 528.6 ps (engine 0's
                                                                                                  sram_read[2])
Antenna                           1 net (308 of 200)              none over the ratio             none over the ratio
Parasitics                        pass                            fail: 690 nets                  pass
Routing                           pass                            fail: 690 open nets             pass (6 of 6)
DRC                               clean                           M2.b 10, M3.b 1                 clean (3 of 3)
LVS                               25 of 25                        24 of 25                        25 of 25 items
================================  ==============================  ==============================  ==============================

The functional hold misses are gone and setup is 1.3 ns better than R9's, on whole clock nets this time: R10's
-1.365 ns rested on 690 open clock nets, and the repair's own estimate after the reroute, with every clock net drawn
again, reads -1.436 ns. The worst setup paths now run from the column lines into the group counts and from the
accumulator clear into the columns (findings 3 and 22). Shift hold is worse than R9's: the functional repair's setup
sizing sped up the scan-in paths into the chains' first registers, whose hold delay the shift mode needs (finding 24;
R14's head registers remove that need). The clock slew pins are the registers that the tree hung on trunk nets
(finding 28; R14 moves them to leaf buffers).

The sign-off run ended SIGNOFF FAIL: 24 items passed; antenna failed only because its pending row had nothing left
under it (the row is removed since); slack, clocks and electrical are open. It took from about 13:40 to 14:30.

The own checks of ``make signoff`` then ran on R13's final database:

- scan shift through all 8 chains passes, and chain 3 with one register bypassed fails alone;
- BIST of all 12 SRAMs through the ring on the final netlist passes, and a stuck bit fails its SRAM alone;
- the four-state run passes;
- IR at 1.25 times the workload's current passes: VDD 1.558%, VSS 1.317% (1.247% and 1.053% at the workload);
- electromigration fails on Metal1 rails: 20 segments over the bar, worst 1.228 times (0.2161 mA in 0.44 um at
  2,368.5, 1,969.4 um; R9: 12 segments at 1.207); every other layer passes;
- the trunk-width check fails on 165 of 1,793 trunk nets (R9: 183);
- the failing cases of the electromigration, grid and trunk-width checks fail as they should.

After the run, ``make pinout_check FINAL_ODB=build/flow/results/final.odb`` passed (64 pads against the pin plan)
and ``make route_image`` wrote runs/img/routed_r13.png. The floorplan and pin-side check reads the placed database,
which R13 shares with R9; it was not run again. The whole ``make signoff`` of the second start took 3 h 30 min of
wall time (11:12 to 14:43). Excerpts: runs/excerpts/r13_signoff.txt and r13_own_checks.txt.

4 The marker that the router kept
---------------------------------

In the final database the box of the marker, (1387.48, 628.24) to (1387.74, 628.40) um, lies in a fill cell
(``FILLER_72_2150``, sg13g2_fill_4 at 1387.20, 627.48 um), where the NAND3 stood before the move; the fill cell has
no Metal1 there beyond the rails. The shorted net ``_06971_`` joins ``_11068_/Y`` and ``_11069_/B``. The sign-off
routing item (the router's own checker on a fresh read of the database) and the DRC of the GDS both pass. So the
short was in the view of the router of the session alone: that router keeps a moved cell's supply metal at its old
place, as R12's router kept a mirrored cell's old orientation. The cell's pins it did follow to the new place.
