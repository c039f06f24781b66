R27: ring status ECO on R26's database
======================================

R27 lays out a change of the register ring as an ECO on R26's routed database. A datapath reset and a BIST start
in one write (CONTROL = 0x0303), made while a BIST runs, could leave the BIST never run: STATUS stayed at 0x0000 and
E0_BIST and E1_BIST at 0x0000 until a further datapath reset. The frozen RTL, bench and scripts are unchanged, so
that make still builds R26's database; the change goes as patches on a copy, and the ECO is a script on the closure
stage's database.

1 Cause and change
------------------

The ring arms an engine's BIST flag when a status update shows the engine's BIST running, and takes the end of the
BIST, which clears bist_request, from the first update after that with the running bit at 0. A start while BIST is
requested kept the flag armed, also when the start came with a datapath reset. The reset stops the core's BIST, so
the next update showed the running bit at 0 and ended the request. The new BIST launches only once capture has closed
again and the datapath is idle, which with the word counter within a block is many microseconds later, by which
time the request had gone: capture never closed and BIST never ran. With the chip idle, capture closed at once and
the core often launched before the request dropped, so that case failed only with a slower capture clock. The status
transfer also runs through a datapath reset, so an update that arrives just after the command can carry a snapshot
taken before the core's reset, with the running bit at 1, which arms the flag again for the same end.

The patch (eco/ring_status.patch) adds a two-bit count, status_skip, set to 2 by a datapath reset command and
counted down by each status update. The BIST flags, the armed flags and the end of the request are taken only from
updates with the count at 0. The second snapshot after a command is taken after the ring has acknowledged the first,
at least three ring cycles after the command, when the core's reset has been carried out. A start that comes with
a reset no longer keeps the armed flag; a start alone still does, as the restart sweep of the mbist run needs.

2 Test
------

The bench test mbist_reset_start (eco/bench_reset_start.patch) writes 0x0303 across a running BIST in six trials
per capture clock: three with the chip idle at a block boundary (4.8, 11.6 and 18.0 us after the first start) and
three with the word counter left within a block by a full-rate sender 2, 4 and 5 cycles late (0.16, 7.6 and 14.8 us
after STATUS first showed BIST running). Each trial checks STATUS[3] and STATUS = 0x000A, a whole BIST after the
write, E0_BIST and E1_BIST at 0x3F00 and no block outstanding. The run does all six at a capture clock of 10 ns and
then again at 20 ns, since the sign-off command allows twelve bench runs and the bench has eleven more.

On the patched bench with the frozen ring (``make eco_bench_frozen_bad``) the run fails: at 10 ns the three mid-block
trials read STATUS 0x0000 for 100 us with a header reported from the block after the close, and at 20 ns all six
trials fail (STATUS 0x0000, and 0x0002 in one idle trial). With the patch it passes in 939 us of simulated time.
``make eco_bench`` passes lock (2 of 2), design (14 of 14) and bench (17 of 17) on the patched copy.

3 ECO
-----

``make eco_layout`` copies rtl/ and tb/ to build/eco/source, applies the patches and synthesizes the copy on its own
(3 min). eco/ring_cones.py takes from that netlist the combinational fan-in of the D pin of each changed or new ring
register, down to register outputs and the outputs of the ring's stations and synchronizers, which the routed
database names by cell: 31 registers (bist_armed, bist_request, the 26 non-constant bits of bist_result and the two
status_skip bits), 138 cone cells and 62 boundary signals. Two syntheses of the patched copy, in two folders, gave
the same netlist. The copy's netlist differs from the frozen RTL's in the cells of 18 modules that the patch does not
touch; the sign-off equivalence check proves the final netlist against it.

eco/ring_eco.tcl then works on the closure stage's database and its extracted wires:

- builds the cone cells (sg13g2_buf_1 taken as sg13g2_buf_2, which the routed stages use) and the two status_skip
  registers as sg13g2_sdfrbpq_1, each on the nearest ring_clk leaf, reset net and scan enable net with fewer than
  eight loads (clknet_leaf_13, u_core/u_ring/net6555 and u_core/net16582),
- moves the D pins of the 29 existing registers to their new cones and sweeps the old cones: 127 cells,
- splits the nets over Liberty's fanout of 8 with 9 sg13g2_buf_2,
- puts status_skip[0] into chain 4 ahead of bist_armed[0] and status_skip[1] into chain 3 ahead of bist_armed[1],
  both chains then at 2,343 flops like chains 0 to 2,
