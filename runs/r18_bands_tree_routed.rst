R18: wider engine bands, sg13g2_buf_8 leaves, the test clock and reset fans, routed and signed off
===================================================================================================

R18 is the first routed run with the flow changes of R16 and R17 (runs/r16_r17_bands_tree.rst). It ran as one
``make signoff NUM_CORES=14`` from commit c3d7604 in a clone of main whose build folder held R17's results up to the
repair on the global route, whose content stamps matched. It ran from 16:42 to 19:48 (3 h 6 min): the detailed route,
the repair on the routed wires, the final database, the GDS, the whole sign-off run and the own checks. R17's stages
ran at 3 threads to the chain stage and at 2 threads after it.

1 Route and repair
------------------

The detailed route took 80 minutes, against about 2.6 hours for R9's route. The first route went from 56,285
violations to none in nine passes, and three antenna rounds followed (73 nets and 94 diodes, then 10 and 17, then 2
and 2), each routed to no violation.

The repair on the routed wires took 39 minutes. The following table compares it with R13's.

=============================================  ==================  ==================
Step                                           R13                 R18
=============================================  ==================  ==================
Setup on the routed wires, before              -3.344 ns           -0.992 ns
TNS before                                     -775.9 ns           -26.7 ns
Cells sized for setup                          432                 134
Hold buffers                                   474                 194
Setup estimate after the repair                -0.937 ns           -0.381 ns
Cells moved over 20 um by the legalization     137 (up to 392 um)  8 (up to 125 um)
Violations after the reroute's first route     1 (a marker in the  0
                                               router's view)
Antenna rounds in the repair                   2                   2
Setup after the reroute (own extraction)       -1.436 ns           -0.475 ns
Hold after the reroute (own extraction)        +0.050 ns           +0.038 ns
Design area after the repair                   3,287,838 um2       3,258,657 um2
=============================================  ==================  ==================

2 Sign-off
----------

The sign-off run gave SIGNOFF FAIL with 25 items passed (runs/excerpts/r18_signoff.txt). Clocks failed only because
nothing failed under its pending row: clock pin slew at the typical corner now meets 150 ps. Routing, parasitics, DRC,
LVS (25 of 25), antenna, gate-level simulation (22 of 22), equivalence, crossings, IR and power pass. Slack and
electrical stay open. The following table gives the open items against R13.

=============================================  =====================================  ==============================
Item                                           R18                                    R13
=============================================  =====================================  ==============================
core_clk setup, func and mbist, slow           -0.929 ns, 655 endpoints, TNS -167.3   -2.061 ns, 1,109 endpoints,
                                               ns (engine 1's accumulator clear to    TNS -305.8 ns
                                               column 111's run gate)
Recovery                                       +1.840 ns                              -0.202 ns
Scan-in bound                                  +0.101 ns                              -0.132 ns
Capture inputs into the FIFO (cap_clk)         +1.794 ns                              -0.025 ns
Functional hold                                met                                    met
Shift hold, fast                               -0.407 ns, 258 endpoints, scan_en to   -1.102 ns, 746 endpoints,
                                               the scan enable pins                   scan-in paths
Shift hold, typical and slow                   -0.290 ns (24), -0.205 ns (5, the      -1.502 ns, -2.195 ns
                                               capture inputs into the FIFO)
Shift removal, fast                            -0.108 ns, 2 endpoints (rst_n)         -0.130 ns, 1 endpoint
Slew pins, slow                                15 (worst channel_buffer_0_1084/A,     22 (3.466 ns)
                                               2.619 ns of 2.507)
Capacitance pins, slow                         5 (column_line[43] Q, 395.5 fF)        7 (382.1 fF)
Clock pin slew, typical                        met                                    528.6 ps on 9 pins
=============================================  =====================================  ==============================

3 Correlation
-------------

The flow's own routed report read -0.475 ns of setup (TNS -25.3 ns) where sign-off read -0.929 ns (TNS -167.3 ns),
on the same database. Sign-off notes that the kit's extraction rules are nominal and that it takes 1.12 times their
capacitance for the slow corner and 0.88 times for the fast one. An own session extracted R18's final database with
the flow's rules, scaled the coupling and ground capacitance by 1.12 for the slow corner and 0.88 for the fast corner
(``adjust_rc``), and read -0.929 ns and TNS -167.304 ns, as sign-off did. The repair on the routed wires had read
the nominal wires, so it sized for a path that was 0.45 ns better than sign-off's. Commit 35d504a scales each
corner's SPEF in the repair and the routed reports; run R19 repeats R18's repair with it.

4 Own checks
------------

The own checks of ``make signoff`` ran on R18's final database (runs/excerpts/r18_own_checks.txt):

- Scan shift passes through all 8 chains (18,709 scan registers with the 8 head registers, 2,337 or 2,338 cycles),
  and the broken chain fails as it should.
- BIST passes on all 12 SRAMs through the ring, and the four-state run has no unknown control output after reset.
- IR passes: VDD 1.085% and VSS 0.905% at the workload, 1.356% and 1.131% at 1.25 times.
- Electromigration fails on 5 Metal1 segments of VDD at 1.040 times the bar (R13: 20 segments at 1.228).
- The trunk-width check fails on 164 of 1,696 trunk nets (R13: 165 of 1,793).

After the run, ``make pinout_check`` passed (64 pads against the pin plan), the floorplan and pin-side check
(flow/check_floorplan.tcl) passed all 73 of its checks on R18's placement (utilization 57.0% of the scan netlist), and
``make route_image`` wrote runs/img/routed_r18.png. runs/signoff.csv was written from R18's sign-off run, and
then from R19's.

5 Reading
---------

The clock and band changes took the routed setup from -2.061 ns to -0.929 ns and removed the recovery, scan-in,
cap_clk and clock slew misses. The worst setup path is now the accumulator clear (finding 22): it crosses from the
pass control in the central band to the column gates through six channel buffers and four ``sg13g2_buf_2`` fanout
buffers, two of them loaded with about 250 fF each. The shift hold misses are now on the scan enable fan at the fast corner, which only
the placement-stage shift-hold repair sees, and on five capture inputs into the FIFO.
