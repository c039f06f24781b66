R9: release 1.0 run, one make signoff from a clean checkout
===========================================================

R9 is the release run: a clean clone of commit d678ce3 (R8's flow without the scan-in false paths, and up to three
rounds of antenna diodes after the detailed route), an empty build folder, and one command,
``make signoff NUM_CORES=12``, so 12 threads in every stage and 12 jobs in the sign-off run. It started at 16:58 and
its sign-off run ended at 22:12 with SIGNOFF OPEN (not signed off): 24 items passed, and antenna, slack, clocks and
electrical are open. The own checks of ``make signoff`` followed it; the wall time of the whole command is given in
section 5.

The clone stood outside the repository's usual place, so the sign-off run found no lock beside it and its lock item
was not applicable (nothing was compared). The same limits, unchanged since, pass the lock item when the sign-off
command is run from the repository's usual place (``signoff run --only lock``, after the run).

1 Stages
--------

==============================  ==============  ======================================================================
Stage                           Ended           Result
==============================  ==============  ======================================================================
Synthesis                       17:01           2 min
Floorplan to detailed place     17:06
Scan stitch, channel buffers    17:10
Tree and its repair             17:14           core_clk -0.679 ns setup, +0.013 ns hold, 1,754 hold buffers (as R8)
Shift-mode hold                 17:16           1,759 hold buffers, +0.038 ns (as R8)
Global route                    17:26           0 overflow after 31 extra iterations
Repair on the global route      17:29           715 buffers on 377 nets; setup -3.466 ns (TNS -402.7 ns), hold -0.618 ns
                                                on the global-route estimate, the scan-in scan data pins being timed
                                                again (R8, with them cut: -0.622 ns)
Detailed route                  19:38           0 violations after 2 h 01 min (71,464 after the first pass)
Antenna rounds                  21:07           92 nets after the route: 161 diodes, then 7 nets: 8 diodes, then
                                                1 net: 1 diode; 1 net left after the third round
                                                (u_bitmap_buffer/net11904 of engine 1); each round's reroute took
                                                35 to 50 min
Final database, GDS, reports    21:26           final database 21:08, GDS with seal ring and fill 21:15, own
                                                routed reports and clock groups 21:26
==============================  ==============  ======================================================================

2 Routed timing, own report
---------------------------

The own report of the final database (route_report.tcl, OpenRCX, one corner a session):

======================  ==========================  ==========================
Group                   R8 WNS / TNS / ep           R9 WNS / TNS / ep
======================  ==========================  ==========================
core_clk setup, slow    -1.681 / -130.2 / 381       -2.679 / -748.8 / 1,406
cap_clk setup, slow     -0.657 / -0.7 / 2           -1.516 / -1.5 / 1
path delay, slow        +1.564                      -3.344 / -22.3 / 8
asynchronous, slow      -0.143 / -6.3 / 103         -0.119 / -3.3 / 59
core_clk hold, fast     -0.132 / -2.3 / 43          -0.158 / -9.2 / 163
======================  ==========================  ==========================

R8 ran with the scan-in false paths, R9 without them, so R9's core_clk and path-delay groups hold the scan-in scan data
pins again, as R5's did (path delay -3.352 ns on 8 in R5). The clock arrivals per sink group at the slow corner are
R8's within a few ps: SRAMs 2.538 to 3.021 ns, clock gates 2.536 to 3.021 ns, free registers 2.789 to 3.452 ns, gated
registers 3.010 to 3.898 ns, all sinks 1.362 ns apart.

3 Shift-mode hold margin, tried and not kept
--------------------------------------------

A first start of the release run (commit 8a67b1f, stopped at the start of the detailed route) gave scan_en and rst_n
0.30 ns more in the shift-hold stage, by taking their tester input as 0.30 ns early for that repair. In one pass with
the other endpoints the repair stopped on a chain head that the plain pass meets (capture FIFO memory[163]/SCD at
-2.376 ns, RSZ-0064, 1,246 buffers against 1,759). As a second pass after the plain one, on the same tree, it found
203 endpoints and added 3 buffers. The shift misses of R8 come from a clock leaf beside an SRAM whose routed input
wire makes it late (clkbuf_leaf_1695, 0.537 ns at the fast corner), which the placement estimate does not show, so
the margin was taken back and the run restarted from the commit above.

4 Sign-off
----------