- places each new cell at the mean of the placed cells on its nets and legalizes with every other cell locked
  (the new cells moved at most 26.5 um from there),
- puts a delay cell ahead of each endpoint under 0.08 ns of hold at the fast corner, read on the wires before the
  patch, in the functional mode and in the shift mode in a session of its own: 31, none on the patch's nets (8
  column-line and SRAM inputs of engine 1, 0.063 to 0.080 ns, and 23 scan inputs, 0.050 to 0.080 ns),
- reroutes the changed nets and every clock net with a non-default rule, as the closure stage does.

The trunk stage, the final database, the GDS and the routed reports then ran in build/eco/flow as in the flow.

The following table gives the stage's figures on its extracted wires.

=============================================  ==========================
Step                                           R27
=============================================  ==========================
Setup before, func, slow corner                +0.027 ns
Hold before, func, fast corner                 +0.067 ns
Cells made, swept                              180 (140 of the patch, 9 fanout buffers, 31 delay cells), 127
Nets routed again                              2,000 (1,724 with a non-default rule)
Route violations, antenna rounds               0 after the first route, none
Setup after                                    +0.026 ns (TNS 0)
Hold after, functional                         +0.080 ns
Trunk nets left narrow by the trunk stage      14 of 1,724
=============================================  ==========================

4 Run
-----

R27 is ``make eco_gds NUM_CORES=14`` from 10:29:45 and ``make eco_signoff NUM_CORES=14`` from 11:17:23, in R25's
clone and build folder at commits 9c60989 and 87a316b. The frozen stages kept their content stamps, so the
closure stage's database is R26's. The following table gives the stage times.

=============================================  ==========================
Stage                                          Time
=============================================  ==========================
Copy, patches and synthesis of the copy        3 min
ECO (``ring_eco.tcl``)                         28 min, 20 of them routing
Trunk stage and final database                 2 min
GDS with seal ring and fill                    9 min
Routed reports                                 5 min
Sign-off run                                   78 min (LVS the last item)
Own checks                                     23 min, from a second clone during the run
=============================================  ==========================

5 Sign-off
----------

The sign-off run (``signoff run signoff/fbc_chip_eco.toml -j 14 --record``, build/signoff/eco) gave SIGNOFF PASS:
29 checks passed, and lock, rebuilt, levels, faults and record were not applicable. The run's clone lay outside the
folder that holds the locked limits, so lock compared nothing there; ``make eco_bench`` in the main working tree
passed lock with 2 of 2 items on the same configuration. The summary lines are in runs/excerpts/r27_signoff.txt.

Frozen passed 7 of 7 items against R26's final database: ports, pins, pin order and outline unchanged, no cell
moved or resized, the 127 removed cells and the two registers added to ring_clk's tree all listed in the
configuration, and the goals hold the ECO to 180 added and 127 removed cells. Equivalence (6 of 6 items) proves the
final netlist against the patched copy's synthesis, and rtl (7 of 7) against the patched RTL, with scan_en and
test_mode at 0. The bench (17 of 17), coverage (99.8% of lines, 99.4% of branches), mutants (29 of 30, 18 of 20 in
control; 24, 90 and 103 survive, as in R26, in files that the patch does not touch) and gate-level simulation (24 of
24, the new run on both netlists) pass.

The following table gives the main figures against R26's.

=============================================  ==========================  ==========================
Item                                           R26                         R27
=============================================  ==========================  ==========================
setup, func and mbist, slow corner             +0.027 ns                   +0.026 ns
hold, shift, fast corner                       +0.048 ns                   +0.068 ns
hold, func and mbist, fast corner              +0.066 ns                   +0.072 ns
port skew, shift, slow corner, core_clk        1.003 ns of 1.2             1.003 ns of 1.2
power, peak window                             156.7 mW                    156.7 mW
IR, VDD and VSS                                1.019%, 0.885%              1.019%, 0.885%
cell area                                      2,379,570 um2               2,380,390 um2
=============================================  ==========================  ==========================

DRC, LVS (25 of 25), routing, antenna, electrical (28 of 28), crossings, clocks and the constraint checks pass.

6 Own checks
------------

The own checks ran on R27's final database from a second clone at commit 87a316b, with the database, the patched
RTL and the sign-off run's IR files named on the command line, while the sign-off run went on. Each failing case
failed as it should (runs/excerpts/r27_own_checks.txt).

