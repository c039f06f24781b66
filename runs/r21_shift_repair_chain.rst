R21: a full run with the shift-mode repair on the routed wires in the chain
===========================================================================

R21 is the first routed run of the RTL that registers the accumulator clear beside the columns (commit 44f782a, judged
at the global route only in R20). It also puts the shift mode's hold repair on the routed wires (``make eco_shift``)
into the chain to the final database, and sizes up there the drivers of pins that the extracted wires put over a
slew or capacitance limit (commit 669145e).

``make signoff NUM_CORES=14`` started at 22:24 on a clean clone of commit 702ad3c with an empty build folder. It was
stopped 11 s into the repair on the global route, the clone was brought to commit 669145e, and the same command was
started again at 22:42. The stages up to the global route had the same content stamps, so they were not run again.
The second command ran to the end of the own checks at 02:35 (3 h 52 min). The build folder was empty at the start,
so every stage from synthesis on is R21's own.

=============================================  ==========================
Stage                                          Time
=============================================  ==========================
Synthesis to the global route                  18 min
Repair on the global route                     2 min
Detailed route, two antenna rounds             77 min
Repair on the routed wires (``eco``)           31 min
Shift-mode repair on the routed wires          58 min
Final database and GDS                         7 min
Routed reports, sign-off run, own checks       58 min
=============================================  ==========================

1 Placement to detailed route
-----------------------------

After the repair on the global route, core_clk setup was -0.245 ns (TNS -0.5 ns) with 0 overflow, as in R20. The
detailed route ended with 0 violations; its antenna rounds took 66 nets, then 6, then none.

2 Repair on the routed wires
----------------------------

The following table compares the repair with R19's. Both read the wires extracted and scaled per corner as sign-off
scales them.

=============================================  ==================  ==================
Step                                           R19                 R21
=============================================  ==================  ==================
Setup on the routed wires, before              -1.542 ns           -1.195 ns
TNS before                                     -134.2 ns           -46.9 ns
Hold before                                    -0.233 ns           -0.183 ns
Buffers and resized cells of repair_design     73 and 8            66 and 11
Cells sized for setup                          207                 229
Hold buffers                                   196                 301
Setup estimate after the repair                -0.849 ns           -0.609 ns
Cells moved over 20 um by the legalization     16 (up to 125 um)   16 (up to 131 um)
Nets routed again                              2,729               3,009
Violations after the reroute's first route     0                   0
Antenna rounds (nets)                          2 (25, 2)           1 (19)
Setup after the reroute (own extraction)       -0.839 ns           -0.628 ns
TNS after the reroute                          -36.6 ns            -10.0 ns
Time                                           45 min              31 min
=============================================  ==================  ==================

3 Shift-mode repair on the routed wires
---------------------------------------

The stage extracts the repaired wires, reads the shift constraints and repairs hold in that mode, then routes the
changed nets again.

- **Before.** 827 shift-mode endpoints under hold on the scaled wires, worst -0.320 ns (TNS -18.0 ns) at a capture
  input into the FIFO.
- **Pin limits.** The timer listed 20 pins over a limit at the slow corner, 12 of them pad pins with board loads.
  Six drivers were sized up:
  - the inverter and NAND gate ahead of one bitmap SRAM's A_MEN;
  - four flops whose Q drives over 300 fF.

  The delay cell on 322 fF was there before this stage.

  Two drivers have no larger size in the library and were left: an sg13g2_o21ai_1 on a 2.55 ns net, and an
  sg13g2_dlygate4sd3_1 on 322 fF.
- **Hold repair.** It added 433 cells and left 1,667 cells resized or moved. In this version the resizer legalizes
  all cells several times during the hold repair; the stage's own legalization then moved no cell over 9.1 um. Against
  their places before the stage, 33 cells moved over 20 um (up to 48.4 um).
- **Reroute.** 5,917 nets were routed again, 1,716 of them with wires left; the rest had lost their wires in the
  repair's incremental global route. The first route ended with 0 violations, and two antenna rounds took 28 nets
  (61 diodes), then 2 (2 diodes).
- **After.** On its own extraction, shift hold was +0.001 ns with both corners loaded. 17 pins remained over a limit:
  the 12 pads and 5 pins on the two drivers left above.

The stage was first tried at 4 threads on R19's repaired database (88 min). It took the shift hold from -0.452 ns
(950 endpoints) to +0.033 ns. In an own session with the functional constraints on the scaled wires, it moved core_clk
setup from -0.839 ns (TNS -36.6 ns, R19's final database) to -0.877 ns (TNS -37.3 ns).

The trial was started from the working tree, and the stage script was edited while it ran. OpenROAD reads a script
as it runs it, so the trial ran the script as it was at its start and then stopped with an error on the edited
file's tail. The trial's figures are from that first script, which had no pin-limit step.

4 Sign-off
----------

The sign-off run gave SIGNOFF OPEN (not signed off), with 26 items passed and slack and electrical open
(runs/excerpts/r21_signoff.txt). These items pass: clocks (27 of 27), routing, parasitics, DRC, LVS (25 of 25),
antenna, gate-level simulation (22 of 22), equivalence, crossings, IR and power. The following table gives the open
items against R19.

=============================================  =====================================  ==============================
Item                                           R21                                    R19
=============================================  =====================================  ==============================
core_clk setup, func and mbist, slow           -0.633 ns, 36 endpoints, TNS -11.4 ns  -0.839 ns, 162 endpoints, TNS
                                               (engine 0's labeler, pending_column    -36.6 ns (engine 1's labeler)
                                               to look_label)