``signoff run signoff/fbc_chip.toml -j 12 --record --out build/signoff/full`` ran from 21:26 to 22:12
(runs/excerpts/r9_signoff.txt). Passed: design, size, bench (16 of 16), placement, structure, equiv, crossings,
grid, coverage, parasitics, corners, exceptions, sdc, constrained, macros, gatesim (22 of 22), power (171.1 mW),
routing, ir, mutants (2 survivors, as before), rtl, DRC (clean, the kit's extra rules left out), LVS (25 of 25) and
goals. Open:

================================  ==============================  ==============================
Item                              R8 timing run                   R9
================================  ==============================  ==============================
Setup, func, slow                 -2.234 ns, 1,089 endpoints      -3.395 ns, 2,263 endpoints,
                                  (scan-in paths cut)             TNS -1,571 ns; worst cap_data[1]
                                                                  to a chain head's SCD
Setup, func, typical              -                               -0.967 ns, 8 endpoints (scan-in)
Recovery, func, slow              -0.639 ns, 817 endpoints        -0.610 ns, 770 endpoints (core
                                                                  reset fan)
Hold, func, fast                  -0.094 ns, 38 endpoints         -0.148 ns, 152 endpoints
                                                                  (labeler queue_bits to
                                                                  current_bits)
Hold, func, slow                  -                               -0.045 ns, 5 endpoints (labeler
                                                                  writes into the cluster SRAM)
Hold, shift, fast                 -0.279 ns, 537 endpoints        -0.227 ns, 880 endpoints (worst
                                                                  ring_in into its input register)
rst_n removal, shift, fast        -0.154 ns                       -0.130 ns, 1 endpoint
Slew, slow                        103 pins, worst 3.155 ns        105 pins, worst 3.512 ns
                                                                  (channel_buffer_0_716/A)
Capacitance, slow                 14 pins, worst 488 fF           15 pins, worst 423 fF
                                                                  (column_line[34] Q)
Clock slew, typical               9 pins, 583 ps                  6 pins, 515 ps (engine 0 bitmap
                                                                  buffer read registers)
Antenna                           7 nets, worst 290 of 200        1 net, 308 of 200 on Metal3
                                                                  (engine 1 bitmap buffer)
Constrained                       fail (scan-in false paths)      pass
================================  ==============================  ==============================

The scan-in paths are timed again, as in R5, so the worst setup path is a scan-in path (R5: -4.125 ns). The lock
item was not applicable, as said above. runs/signoff.csv is written from this run (``--record``), and replaces R5's
figures.

5 Own checks, views and wall time
---------------------------------

The command ended at 22:21:06 with exit status 2, after 19,335 s (5 h 22 min) of wall time: the sign-off run is OPEN,
and the electromigration check failed. Its own checks ran with plain ``make``, so that failure stopped them before the
grid reports, the trunk widths and the failing cases. ``make signoff`` now runs them with ``-k``. The ones left out,
and the pinout check, the views and the picture, were run on the same final database and sign-off run afterwards,
in a build folder of their own (build folder relchecks, with the final database linked in):

==================================  ==================================================================
Check                               R9
==================================  ==================================================================
Scan shift, all 8 chains            pass (2,337 to 2,338 cycles a chain); the bad netlist fails chain 3 alone
BIST of all 12 SRAMs, through ring  pass; a stuck bit fails engine 1's row-summary SRAM alone
Four-state run                      pass; the copy without the phase register's reset fails
Electromigration, R9's currents     Metal1 rails 1.207 times the bar on 12 segments (VDD 5, VSS 7) inside the
                                    core, worst 0.2124 mA in 0.44 um at x 2,368.5, y 1,969.4 (R8: 17 at 1.174);
                                    all other layers pass, TopMetal1 at 0.651 (runs/excerpts/r9_grid_em.txt)
Static IR drop                      pass: VDD 1.246% at the workload and 1.558% at 1.25 times, VSS 1.053% and
                                    1.316% (R5: VDD 0.99% and 1.24%); supply less ground at one cell 2.250% at
                                    the workload (runs/excerpts/r9_grid_ir.txt)
Trunk width                         183 of 1,793 trunk nets fail (R8: 188; runs/excerpts/r9_trunk_width.txt)
Pinout against the pin plan         64 of 64 pads pass; the moved-pad copy fails on 9; doc/pinout.rst written
                                    from this database
Hand-off views                      ``make views``: GDS, LEF abstract, netlists, Liberty and SPEF at three
                                    corners, SDC per mode; the view checks pass (LEF 2,920 um square with 56
                                    pins, Liberty at each corner's voltage and temperature with 56 pins)
==================================  ==================================================================

The IR drop at the workload grew from R5's 0.99% to 1.246% with the rails that end at the core edge (R8's change for
electromigration), since the rails no longer take current from the core ring. It stays within the 1.6% and 2%
limits of the specification. The failing cases (four-state, electromigration, grid reports, trunk width) were run
after the command, with ``make -k``; their results are in section 6.

6 Failing cases
---------------

``make -k grid_reports xprop_bad em_bad grid_reports_bad trunk_width_bad`` on R9's final database and sign-off run
ended with one error, grid_em, which is the real electromigration miss of section 5. Every failing case failed as it
should:

- four-state: the copy without the phase register's reset leaves res_clk and res_valid unknown;
- electromigration: scaled currents fail TopVia2 and TopMetal2; a shortened current file, a line on an unknown layer,
  a segment off its supply shape and a missing file each fail the check;
- grid reports: scaled currents fail a pad strap and the pad connections; a broken voltage file fails the IR report;
- trunk width: a 20 um piece at the default width on a clk trunk and a chain of two 3.2 um pieces on a cap_clk trunk
  each fail.

The scan and BIST failing cases ran earlier on the same database (section 5).
