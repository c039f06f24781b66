R26: closure stage on R25's route
=================================

R26 is R25's routed database taken through a new stage on the routed wires, closure, which mends R25's three timing
misses at their causes: a delay chain on the failing setup paths, a clock gate fed from a slow tree net, and six hold
endpoints. The RTL, the sign-off configuration apart from the pending rows, and every stage up to long_wires are
R25's.

1 Changes
---------

The following table gives the commits that R26 ran.

=========  ==============================================================================================
Commit     Change
=========  ==============================================================================================
79c79c4    New stage closure between long_wires and trunk_widen (section 3).
a8bea1b    Pending rows of setup, hold and port skew taken out, from the stage's own figures.
=========  ==============================================================================================

2 Run
-----

R26 is ``make signoff NUM_CORES=14`` in R25's clone and build folder, brought to commit 79c79c4 and started at
06:41:06. Every stage up to long_wires kept its content stamp and was reused; the command ran the closure stage, the
trunk stage, the final database, the GDS, the routed reports, the sign-off run and the own checks. The clone was
brought to commit a8bea1b during the GDS step; that commit changes only signoff/pending, which no flow stage reads.

The following table gives the stage times.

=============================================  ==========================
Stage                                          Time
=============================================  ==========================
Closure (``closure``)                          33 min, 23 of them routing
Trunk stage and final database                 2 min (14 trunk nets left narrow)
GDS with seal ring and fill                    11 min
Routed reports                                 7 min
Sign-off run                                   71 min (LVS the last item)
Own checks                                     about 25 min, from a second clone during LVS
=============================================  ==========================

3 Closure stage
---------------

The stage reads the functional mode on the extracted wires of long_wires' database, as the repairs before it do,
and its figures before the change equal R25's sign-off run: setup -0.403 ns (TNS -5.660 ns) and, at the fast corner,
hold +0.013 ns in the functional mode. It makes three edits, then routes the changed nets and every clock net with a
non-default rule again.

Setup. All 19 failing endpoints of engine 0's labeler ran from pending_column[3] through ten sg13g2_buf_2
(rebuffer13825 to rebuffer13737), each driving only the next, within 13.9 um. That is a delay, not a repeater chain:
1.200 ns at the slow corner and 0.418 ns at the fast one, with 1.238 ns of hold slack at its end. The stage takes out
every such run of three or more buffers on a failing path whose hold slack exceeds its fast-corner delay by 0.15 ns,
and found this one alone.

Port skew. R25's port skew in the shift mode was 1.278 ns of 1.2, from the 252 registers behind engine 0's live_clk
gate. The gate took its clock from clknet_leaf_43_clk_core, whose buffer hangs on clknet_5_15_0_clk_core. That net
also feeds three SRAM clock buffers (clkbuf_macro_1, 4 and 5) that the tree stage hung there in R25 (commit
7f0244f), and its route measured 2.26 mm (1,476 um of Metal3, 487 um of Metal2, 300 um of Metal4) for eight loads
within 450 by 500 um. On the sign-off parasitics of R25's final database the slew at the leaf buffer's input was
0.513 ns, and the path from clkbuf_5_15_0_clk_core's output to clkbuf_leaf_43_clk_core's output took 0.587 ns. The
stage finds the registers that arrive over 0.95 ns after the mean of core_clk's rising-edge registers at the slow
corner, traces each to its clock gate, and gives the gate the leaf net of the main tree within 200 um whose buffer's
output arrives earliest, if that is at least 0.15 ns ahead of the gate's clock pin and the net drives fewer than 8
pins. Engine 0's gate went from clknet_leaf_43_clk_core (3.106 ns at its pin) to clknet_leaf_49_clk_core (2.741 ns
at its buffer, 136 um away). Engine 1's gate, with 30 registers over the bound and its clock already at 2.782 ns,
found no earlier leaf and was left. Ahead of the change, engine 0's gated registers had 0.30 ns or more of hold slack
as launch points at the fast corner and 1.41 ns or more of setup slack as capture points at the slow corner.

Hold. Endpoints under 0.04 ns at the fast corner get a delay cell ahead of their pin, the smallest of
sg13g2_dlygate4sd1_1, 2_1 and 3_1 that gives the missing hold where the pin's setup slack allows. The shift mode is
read in a session of its own on the edited database. There were 2 in the functional mode (engine 0's column 47
run_left[3] and run_left[0], 0.024 and 0.031 ns) and 4 in the shift mode (column 49's count_left[1] and [5] and the
row unit's held_best[184] and held_prefix[184] scan inputs, -0.044 to 0.035 ns), after the gate's move, which
raised column_line[52]'s and column_line[55]'s hold.

The following table gives the stage's figures on its extracted wires.

=============================================  ==========================
Step                                           R26
=============================================  ==========================
Setup before                                   -0.403 ns (TNS -5.660 ns)
Hold before, functional                        +0.013 ns
Chain cells removed                            10
Clock gates moved                              1
Delay cells                                    6 (5 sd1, 1 sd2)
Nets routed again                              1,736 (1,724 with a non-default rule)
Route violations, antenna rounds               0 after the first route, none
Setup after                                    +0.027 ns (TNS 0)
Hold after, functional                         +0.067 ns
=============================================  ==========================

With the shift constraints on the closure stage's wires, the latest core_clk register arrives 1.053 ns after the
mean of the rising-edge registers, engine 1's column_line[85] (the same probe read 1.342 ns on R25's final database
with its sign-off parasitics, where sign-off reported 1.278 ns).

