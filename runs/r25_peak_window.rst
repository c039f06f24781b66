R25: BIST restart, power at the peak window, fanout-counted SRAM clock buffers, long rerouted wires
===================================================================================================

R25 is the layout of the RTL with the BIST restart mend in the ring (a BIST start while BIST is requested keeps the
engines armed), signed off with the power window at the peak of the workload run and equivalence held to the
functional mode so that it compares res_data. Its flow adds to R24's a fanout count on the parent net of each new
SRAM clock buffer, weak stages that have a larger size sized up in the repair on the routed wires, and a new stage
after the shift-mode repair for weak drivers on nets that the reroutes lengthened.

1 Changes
---------

The following table gives the commits that R25 ran, in order.

=========  ==============================================================================================
Commit     Change
=========  ==============================================================================================
304d999    Ring: a BIST start while BIST is requested keeps bist_armed, so the end of the BIST that runs
           is still taken and the request falls (the start used to clear it, and a status copy that
           already showed the end was then not taken).
7f0244f    Clock tree: a new SRAM leaf buffer takes its leaf's parent net while that net has fewer than 8
           loads, else the first tree net above it that has (R24: 9 loads on clknet_5_18_0_clk_core).
18282be    Routed repair: drivers on paths within 0.3 ns of failing whose family has a larger size go one
           size up where their slew is over 0.35 ns, two over 0.7 ns, in up to three rounds.
19c4252    Documents only.
300e08b    Testbench: further BIST starts during a running BIST, and the peak window's FIGURE lines.
7776ddb    Sign-off: [power] window from peak_from_ns to peak_to_ns, test_mode held at 0 in equivalence.
8667b45    New stage long_wires between the shift-mode repair and trunk_widen (section 3).
ff1d58d    long_wires keeps the route when it changes nothing.
=========  ==============================================================================================

2 Run
-----

R25 is ``make signoff NUM_CORES=14`` on a clean clone of commit 7f0244f with an empty build folder, started at
22:14:28. It was stopped in the detailed placement at 22:21:09, brought to commit 18282be and started again; every
stage before the detailed placement kept its content stamp. At 23:03:49, during the detailed route, the clone was
brought to commit 7776ddb, which changes only documents, the testbench and the sign-off configuration, none of them
an input of a flow stage. At 02:53:37, after the shift-mode repair, the command was stopped, the clone brought to
commit 8667b45 and the command started again. It was stopped once more at 02:59:28 in the new stage's reroute
(section 3), brought to commit ff1d58d and started again. Both restarts reused every stage up to the shift-mode
repair; the last command ran the new stage, the trunk stage, the final database, the GDS, the sign-off run and the
own checks.

The following table gives the stage times.

=============================================  ==========================
Stage                                          Time
=============================================  ==========================
Synthesis to the repair on the global route    25 min, the restart aside
Detailed route, two antenna rounds (76, 5)     95 min
Repair on the routed wires (``eco``)           80 min, antenna rounds 33, 2
Shift-mode repair on the routed wires          72 min, antenna round 9
Long wires (``long_wires``)                    4 min, after 6 min of a first version
Trunk stage, final database and GDS            12 min (16 trunk nets left narrow)
Sign-off run                                   86 min (LVS the last item)
=============================================  ==========================

The SRAM clock pins over 150 um from their leaf were 8 (worst 487 um). Each new buffer went on a net with 5 to 7
loads before it, and no clock net of the tree drives more than 8 loads after the tree stage.

3 Repairs on the routed wires
-----------------------------

The following table gives the repair's figures on the extracted wires of the slow corner.

=============================================  ==========================
Step                                           R25
=============================================  ==========================
Setup before                                   -1.776 ns (TNS -95.4 ns)
Hold before                                    -0.202 ns
Setup after sizing (resizer)                   -0.727 ns, 179 cells up
Weak stages buffered (no larger size)          74
Weak stages sized (larger size)                52 in two rounds (51, 1)
Electrical drivers sized                       22 (60 pins)
Hold buffers                                   274
Cells moved over 20 um in legalization         15 (up to 53.8 um)
Nets routed again                              4,255 (422 new cells, 799 resized or moved)
Setup after the reroute                        -6.245 ns (TNS -28.07 ns)
Hold after the reroute                         -0.120 ns
=============================================  ==========================

The worst path after the reroute ran through net _04784_ of engine 0's row unit, from an sg13g2_a221oi_1 to a
channel buffer 500 um away. Its extracted capacitance was 0.104 pF on the first route and 0.483 pF after the
reroute, at 9.4 ns of slew. The second, at -2.633 ns, was an sg13g2_o21ai_1 of engine 1's bitmap buffer into a
channel buffer, at 5.6 ns. The repair had read both on the first route, where neither was under its margin. Why the
reroute lengthened the net was not found.

The shift-mode repair went from -0.412 ns of shift hold (TNS -43.8 ns) to -0.044 ns on its extracted wires, with 340
hold buffers and 14 drivers sized, and routed 2,519 nets again.