=============================================  ==========================================================
Check                                          R27
=============================================  ==========================================================
Scan shift (``make scan_shift``)               8 chains, 0 and 1 through every register, pass; chains of
                                               2,342 to 2,343 flops
Memory BIST on the final netlist               12 of 12 SRAMs pass
Four-state run on the patched RTL              no control output unknown after reset
IR at 1.25 times the peak window               VDD 1.274%, VSS 1.106% (at the peak 1.019%, 0.885%), pass
Electromigration at 1.25 times                 1 VDD Metal1 rail segment at 1.062 (0.187 mA in 0.44 um at
                                               1,782.9, 994.1), as R26; fail
Trunk width                                    14 of 1,724 trunk nets, as R26; fail
Pinout                                         64 pads against the pin plan, 0 failed
Floorplan (placed database)                    0 failed, utilization of the scan netlist 57.0%
=============================================  ==========================================================

The own checks of ``make eco_signoff`` itself ran after the sign-off run in R25's clone and gave the same results;
the command ended at 13:02:06 and exited with an error on the electromigration and trunk-width checks, as it must
while they fail.

The floorplan check stops on the final database at its signal-wire item, whose odb call exists only for unrouted
nets, so it ran on the placed database, which the ECO leaves as it is.

7 Hand-off views
----------------

Up to commit d2f082a, ``make views``, ``make grid_reports`` and ``make pinout`` read the frozen flow's results and
sign-off run (build/flow/results, build/signoff/full). The views they handed off were then R26's, whose ring still
holds the fault that R27 mends; ``make -n views`` at commit 48d3ecb printed ``cp build/flow/results/final.gds
build/views/fbc_chip.gds``. The Makefile now names the delivered flow folder and sign-off run once
(``DELIVERED_FLOW``, ``DELIVERED_SIGNOFF``). ``make signoff`` judges that folder, and passes it to ``signoff run``
with ``-D flow``, and the hand-off targets read it.

In R25's clone, at commit d2f082a, ``make grid_reports`` read build/signoff/eco and gave the figures of section 6.
``make pinout`` wrote doc/pinout.rst again from the ECO's final database; only the run name in the file changed, and
``make pinout_check`` passed. The first ``make views`` there failed its netlist and SPEF counts by 9 nets. They are
9 nets of engine 0's labeler with no pin, port or wire, which R26's closure stage left when it took buffers out and
which the frozen final database holds too. Commit 98bc03c counts such nets apart in the view checks.

``make eco_signoff NUM_CORES=14`` then ran again on R27's databases at commit 98bc03c, from 14:33 to 15:44. Its
sign-off run gave SIGNOFF PASS with 29 checks passed and wrote runs/signoff.csv unchanged. Its own checks gave the
results of section 6, electromigration and trunk width failing, and every failing case failed as it should.

``make views`` at commit 593f2a0, with no view in place, took 4 min 48 s on three threads and passed every check.
``make views_bad`` saw each of its four faults fail (runs/excerpts/r27_views.txt). The following table shows that
the views are those of the chip that the sign-off run judged.

=============================================  ==========================================================
Item                                           R27
=============================================  ==========================================================
GDS view, sha256                               b896cb18...4615c94, as build/eco/flow/results/final.gds;
                                               the frozen final GDS is 63fb86d5...a64
Slow SPEF view, sha256                         6ab33922...3f5dc4f5, as the ECO's final_slow.spef; the
                                               frozen flow's is 9f02083b...6d04b
Netlist views (``fbc_chip.v``,                 both hold ``u_core/u_ring/status_skip[0]`` and ``[1]``
``fbc_chip_pg.v``)                             (sg13g2_sdfrbpq_1), the ECO's two ring registers
Netlist view counts                            263,885 cells and 128,313 nets as the database, and 9
                                               nets without pin or wire apart
=============================================  ==========================================================

8 Open
------

- Electromigration on one VDD Metal1 rail segment at 1.062 times the bar and 14 narrow trunk pieces, both as in
  R26. Both are own checks, so the design is not signed off.
- R27 was not built from a clean clone in one command: the frozen stages are R25's and R26's, whose inputs main has
  not changed. A clean ``make signoff`` of main runs them and the ECO and was not run.
- The test sweeps three fixed moments in each case and two capture clocks, with clean memories; a moment between
  them and the phase of the capture clock against the status handshake are not swept.
- The bench's runs now take 48 s to 62 s in all, over the 40 s that the sign-off command names for gate-level
  simulation and mutants.