4 Sign-off
----------

The sign-off run (``signoff run signoff/fbc_chip.toml -j 14 --record``, build/signoff/full) gave SIGNOFF PASS:
28 checks passed, and lock, frozen, rebuilt, levels, faults and record were not applicable. The run's clone lay
outside the folder that holds the locked limits, so lock compared nothing there; ``signoff run
signoff/fbc_chip.toml --only lock`` on the same configuration in the main working tree passed 2 of 2 items. The
summary lines are in runs/excerpts/r26_signoff.txt.

The following table gives the items that R25 failed.

=============================================  ==========================  ==========================
Item                                           R25                         R26
=============================================  ==========================  ==========================
setup, func and mbist, slow corner             -0.403 ns (19 endpoints)    +0.027 ns
hold, shift, fast corner                       -0.050 ns (4 endpoints)     +0.048 ns
hold, func and mbist, fast corner              -0.002 ns (1 endpoint)      +0.066 ns
port skew, shift, slow corner, core_clk        1.278 ns of 1.2             1.003 ns of 1.2
=============================================  ==========================  ==========================

The worst setup path now runs from engine 0's bitmap read_bank_delay[1] to the labeler's arrive_group_index[24],
and the latest port register is engine 1's column_line[85] at 3.894 ns against a mean of 2.891 ns. DRC, LVS (25 of
25), routing, antenna, equivalence (12 of 12 outputs, with scan_en and test_mode at 0), gate-level simulation (22 of
22), power (156.7 mW in the peak window, 13.2 mW of it in pads), IR (VDD 1.019%, VSS 0.885%) and electrical (28 of
28) pass. The mutant run catches 29 of 30 (18 of 20 in control); mutants 24, 90 and 103 survive it, and ``make
mutant_proofs`` proves each equivalent under the assumptions that the README lists.

5 Own checks
------------

The own checks ran on R26's databases from a second clone at commit 4bb1701, with the database and the sign-off
run's IR files named on the command line, while the sign-off run's LVS was still going; each failing case failed as
it should (runs/excerpts/r26_own_checks.txt).

=============================================  ==========================================================
Check                                          R26
=============================================  ==========================================================
Scan shift (``make scan_shift``)               8 chains, 0 and 1 through every register, pass
Memory BIST on the final netlist               12 of 12 SRAMs pass
Four-state run (``make xprop``)                no control output unknown after reset
IR at 1.25 times the peak window               VDD 1.274%, VSS 1.106% (at the peak 1.019%, 0.885%), pass
Electromigration at 1.25 times                 1 VDD Metal1 rail segment at 1.062 (0.187 mA in 0.44 um at
                                               1,782.9, 994.1); VSS Metal1 worst 0.924; fail
Trunk width                                    14 of 1,724 trunk nets, fail
Pinout                                         64 pads against the pin plan, 0 failed
Floorplan (placed database)                    0 failed, utilization of the scan netlist 57.0%
=============================================  ==========================================================

The own checks of ``make signoff`` itself ran after the sign-off run in R25's clone and gave the same results; the
command ended at 09:08:31 and exited with an error on the electromigration and trunk-width checks, as it must while
they fail.

The grid and nearly every cell are R25's, and the IR and electromigration figures equal R25's to the digits given.

6 Open
------

- Electromigration on one VDD Metal1 rail segment at 1.062 times the bar, where seven sg13g2_buf_16 clock tree
  buffers stand within 50 um on its two rows beside engine 1's summary SRAM, and 14 narrow trunk pieces. Both are own
  checks; the sign-off command passes its grid, IR and routing items.
- R26 was not built from a clean clone in one command: every stage up to long_wires is R25's, whose inputs are
  unchanged on main. A clean ``make signoff`` of main runs the same stages and was not run.
- Engine 1's live_clk gate keeps 30 registers over the stage's 0.95 ns bound, with no earlier leaf within 200 um;
  port skew stands at 1.003 ns of 1.2.
- The closure stage reads the shift mode on parasitics from before its edits, so the shift-mode list of hold
  endpoints is an estimate; the sign-off run met shift hold at +0.048 ns.
- The 0.027 ns of setup margin is small: a later change of any stage before closure needs the whole run again.