Shift hold, fast                               -0.010 ns, 1 endpoint (a labeler scan  -0.431 ns, 240 endpoints
                                               data pin)                              (scan_en to the scan enables)
Shift hold, typical and slow                   met                                    -0.324 ns (21), -0.205 ns (5)
Shift removal, fast                            met                                    -0.106 ns, 2 endpoints
Slew pins, slow                                4: the sg13g2_o21ai_1 net (3 pins,     2 (A_MEN, 0.677 ns of 0.595)
                                               2.552 ns of 2.507) and one A_MEN pin
                                               (0.599 ns of 0.595)
Slew pins, fast                                1: engine 0's cluster SRAM A_CLK,      0
                                               0.387 ns of 0.380
Capacitance pins, slow                         1 (a hold delay cell, 322.4 fF of      4 (348.4 fF)
                                               300)
Scan-in bound (func and mbist setup reports)   -0.416 ns on scan_head_2               +0.101 ns
=============================================  =====================================  ==============================

The scan-in bound is the constraint's maximum delay of 7.5 ns from each scan-in pad to its head register in the
functional and BIST modes. Sign-off's slack item does not list it; its func and mbist setup reports give the path at
-0.4164 ns (VIOLATED).

5 Own checks
------------

The own checks of ``make signoff`` ran on R21's final database (runs/excerpts/r21_own_checks.txt).

- **Pass.** Scan shift through all 8 chains, BIST on all 12 SRAMs and the four-state run, each with its failing case
  failing. IR: VDD 1.090% and VSS 0.879% at the workload, 1.362% and 1.099% at 1.25 times.
- **Electromigration fails** on Metal1 rails: 4 VDD segments at 1.016 times the bar and 3 VSS segments at 1.025
  (R19: 5 VDD segments at 1.040).
- **Trunk width fails** on 151 of 1,717 trunk nets.

After the run, ``make pinout_check`` passed (64 pads against the pin plan) and ``make route_image`` wrote
runs/img/routed_r21.png. ``make check_floorplan`` passed on R21's placement (73 items; 57.0% utilization of the
scan netlist, 60.3% placed). runs/signoff.csv is from R21's sign-off run.

6 Reading
---------

**Setup.** The worst core_clk path, in engine 0's labeler, loses most of its time in two gates:

- An sg13g2_nand3_1 drives 126 fF at 1.706 ns of slew, 1.405 ns of delay.
- An sg13g2_nand4_1 drives 35 fF, 0.693 ns of delay.

The kit's library has one size of each. The repair on the routed wires only sizes cells, since a new buffer there
would need a tree from the global route, so it cannot mend either gate. The launching register is also clocked 0.378
ns after the capturing one.

**Estimate gap.** Between the global route (-0.245 ns) and the routed wires before repair (-1.195 ns), setup lost
0.95 ns. The placement and global-route stages time on the kit's nominal layer values; sign-off's slow corner takes
1.12 times that capacitance.

**Shift-mode repair.** It mended the shift hold and removal misses of R19, except one endpoint at 10 ps. It broke the
scan-in bound of one chain: the hold repair saw the shift constraints alone, which do not hold the bound. It put a
delay cell (hold23915) on the segment from cap_data[2]'s pad, which the chain's scan-in shares with a capture input
into the FIFO, ahead of the split buffer. The scan-in path to scan_head_2 now runs 7.572 ns against 7.156 ns.

**Pin limits.** The sizing step mended the pins that R19 left. Its new misses are:

- nets whose driver has no larger size;
- one SRAM enable pin 4 ps over its limit after the reroute;
- a cluster SRAM clock pin 7 ps over at the fast corner.

7 Probe of the scan-in bound in the shift-mode repair
-----------------------------------------------------

After R21, the shift-mode repair was run again on R21's repaired database at 8 threads, from a scratch copy of the
stage script. The copy adds two bounds to the shift constraints:

- 7.5 ns to every scan data pin, as in the at-speed constraints;
- 13.0 ns from the scan-in pads, which is the at-speed 7.5 ns moved by the shift mode's 10 ns input delay in place of
  4.5 ns.

The probe was run twice, each time stopped after the hold repair with nothing saved or routed. The second run also
walked the cells from scan_head_2's scan data pin back to the pad:

- **R21's final database:** pad, hold23915 (new in the shift-mode repair), hold19567, channel_buffer_0_629, the
  split buffer.
- **R21's repaired database before that stage:** pad, hold19567, channel_buffer_0_629, the split buffer.
- **The probe:** the same cells as before that stage, so the repair put no delay cell on the shared segment.

Its hold repair ended as R21's did: -0.211 ns, TNS -0.223 ns before the reroute. In its own session the path to
scan_head_2 read +0.17 ns against the 13.0 ns bound. The two bounds are in the stage script on main since this record.
No run has routed or signed off that script yet.
