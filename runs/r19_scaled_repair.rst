R19: R18's repair on the routed wires again, with parasitics scaled as sign-off scales them
============================================================================================

R18's repair on the routed wires read nominal parasitics and sized for paths 0.45 ns better than sign-off's slow
corner (runs/r18_bands_tree_routed.rst, section 3). Commit 35d504a scales each corner's SPEF as sign-off does, 1.12
times the nominal capacitance at the slow corner and 0.88 times at the fast one, in the repair and in the routed
reports. R19 ran ``make signoff NUM_CORES=14`` from that commit on a copy of R18's build folder, whose stages up to the
detailed route had the same content stamps, from 19:48 to 21:42 (1 h 54 min): the repair on the routed wires, the
final database, the GDS, the whole sign-off run and the own checks.

1 Repair
--------

The following table compares the repair with R18's. R18's figures are on nominal parasitics, R19's on scaled ones.

=============================================  ==================  ==================
Step                                           R18                 R19
=============================================  ==================  ==================
Setup on the routed wires, before              -0.992 ns           -1.542 ns
TNS before                                     -26.7 ns            -134.2 ns
Hold before                                    -0.320 ns           -0.233 ns
Buffers and resized cells of repair_design     39 and 5            73 and 8
Cells sized for setup                          134                 207
Hold buffers                                   194                 196
Setup estimate after the repair                -0.381 ns           -0.849 ns
Cells moved over 20 um by the legalization     8 (up to 125 um)    16 (up to 125 um)
Nets routed again                              2,459               2,729
Violations after the reroute's first route     0                   0
Antenna rounds (nets)                          2 (14, 2)           2 (25, 2)
Setup after the reroute (own extraction)       -0.475 ns           -0.839 ns
TNS after the reroute                          -25.3 ns            -36.6 ns
Design area after the repair                   3,258,657 um2       3,259,609 um2
Time                                           39 min              45 min
=============================================  ==================  ==================

The repair's own figure after the reroute, -0.839 ns, is sign-off's figure.

2 Sign-off
----------

The sign-off run gave SIGNOFF FAIL with 25 items passed (runs/excerpts/r19_signoff.txt). R19's clone was taken
before the clocks row left signoff/pending, so clocks failed again only on that row; clock pin slew passes. Routing,
parasitics, DRC, LVS (25 of 25), antenna, gate-level simulation (22 of 22), equivalence, crossings, IR and power pass.
The following table gives the open items against R18.

=============================================  =====================================  ==============================
Item                                           R19                                    R18
=============================================  =====================================  ==============================
core_clk setup, func and mbist, slow           -0.839 ns, 162 endpoints, TNS -36.6    -0.929 ns, 655 endpoints, TNS
                                               ns (engine 1's labeler, pending_column -167.3 ns (the accumulator
                                               to look_label_valid)                   clear)
Shift hold, fast                               -0.431 ns, 240 endpoints (scan_en to   -0.407 ns, 258 endpoints
                                               the scan enable pins)
Shift hold, typical and slow                   -0.324 ns (21), -0.205 ns (5 capture   -0.290 ns (24), -0.205 ns (5)
                                               inputs into the FIFO)
Shift removal, fast                            -0.106 ns, 2 endpoints (rst_n)         -0.108 ns, 2 endpoints
Slew pins, slow                                2 (the A_MEN pins of two bitmap        15
                                               SRAMs, 0.677 ns of 0.595)
Capacitance pins, slow                         4 (column_line[35] Q, 348.4 fF)        5 (395.5 fF)
=============================================  =====================================  ==============================

The accumulator clear left the worst paths: the repair sized its fan on the scaled wires. The functional hold stays
met at the fast corner on the 0.88 times capacitance.

3 Own checks
------------

The own checks of ``make signoff`` ran on R19's final database (runs/excerpts/r19_own_checks.txt). Scan shift passes
through all 8 chains, BIST on all 12 SRAMs, and the four-state run, each with its failing case failing. IR passes
(VDD 1.085% and VSS 0.906% at the workload, 1.356% and 1.132% at 1.25 times). Electromigration fails on the same 5
Metal1 segments of VDD at 1.040 times the bar, and the trunk-width check on 163 of 1,696 trunk nets. runs/signoff.csv
is from R19's sign-off run.

After the run, ``make pinout_check`` passed (64 pads against the pin plan) and ``make route_image`` wrote
runs/img/routed_r19.png. R19 shares R18's placement, whose floorplan and pin-side check passed.

4 Reading
---------

With the parasitics scaled, the repair's own figure is sign-off's, and setup TNS fell from -167.3 ns to -36.6 ns.
The worst paths are now engine 1's labeler lookups in the central band, which the RTL after R19 does not change. The
shift hold misses on the scan enable fan remain, since no stage repairs the shift mode on the routed wires.

5 Trial of the shift-mode repair
--------------------------------

``make eco_shift`` (the shift mode's hold repair on the routed wires, outside the chain to the final database) was
started on R19's repaired database at 14 threads and stopped in its legalization, 10 minutes in, to land before the
end of the session. On the scaled wires it found 950 shift-mode endpoints under hold, worst -0.452 ns at a scan enable
pin. Two hold buffers took the worst to -0.205 ns and four to -0.101 ns (TNS -27.2 ns to -1.6 ns). It stalled there
on rst_n's removal into the core reset synchronizer, which hold repair does not mend. Its legalization listed all
129,536 cells as movable, against 358 in the functional repair; the cause was not found. The stage has no routed
result.