The new stage long_wires reads the functional mode on the extracted wires of the shift-mode repair's route. Its probe
on the first repair's database found 36 failing endpoints and the two drivers above over 1.0 ns of slew, and buffered
both with sg13g2_buf_8. In R25 the shift-mode repair's reroute had already shortened both nets: on its wires setup
was -0.403 ns (TNS -5.66 ns, 19 endpoints) and no driver on a failing path was over 1.0 ns, so the stage changed
nothing. Its first version then routed all 1,724 clock nets with a non-default rule again, and was stopped after
6 min; commit ff1d58d keeps the route when nothing changed, and the stage ran again in 4 min.

4 Sign-off
----------

The sign-off run (``signoff run signoff/fbc_chip.toml -j 14 --record``, build/signoff/full) gave SIGNOFF FAIL (not
signed off): 24 items passed, crossings, clocks and electrical failed and slack was open. Two items of the configuration
were stale for this RTL, and clocks failed on a new miss that had no row:

- crossings failed on status_bus to bist_armed (unlisted, func and mbist). Until the BIST restart mend bist_armed
  equalled bist_result[15] and synthesis merged the two; now it is a register of its own, loaded from the status bus
  on the synchronized request. Commit ebfd15d adds it to the qualified entry of status_bus.
- electrical passed every item (28 of 28), so the pending row fbc_chip:electrical failed as a row under which
  nothing fails. The row was removed, and the slack rows now name the failing items.

Rerun on R25's database with the mended configuration (build/signoff/recheck and recheck_clocks in a second clone,
``--only crossings,slack,electrical`` and ``--only clocks``), crossings passes 12 of 12, electrical 28 of 28, and
slack and clocks are open under their rows. No whole sign-off run was made with the mended configuration.

The following table gives the items that fail.

=============================================  ==========================================================
Item                                           R25
=============================================  ==========================================================
setup/func, setup/mbist, slow corner           -0.403 ns, 19 of 40,069 endpoints, TNS -5.661 ns, engine 0's
                                               labeler from pending_column[3] to look_label[0]
hold/shift, fast corner                        -0.050 ns, 4 of 58,803 endpoints, engine 0's bitmap
                                               write_address[0] to column 49's count_left[1] scan input
hold/func, hold/mbist, fast corner             -0.002 ns, 1 endpoint, column 48's clear copy to
                                               column_line[55]
clocks port_skew/shift/slow/core_clk           1.278 ns against 1.2 ns, 240 of 18,739 registers, latest
                                               engine 0's column_line[72] at 4.18 ns (mean 2.902 ns)
=============================================  ==========================================================

Every other item passes, among them DRC, LVS (25 of 25), routing, antenna, equivalence (compared with scan_en and
test_mode at 0), gate-level simulation (22 of 22, with the longer mbist run), power, IR, mutants and coverage. The
equivalence items read "12 of 12 outputs proved equal to the synthesised netlist" (equiv) and "12 of 12 outputs proved
equal to the RTL" (rtl), with the note "compared only with scan_en = 0, test_mode = 0": the twelve are cap_ready,
ring_out, res_clk, res_valid and res_data[7:0]. The power step counted activity from 38,171 to 120,091 ns of the
workload run's 141,367 ns. The mutant run leaves a new survivor, 103, a constant bit in fbc_pass_control's accumulator
clear, which no test answers yet.

The port skew failure is new, and its cause was not found. The first suspect is the SRAM clock buffers, three on
clknet_5_15_0_clk_core and two on clknet_5_4_0_clk_core, whose input pins and wires to the far SRAMs load nets above
many leaves. The hold failures were left by the shift-mode repair, which reported -0.044 ns on its own wires and has no
repair after it.


5 Own checks
------------

The own checks ran on R25's databases from a second clone at commit ebfd15d (the checks' scripts are those of
ff1d58d) with the database and the sign-off run's IR files named on the command line, while the sign-off run's LVS
was still going; each failing case failed as it should.

=============================================  ==========================================================
Check                                          R25
=============================================  ==========================================================
Scan shift (``make scan_shift``)               8 chains, 0 and 1 through every register, pass
Memory BIST on the final netlist               12 of 12 SRAMs pass
Four-state run (``make xprop``)                no control output unknown after reset
IR at 1.25 times the peak window               VDD 1.274%, VSS 1.106% (at the peak 1.019%, 0.885%), pass
Electromigration at 1.25 times                 1 VDD Metal1 rail segment at 1.062 (0.187 mA in 0.44 um at
                                               1,782.9, 994.1); VSS Metal1 worst 0.924; fail
Trunk width                                    16 of 1,724 trunk nets, fail
Pinout                                         64 pads against the pin plan, 0 failed
Floorplan (placed database)                    0 failed, utilization of the scan netlist 57.0%
=============================================  ==========================================================

The peak window raised the IR drop at 1.25 times from R24's 1.208% to 1.274% on VDD, about 5%, and moved the
worst Metal1 rail segment to engine 1's side of the core (IR's worst VDD pin is in the same row, at x 1,820.9).
R24's worst spot at (2,325.1, 1,924.0) no longer leads.

6 Open
------

- Setup -0.403 ns and hold -0.050 ns. The hold misses need a scripted repair on the final routed database.
- Port skew in shift, cause not found (section 4).
- Electromigration on one Metal1 rail segment, and 16 narrow trunk pieces.
- The reroute that lengthened _04784_ in the first repair was not explained.
- Mutant 103.
