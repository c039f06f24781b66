R8: constraints and grid from R5's findings, repair on the routed wires
=======================================================================

R8 builds R5's RTL with the flow and constraints of commit 64393fb: scan-in pads to the first scan data pins false in
func and mbist, res_clk strobed on the falling edge in shift, Metal1 rails ending at the core edge, and the repair on
the routed wires as the stage before the final database. Its final database was written from the detailed route,
since the repair's reroute did not converge (section 3), and the scan-in false paths were taken back after its
sign-off run (section 4). It ran in a build folder of its own, at 12 threads to the
placement, 10 to the repair on the global route and 11 in detailed routing.

1 Tree and global route
-----------------------

Placement and tree are R5's (placed core_clk -0.373 ns, tree repair from -2.250 ns to -0.679 ns with 1,754 hold
buffers), since the tree does not see the constraint changes. The scan-in false paths lift the rest:

=============================================  =============  =============
Stage                                          R5             R8
=============================================  =============  =============
Repair on the global route, setup WNS          -1.832 ns      -0.622 ns
Repair on the global route, setup TNS          -502.6 ns      -139.7 ns
Repair on the global route, hold               -0.657 ns      -0.384 ns
Global route overflow, extra iterations        0, 28          0, 31
Detailed route                                 2 h 36 min     2 h 45 min
Violations after passes 1 to 4                 72,816 to      72,192 to
                                               1,642          2,620
Nets over the antenna ratio after the route    97             98
After one repair round (151 diodes)            10             7
=============================================  =============  =============

2 Routed timing
---------------

The own report of the final database (route_report.tcl, OpenRCX, one corner a session) against R5's:

======================  =========================  =========================
Group                   R5 WNS / TNS / ep          R8 WNS / TNS / ep
======================  =========================  =========================
core_clk setup, slow    -3.397 / -989.7 / 1,370    -1.681 / -130.2 / 381
cap_clk setup, slow     -0.735 / -2.9 / 7          -0.657 / -0.7 / 2
path delay, slow        -3.352 / -22.1 / 8         +1.564
asynchronous, slow      -0.025 / -0.2 / 15         -0.143 / -6.3 / 103
core_clk hold, fast     -0.367 / -14.8 / 181       -0.132 / -2.3 / 43
======================  =========================  =========================

The worst core_clk path is still the accumulator clear, from engine 1's pass control to column 89's run distance
(11.47 ns against 9.79 ns). The worst cap_clk path is cap_data[30] into the capture FIFO's input register, whose D pin
carries the shift mode's hold delay. That pad is no scan input, so the scan-in split does not help it, and the shift
mode needs the delay because the tester's inputs have no hold at the pin while the capture tree reaches the register
about 1.6 ns later.

The clock arrival per sink group (``make clock_groups``, slow corner, extracted) shows the tree unchanged:

=================  ======  ==============  =========
core_clk group     Sinks   Arrival (ns)    Spread
=================  ======  ==============  =========
SRAMs              12      2.524 to 2.837  0.314
Clock gates        525     2.521 to 2.940  0.419
Free registers     11,240  2.761 to 3.513  0.752
Gated registers    6,371   2.997 to 3.896  0.899
=================  ======  ==============  =========

On R8's placement the tree builder's ``-balance_levels`` gave the same arrivals as the stock options, and
``-no_insertion_delay`` put the gated registers 0.37 ns later (3.459 to 4.564 ns on the placement estimate), so
neither was taken.

3 Repair on the routed wires
----------------------------

The stage 5_3_eco ran on R8's route at 12 threads. Before the change the extracted wires gave core_clk -1.681 ns
(TNS -137.1 ns) and hold -0.132 ns. ``repair_design`` inserted 41 buffers and resized 5 cells, setup sizing resized
283 cells (to -0.862 ns on 13 endpoints, TNS -11.1 ns, on the first route's wires) and hold repair inserted 142
buffers (+0.080 ns). 4,414 nets had a path that ends in an extended point. With their wires and those of the 5,473
changed nets taken out, the router passed its first reading without DRT-1010, which cleared R5's trial. Its first
pass then went wrong:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        Completing 20% with 0 violations.
        Completing 30% with 422247 violations.
        Completing 60% with 823186 violations.
        Completing 80% with 1222773 violations.

The count grows by about 400,000 in single steps, so a few regions of the die are affected rather than the changed
nets, which are spread over it. The cause was not found in this run. It was stopped at 80% of the first pass, and
the stage is again a make target of its own outside the chain to the final database. A two-session version, with
shift-mode hold repaired in a second session, gave the same picture on R5's route (835,959 violations at 60%).

4 Sign-off
----------

Two sign-off runs read R8's GDS: the whole run (``signoff run signoff/fbc_chip.toml -j 12 --record``, build folder
signoff/r8) and, because the at-speed constraints were edited while the first run was reading them, a second one of
the timing items alone (``--only lock,design,crossings,sdc,exceptions,clocks,constrained,slack,electrical,corners``,
signoff/r8_timing). The timing figures below are the second run's. The whole run's sdc, exceptions, clocks and
constrained items stopped on the edited file and are not counted, and its crossings item failed on the first form of
the false paths, which named the scan-in pads and so made them asynchronous inputs of the capture FIFO. Its other
items passed: placement, bench, size, structure, equiv, grid, coverage, parasitics, corners, macros, power (171.2
mW), routing, gatesim (22 of 22), ir, mutants, rtl, DRC (clean, extra rules off), LVS (25 of 25) and goals. Its
figures were not written into runs/signoff.csv, which keeps R5's, since its exception figures are missing.

================================  ==============================  ==============================
Item                              R5                              R8
================================  ==============================  ==============================
Setup, func, slow                 -4.125 ns, 1,864 endpoints      -2.234 ns, 1,089 endpoints
Setup TNS, func, slow             -1,726 ns                       -420.4 ns
Recovery, func, slow              -0.506 ns, 606 endpoints        -0.639 ns, 817 endpoints
Hold, func, fast                  -0.300 ns, 158 endpoints        -0.094 ns, 38 endpoints
Hold, shift, fast                 557 endpoints                   -0.279 ns, 537 endpoints
                                                                  (scan_en into SCE pins)
res_clk output setup, shift       -0.348 ns                       passes
rst_n removal, shift, fast        -0.132 ns                       -0.154 ns, 2 endpoints
Scan data bound, typical          -0.957 ns                       passes (false path)
Slew, slow                        110 pins, worst 3.07 ns         103 pins, worst 3.155 ns
Capacitance, slow                 12 pins                         14 pins, worst 488 fF of 300
Clock slew, typical               8 pins, 501 ps                  9 pins, 583 ps
Antenna                           10 nets, worst 561 of 200       7 nets, worst 290 of 200
Crossings                         pass                            pass
Constrained                       pass                            FAIL
================================  ==============================  ==============================

The constrained check fails because four chains begin on core_clk registers, so the path from their cap_clk scan-in
pad is a crossing, and a false path leaves it with no bound:

::

    fail crossings/func: cap_clk to core_clk: no bound on the paths to
      u_core/g_engine[0].u_engine/u_column_accumulators/g_column[8].run_left[5]$_DFF_PN0_/SCD,
      u_core/g_engine[0].u_engine/u_labeler/pair_label[160]$_DFFE_PN0P_/SCD and 2 more

Such a crossing must keep its bound of at most 7.5 ns, and a scan-in path that starts 4.5 ns after cap_clk at the pin
and carries the shift mode's hold delay cannot meet it. The false paths were therefore taken back, and the committed
at-speed constraints are R5's again. The cause has to be removed in the chains: each chain should begin on a register
that needs no hold delay in shift, such as a capture-domain register behind a lock-up latch. The res_clk strobe on the
falling edge is kept. It clears the shift-mode output setup.

5 Own checks on the final database
----------------------------------

==================================  ==================================================================
Check                               R8
==================================  ==================================================================
Scan shift, all 8 chains            pass; the bad netlist fails chain 3 alone
BIST of all 12 SRAMs, through ring  pass; a stuck bit fails engine 1's row-summary SRAM alone
Trunk width                         188 of 1,793 trunk nets fail (R5: 176 with the same check)
Electromigration, R8's currents     Metal1 rails 1.174 times the bar on 17 segments inside the core (R5:
                                    1.53 on 1,418 segments beside the edges); all other layers pass
==================================  ==================================================================

The rails that end at the core edge removed every electromigration miss beside the edges. What is left lies inside
the core, at x 2,093 um and x 2,368 um near y 1,970 um, where the rail pieces next to a strap feed dense cells.

6 Repair on the routed wires: cause of the failed reroute (R8e)
---------------------------------------------------------------

Four sessions read R8's routed database (5_2_route) and ran the router's first two passes, at 4 or 6 threads, with one
change each:

=============================================================  =========================================
Session                                                        Router's first two passes
=============================================================  =========================================
E1: loaded, routed again with no change                        1,731 violations at 30% of the first
                                                               pass, 6,679 after each pass
E2: as E1, with an empty incremental global route before       the same
E3: as E1, with the fill taken out and placed again            the same
E5: as E1, after ``extract_parasitics`` in the same session    DRT-1010 on 43 nets at 10% to 20% of the
                                                               first pass (Metal1 and Metal2 pieces of
                                                               0.1 to 14 um at the SRAM pin rows), and a
                                                               stop
=============================================================  =========================================

OpenRCX rewrites the wires of every net that it extracts, and the router reads some of the rewritten paths as
diagonal pieces. That is the DRT-1010 of R5's trial, which the repair stage met because it extracted the wires in its
own session before routing. R8's stage took out the 4,414 nets whose paths end in an extended point, which hid the
error but left the other rewritten wires, and so gave the 1.2 million violations of section 3. The extended points
were therefore not the cause, and the stage no longer takes those nets out. The extraction now runs in a session of
its own (flow/scripts/extract.tcl), whose SPEF the repair reads.

R8e ran the repair stage so changed on R8's route, at 6 threads beside the release run's route (so the machine was
oversubscribed, at 18 threads on 15 cores), with the current at-speed constraints, in which the scan-in paths are
timed again. It ran before the stage's procedures were moved into eco_procs.tcl; the nets with extended points were
not taken out. Before the change the extracted wires gave core_clk -3.302 ns (the scan-in scan data pins, which R8's
constraints had cut) and hold -0.132 ns. ``repair_design`` inserted 41 buffers and resized 5 cells, setup sizing
resized 404 cells (-0.862 ns on 13 endpoints, TNS -11.1 ns, on the first route's wires) and hold repair inserted 142
buffers (+0.080 ns). Legalizing the 495 new and changed cells moved one by 507 um. 1,109 nets were routed again:

::

    pass          1       2       3      4    5    6    7   ...  20   21 to 33
    violations    19,368  10,490  10,136 1,721 862  567  210 ...  7    5

The reroute converges, unlike R8's, but 5 violations stayed from pass 21 to pass 33, and the run was stopped there
after 2 h 50 min of routing to give the release run the cores. The stage stays outside the chain to the final
database until its reroute ends clean; the five are to be read from its DRC report in the next run, and the 507 um
move suggests that new cells find no room beside their nets in places.
