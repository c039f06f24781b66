# harmotome-fbc

fbc_chip is a fail-bitmap signature classifier for the fail-capture board of a memory wafer tester. It takes blocks of
256 rows by 128 columns on a 32-bit, 100 MHz capture port, finds row and column lines in up to four projection passes,
labels the remaining fail bits into 8-connected clusters, and sends single-bit, pair, row, column, cross and block
signatures as 6-byte records on an 8-bit result port. Two analysis engines, each with six SRAMs, run at 133 MHz. The chip
is built flat in IHP SG13G2 inside a 64-pad ring. The specification is in doc/specification.rst and the port, register
and record definitions are in doc/interface.rst.

![Routed fbc_chip, run R27 (the ring status ECO on R26's database)](runs/img/routed_r27.png)

## Status

The design is not signed off. Two own checks of the requirements' targets fail on the latest layout, R27: the
electromigration check on one VDD Metal1 rail segment (1.062 times the bar) and the trunk-width check on 14 of 1,724
clock trunk nets. Both stand in signoff/pending with their figures. Besides, no single `make signoff` from a clean
checkout has been run on the present main: R27 reused the frozen stages of R25 and R26. Release 1.0 is run R9
(runs/r9_release.rst): one `make signoff NUM_CORES=12` on a clean clone of commit d678ce3, whose sign-off run gave
SIGNOFF OPEN (not signed off), with antenna, slack, clocks and electrical open.

The delivered GDS of R27 also breaks the kit's rule TM2.bR twice: the two core rings' north and south sides on
TopMetal2 are 10 um lines 3.00 um apart over 2,245.44 um, at (1,459.92, 339.82) and (1,459.92, 2,578.34), where the
rule asks for 5.0 um (P14's figures, with R27's final stage). Sign-off's DRC item passes them, since the kit's deck finds a narrow TopMetal2 line beside a
wide one but not two wide lines side by side (runs/p14_ring_space.rst). The final stage now moves the outer ring's
north and south sides out by 2 um (flow/scripts/ring_space.tcl), and the own check `make wide_space` takes the rule
as the kit's rule table states it. Both were run on the placed database of commit 4aacf1e (P14), and the new final
stage with `make wide_space` (0 spaces) on a detailed route of commit fa3c7d9 without the repair, closure, ECO and
trunk stages. No `make signoff` has run since, so R27's GDS keeps the two spaces until the next one. The miss stands under Known
weaknesses as fbc_chip:drc:rule/TM2.bR.

The chip as delivered is the ring status ECO on the frozen design. The frozen RTL, bench and scripts build R26's
database up to the closure stage, and eco/ holds the ECO: the RTL change and the new bench test as patches that
make applies to a copy in build/eco/source, the cone list taken from that copy's own synthesis (eco/ring_cones.py),
the layout script on the closure stage's database (eco/ring_eco.tcl) and the make rules (eco/eco.mk).
signoff/fbc_chip_eco.toml judges it with the chip's own limits, a [frozen] table against the frozen final database
and the ECO's own bounds. `make signoff` runs the frozen stages, the ECO, the later stages to the GDS in
build/eco/flow, this sign-off run and the own checks; `make signoff_frozen` judges the frozen database alone. The
ECO's scripts and patches ran at commits 9c60989 (layout) and 87a316b (sign-off).

The ECO mends a datapath reset and a BIST start in one write (CONTROL = 0x0303) made while a BIST runs, which could
leave the BIST never run. The ring no longer takes the BIST flags, the armed flags or the end of the request from
the first two status updates after a datapath reset command, and a start that comes with a reset disarms
(runs/r27_ring_eco.rst, section 1). The bench test mbist_reset_start writes 0x0303 across a running BIST with the
chip idle and with the word counter left within a block, at a capture clock of 10 ns and then 20 ns. It fails on
the frozen ring (`make eco_bench_frozen_bad`) and passes on the patched one.

R27 (runs/r27_ring_eco.rst) is the ECO on R26's database: 138 cone cells and two registers built, 127 cells of the
old cones swept, 9 fanout buffers and 31 hold delay cells, and 2,000 nets routed again with no violation, then the
trunk stage, the final database, the GDS, the sign-off run and the own checks, as `make eco_gds` and `make
eco_signoff NUM_CORES=14` in R25's clone and build folder. `make views` there wrote the hand-off views from the
ECO's final database, GDS and SPEF: the GDS view has the checksum of the ECO's final GDS, and the netlist views hold
the ring's two new status_skip registers (runs/r27_ring_eco.rst, section 7). R26 (runs/r26_closure.rst) is R25's route through the
closure stage, and R25 (runs/r25_peak_window.rst) the last full run from a clean clone and an empty build folder.

Its sign-off run gave SIGNOFF PASS: 29 checks passed, and lock, rebuilt, levels, faults and record were not
applicable (runs/excerpts/r27_signoff.txt). Lock compared nothing there, since the run's clone lay outside the
folder that holds the locked limits; `make eco_bench` on the same configuration in the main working tree passed lock
with 2 of 2 items. Frozen (7 of 7: no cell of R26's final database moved or resized, 180 cells added and 127 removed,
all in the ECO's lists), DRC, LVS (25 of 25), routing, antenna, equivalence with the patched copy's synthesis and with
the patched RTL (with scan_en and test_mode at 0), gate-level simulation (24 of 24), power (156.7 mW in the peak
window) and IR pass.

- **core_clk setup:** met in every mode, worst +0.026 ns in func and mbist at the slow corner (R26 +0.027 ns).
- **Hold:** met in every mode, worst +0.068 ns in shift and +0.072 ns in func and mbist at the fast corner (R26
  +0.048 ns and +0.066 ns).
- **Clocks:** every item passes; core_clk port skew in shift at the slow corner 1.003 ns of 1.2.
- **Electrical:** every item passes (28 of 28).
- **Own checks on R27's final database:** scan shift through all eight chains, BIST of all twelve SRAMs, the
  four-state run on the patched RTL, IR at the peak window (VDD 1.019% and VSS 0.885%, 1.274% and 1.106% at 1.25
  times), the pinout check and the floorplan check on the placed database pass. Electromigration fails on 1 VDD
  Metal1 rail segment at 1.062 times the bar, and the trunk-width check on 14 of 1,724 trunk nets, both as in R26.

R21 (runs/r21_shift_repair_chain.rst), the first routed run with the accumulator clear registered beside the
columns and the shift-mode repair on the routed wires in the chain, gave -0.633 ns. R19 (runs/r19_scaled_repair.rst) ran R18's route with the repair on the routed wires done again on parasitics scaled
as sign-off scales them (1.12 times the kit's nominal capacitance at the slow corner, 0.88 at the fast), and gave
-0.839 ns. R18 (runs/r18_bands_tree_routed.rst) is the routed run of the engine bands at 17% of the free height,
sg13g2_buf_8 clock tree leaves, the test clock multiplexers' clk input on the core tree's first branch net and
sg13g2_buf_8 reset fans (runs/r16_r17_bands_tree.rst), and gave -0.929 ns. R20 (runs/r20_clear_copies.rst) judged
the accumulator clear copies on R18's flow at the global route.

The previous whole run, R13 (runs/r13_routed_repair.rst), was R9's route with the repair on the routed wires; it
passed routing, DRC and LVS after its reroute with every clock net drawn again.

The RTL, the reference model and the self-checking bench are complete, and all bench runs pass under the sign-off
tool with the coverage and mutant bars met. The RTL was frozen (specification 9.7) and the outline derived from the
scan netlist at 56%, a 2,210 um core in a 2,920 um die. Three RTL changes have been made since, one for the placed
timing report (run P13), the accumulator clear copies for R18's routed report (run R20) and the BIST restart of
R25. The ring status change of R27 is a patch that the ECO applies to a copy, and rtl/ keeps the frozen RTL.

The following table gives the targets of the requirements against the measured results. Figures name the run that
made them: R27 is the ECO's sign-off run (`signoff run signoff/fbc_chip_eco.toml -j 14 --record`, build/signoff/eco)
and its own checks, R26, R25, R24, R21, R19, R18 and R13 are their sign-off runs (`signoff run signoff/fbc_chip.toml -j 14 --record`, build/signoff/full) and their own checks, R9 is the release run's `signoff run signoff/fbc_chip.toml -j 12 --record` (build/signoff/full) and its own
checks, R5 the whole sign-off run of the R5 GDS, R8 the timing sign-off run on the R8 GDS, and P and R runs are
recorded in runs/.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Capture cycles per block, dense four-pass stream | at most 1,024 | 1,024 | R5, bench workload | met |
| Longest analysis of one block | at most 2,000 core cycles | 1,984 | R5, bench workload | met |
| Bench runs on the RTL | all pass | 17 of 17 bench items on the patched copy, with the reset-and-start run (mbist_reset_start) and the BIST restart sweep in the mbist run; the frozen RTL 16 of 16 | R27 (R26, R25, R9 likewise) | met |
| Coverage of lines and branches | 90% | 99.8% lines, 99.4% branches | R27 (R5 likewise) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (mutants 24, 90 and 103 survive, each proved equivalent by `make mutant_proofs`, in files that the ECO does not touch); R5 29 of 30, 19 of 20 | R27 (R26 likewise) | met |
| Gate-level simulation, synthesized and routed netlists | all runs pass | 24 of 24 | R27 (R26, R25, R24, R21, R19, R18, R13, R9 likewise with 22) | met |
| Standard cells | about 33,000 (sign-off bar 99,000) | 97,628, buffers and ties aside (18,701 registers); 107,450 with them | P13, R5 `size` | planned size corrected, see specification 9.4 |
| Utilization of the scan netlist | 56% within 2 points (specification 9.7) | 57.0% (1.876 mm2 cells, 0.903 mm2 SRAMs, 2,210 um core, 2,920 um die); 56.0% at freeze (R2) | P13, R5 | met |
| core_clk setup, placed | WNS no worse than -0.375 ns | -0.373 ns (TNS -7.0 ns, 32 endpoints) | R5 (as R4) | met, 2 ps of margin |
| Scan, eight chains through capture and result pins | stitched, shift passes on the final netlist | 8 chains of 2,342 to 2,343 flops (18,741 with a falling-edge head register on each, 4 lock-up latches), 0 and 1 through every register; the ECO's two registers in chains 3 and 4 | R27 (R26, R25, R21, R19, R18 likewise), `make scan_shift` | met |
| Global route | no overflow | 0 | R25, the route that R26 and R27 keep (R24, R21, R17 likewise) | met |
| Detailed route | no violation | 0 after the first route, the antenna rounds and every repair's reroute, the closure stage's and the ECO's included; sign-off routing item passes | R27 (R26, R25, R24, R21, R19, R18 likewise) | met |
| core_clk setup, routed, every mode | 0 | +0.026 ns in func and mbist, engine 0's labeler; R26 +0.027 ns, R25 -0.403 ns, R24 -0.201 ns, R21 -0.633 ns, R19 -0.839 ns, R18 -0.929 ns, R13 -2.061 ns, R9 -3.395 ns | R27 | met |
| Hold, routed, every mode | 0 | +0.068 ns in shift, +0.072 ns in func and mbist, at the fast corner; R26 +0.048 ns and +0.066 ns, R25 -0.050 ns and -0.002 ns, R24 met everywhere (worst +0.057 ns), R21 shift -0.010 ns, R19 -0.431 ns, R13 -2.195 ns | R27 | met |
| cap_clk setup, routed | 0 | met at sign-off; R18 +1.794 ns, R13 -0.025 ns | R27 (R26, R25, R24, R21, R19 likewise) | met |
| Scan-in bound, func and mbist | 7.5 ns from each scan-in pad | chain 3 at +0.365 ns in sign-off's setup reports, the tightest, as in R26; R24 chain 2 at +0.284 ns, R21 -0.416 ns (a shift-mode hold delay cell), R19 +0.101 ns | R27 | met |
| Constraints of every mode | sdc, constrained, exceptions | pass | R27 (R26, R9 likewise) | met |
| Clock trees, trunks at twice minimum width | every trunk piece | 14 of 1,724 trunk nets keep a narrow Metal2 piece after the trunk stage; R26 14, R25 16, R24 18, R21 151 before the stage | R27, `make trunk_width` | open |
| Antennas | clean | no net over the ratio after two rounds in the route (76 nets, 5), two in the repair (33, 2) and one in the shift-mode repair (9) in R25, none needed after the closure stage's and the ECO's reroutes; sign-off antenna item passes | R27 | met |
| DRC of the GDS | clean | the kit's deck clean (its extra rules left out); TM2.bR broken by 2 spaces of 3.00 um over 2,245.44 um between the core rings' north and south sides on TopMetal2, which the kit's deck does not find (the same rings from R1 on) | R27 (R26, R25, R24, R21, R19, R18, R13, R9 likewise); the spaces measured in P14 | open |
| TopMetal2 space beside wide lines (TM2.bR as the kit's rule table states it) | no space under 5.0 um beside a line wider than 5.0 um over more than 50 um | 0 with the ring sides moved by the final stage, on the placed database and on a detailed route without the later stages; 2 (the ring sides above) with the final stage of R27 on the placed database | P14, `make wide_space` | met on P14; not yet run on the delivered chip |
| LVS of the GDS | clean | 25 of 25 items | R27 (R26, R25, R24, R21, R19, R18, R13, R9 likewise) | met |
| Static IR drop at 1.25 times peak current | at most 2% per rail | VDD 1.274%, VSS 1.106% at the peak window (at the peak itself 1.019% and 0.885%); R26 and R25 the same, R24 1.208% and 0.989% on the whole run's average | R27, `make grid_reports` | met |
| Electromigration at 1.25 times peak current | under half the LEF DC limit | 1 VDD Metal1 rail segment at 1.062 times the bar (0.187 mA in 0.44 um at 1,782.9, 994.1), at the peak window, where seven sg13g2_buf_16 clock tree buffers stand within 50 um on its two rows beside engine 1's summary SRAM; every other layer passes; R26 and R25 the same, R24 1.013 on 2 segments on the whole run's average, R21 1.025 on 7 | R27, `make em` | open |
| Memory BIST on the final netlist, through the ring | all 12 SRAMs pass | 12 of 12, and a stuck bit fails its SRAM alone | R27 (R26, R25, R21, R19 likewise), `make bist_netlist` | met |
| No unknown control output after reset (four-state) | none | none, on the patched RTL | R27 (R26, R25, R21, R19 likewise), `make xprop` | met |
| Sign-off in every mode (func, shift, mbist) | SIGNOFF PASS | SIGNOFF PASS of signoff/fbc_chip_eco.toml: 29 checks passed, five not applicable; lock 2 of 2 in the main working tree; R26 SIGNOFF PASS, R25 SIGNOFF FAIL, R24 SIGNOFF OPEN | R27 | met |

R27's `make eco_gds NUM_CORES=14` and `make eco_signoff NUM_CORES=14` in R25's build folder ran from 10:29:45 (runs/r27_ring_eco.rst): 3 min of copy and synthesis of the patched RTL, 28 min of the ECO script, 2 min of trunk stage and final database, 9 min of GDS, 5 min of routed reports and 78 min of sign-off run; the own checks ran beside it from a second clone. R26's `make signoff NUM_CORES=14` in R25's build folder ran from 06:41:06 (runs/r26_closure.rst): 33 min of the closure stage, 2 min of trunk stage and final database, 11 min of GDS, 7 min of routed reports and 71 min of sign-off run; the own checks ran beside its LVS from a second clone. R25's `make signoff NUM_CORES=14` ran from 22:14:28 to the end of its own checks, in four commands split between stages (runs/r25_peak_window.rst): 25 min to the repair on the global route, 95 min of detailed routing, 80 min of repair on the routed wires, 72 min of shift-mode repair, 4 min of the long_wires stage, 12 min to the GDS, 4 min of routed reports and 86 min of sign-off run; the own checks ran beside its LVS from a second clone. R24's `make signoff NUM_CORES=14` ran from 06:00:57 to the end of its own checks, in two commands split at the final stage (runs/r24_weak_stages.rst): 35 min to the repair on the global route, 117 min of detailed routing, 100 min of repair on the routed wires, 88 min of shift-mode repair (the last three beside probes and a CI run), then the trunk stage, the GDS, the sign-off run (about 60 min) and the own checks. R21's second `make signoff NUM_CORES=14` took 3 h 52 min from the repair on the global route on: 77 min of detailed routing, 31 min of repair on the routed wires, 58 min of shift-mode repair, 7 min to the GDS and 58 min of routed reports, sign-off run and own checks; the stages before it took 18 min. R19's took 1 h 54 min from the repair on the routed wires on. R18's took 3 h 6 min from the detailed route on: 80 min of detailed routing with three
antenna rounds, 39 min of repair on the routed wires, the GDS, about 45 min of sign-off run and the own checks. R17's stages
before it ran at 3 and 2 threads in about 55 min. R9 ran commit d678ce3 from a clean clone and an empty build folder as one `make signoff NUM_CORES=12`: 4 h 16 min to
the GDS (2 h 01 min of detailed routing and 1 h 29 min of antenna rounds) and 46 min of sign-off run; the whole
command's wall time is in runs/r9_release.rst. R5 ran commit 797b174 with the bench blocks of commit 2082a9d, from an
empty build folder: the stages of `make signoff` took 3 h 19 min to the GDS (2 h 36 min of it in detailed routing) and the sign-off run 67 min at 5 jobs
(runs/r5_clean_rebuild.rst). Earlier runs: R4 ran the current RTL with the flow of commit 447de75, R3 with that of
commit 91cf81a, R2 the frozen RTL (commit 4252750), R1 the P7 netlist (RTL of commit 661c630).

## Known weaknesses

These were found by reading the RTL against the specification, in the runs or by the checks, and are not yet fixed:

- The test of a datapath reset and BIST start in one write (mbist_reset_start) tries three fixed moments with the
  chip idle and three with the word counter within a block, at capture clocks of 10 and 20 ns, with clean memories.
  A moment between them, the phase of the capture clock against the status handshake, a stopped capture clock,
  fail bits and a write while BIST is requested but not yet running are not tried. On the frozen ring the run's
  messages at 20 ns depend on what the 10 ns half left behind.
- The bench's runs take 48 s to 62 s in all with the new run, over the 40 s that the sign-off command names as the
  point where gate-level simulation and mutants grow slow.
- The ECO's hold step puts a delay cell ahead of every endpoint under 0.08 ns at the fast corner, read on the wires
  before the patch. Its 31 delay cells all went to endpoints outside the patch (engine 1's column lines and cluster
  SRAM, and scan inputs), which raised the worst hold from +0.048 ns to +0.068 ns.
- The patched copy's synthesis differs from the frozen RTL's in the cells of 18 modules that the patch does not
  touch, while two syntheses of the same copy in two folders give one netlist; the equivalence check proves the
  ECO's final netlist against the copy's netlist, and the cause was not looked into.
- The final database holds 9 nets of engine 0's labeler with no pin, port or wire, left by R26's closure stage when
  it took buffers out; the view checks count them apart. `make views_bad` has no failing case for the GDS, netlist
  and SDC checks of the views.
- fbc_chip:drc:rule/TM2.bR: R27's GDS, the delivered one, has the core rings' north and south sides on TopMetal2 as
  10 um lines 3.00 um apart over 2,245.44 um, at (1,459.92, 339.82) and (1,459.92, 2,578.34), where the kit's rule
  asks for 5.0 um (the figures are P14's, with R27's final stage on the placed database). The final stage moves the
  outer ring's two sides out by 2 um from commit 4aacf1e on, which P14 measured on the placed database and on a
  detailed route without the later stages; the delivered chip has not been built with it, and the grid's
  electromigration and IR were not run on it. Sign-off's DRC
  item runs the kit's deck, which finds a narrow TopMetal2 line beside a wide one but not two wide lines side by
  side, so it passes either way; `make wide_space` stands in for that case.
- The floorplan check stops on a routed database at its signal-wire item, since it asks a wire for its shapes with a
  call that the database does not have; it runs on the placed database, which is what CI and the runs give it.
- If an overflow drops word 1023 of a block, the block stays open until its engine gets another word 0, and records
  and BIST wait until a datapath reset.
- A datapath reset during BIST leaves the fail bits undefined, and the six done bits are set together at the end, not
  one per SRAM.
- A datapath reset written while the previous one's handshake closes is lost (only with cap_clk stopped).
- After a datapath reset cap_ready can be 1 while words are still discarded up to the next block boundary, and
  res_data keeps its last byte.
- Two mutants of R5's run survive (24 and 90 in its mutants.csv), and `make mutant_proofs` proves both
  equivalent by k-induction on the labeler in SymbiYosys, with the kit's clock gate modelled as a latch and an AND.
  Mutant 90 holds labels_clear at 0 in the pair_label write. The proof shows that labels_clear and the pair write
  are never high together, for any inputs. Mutant 24 drops the reset of pair_label. The proof shows that every pair
  label that the head takes with its valid flag was written since the last reset. It holds in functional mode only
  and assumes three guarantees of the engine without proving them: test_mode low, row_mask and occupancy held from
  the labeler's start until it is idle again, and no start within 8 cycles of the labeler becoming idle. That a
  label taken without its valid flag reaches no output is read from the RTL, not proved. `make mutant_proofs_bad`
  runs both proofs on copies of the RTL broken so that each invariant fails, and each fails its induction. `make
  mutant_proofs_reach` covers the pair reads under the same assumptions (40 cycles deep, about ten minutes). None
  of these targets is part of `make ci`. The equivalence table's compare-root mutant is caught by the case
  alias_after_two_merges.
- Mutant 103 of R25's mutant run moves the column accumulators' clear from pass cycle 2 to cycle 1, and `make
  mutant_proofs` proves it equivalent by k-induction. No row reaches the accumulators before cycle 3 and their load
  values are settled from cycle 1, so a set cleared a cycle early holds the same column lines and line count wherever
  the pass control reads them (pass end and decide). The proof holds in functional mode and takes the engine's start
  from idle, its threshold loading and the row unit's first register as given; that nothing else reads the
  accumulators is read from the RTL, not proved. It runs once per 16-column group and once for the line count, about
  3 minutes in all, and `make mutant_proofs_bad` sees it fail when the clear is moved onto the first row's cycle.
- The bench's runs take 27 to 56 s of simulation, depending on the machine's load (53 s in build/signoff/r3_function),
  against the 40 s that the sign-off tool asks for.
- The clock tree builder puts clock gates and SRAMs on an earlier branch, which gives 1.6 ns of setup skew between a
  column register and its gate in R1.
- Nets with pins on both sides of an SRAM row are routed round the row's end, which placement does not see; this
  made R1's routed setup 6 ns worse than after the tree. The central fence keeps each unit on one side, but cells
  beside the summary SRAM and above the cluster SRAM still reach their band only across bank 1 (R2).
- The placer counts all SRAMs and their keep-out blockages into the central fence's area, so the fence must be far
  larger than its cells. At 204 um the engine bands' rows were 80% full after routing (R13); at 247 um (R18) the
  central band holds the worst labeler paths of the global route instead.
- The clock trees reach the SRAM clock pins up to 2.99 ns before the last registers (R3; 3.45 ns in R2).
- The channels beside bank 1 and the cluster rows are kept for wires by taking their rows out, so the engine band's
  cells stand at a minimum density of 0.75 in global placement (R4).
- The reroutes of the repairs on the routed wires can lengthen a net well past its first route, after the repair has
  read that route: R25's took a row-unit net from 0.104 pF to 0.483 pF (-6.245 ns). The long_wires stage after the
  shift-mode repair mends only drivers over 1.0 ns of slew on failing paths, and why the reroute lengthened the net
  was not found.
- The closure stage (R26) reads the shift mode on the parasitics from before its edits, so its list of shift-mode
  hold endpoints is an estimate; it moved engine 0's live_clk gate only, and engine 1's keeps 30 registers over the
  stage's bound with no earlier leaf within 200 um. Setup is met by 0.027 ns, so any change to a stage before the
  closure stage needs the whole run again.
- The tree stage's SRAM clock buffers can load a tree net with a long wire: in R25 clknet_5_15_0_clk_core measured
  2.26 mm for eight loads, with 0.513 ns of slew at its leaf buffers' inputs, which the closure stage works around
  for the clock gate behind it and does not mend.
- The trunk stage widens only where the kit's spacing allows, and leaves 14 trunk nets with a narrow Metal2 piece (R26). 49 of the
  widened pieces in the probe on R24's route stand 0.275 to 0.28 um from another net, inside the kit's rules but
  below the trunk rule's 0.42 um spacing. The router's own DRC check cannot see the widening; sign-off's DRC passes.
- The placement and global-route stages time on the kit's nominal layer values, while sign-off's slow corner takes
  1.12 times the capacitance: R21 went from -0.245 ns at the global route to -1.195 ns on the routed wires before
  their repair.
- The repair on the global route does not repair setup or hold; the repair on the routed wires (`make eco`) does, by
  sizing and hold buffers only, and it repairs the functional mode only. Up to R18 it read nominal parasitics, 0.45
  ns better than sign-off's slow corner; from commit 35d504a (R19) it reads them scaled per corner as sign-off does. Its reroute draws every clock net with a
  non-default rule again whole. The router of its session keeps a moved cell's supply metal at its old place, so a
  short can stay in the router's count that the sign-off routing and DRC items do not find (R13: one marker, routing
  and DRC pass); a route that would repeat the same markers is not retried.
- Make targets of one build folder must not run side by side: both rewrite the content stamps and can leave one
  truncated, which reruns the stages behind it (seen in R5).
- The ring_clk pad drives about 1 mm of wire to its test clock multiplexer with no buffer (R17's placement: 0.634 ns
  of slew at the slow corner on placement parasitics; R21 has the same floorplan and was not measured). The
  multiplexer input is not a register clock pin, and sign-off's clock slew item passes on R18, R19 and R21.
- The buffers beside the SRAMs are kept from setup repair, so they stay at sg13g2_buf_4 however long their nets are.
- The electromigration check reads the via limits per cut (specification 9.6) and shares an array's current evenly
  over its cuts; uneven sharing inside an array is not modelled. The IR analysis merges abutting boxes of a layer,
  so some of its segments slant from one box into the next (31 on VSS TopMetal2 in R5, from the top strap into the
  north ring); such a segment is judged at the narrowest side of the boxes that it crosses. The pad ring's own rails
  inside the pad cells are the kit's metal and are not judged.
- The trunk-width check takes touching pieces at the default width, and pieces joined by a via, as one chain. A chain
  with an end inside a cell of its net counts as pin access when its pieces add up to at most 5 um. The corners
  where pieces overlap are counted in both, so a chain is measured up to 0.2 um per joint longer than its metal.
- The cap domain's registers show two clocks in `check_setup -multiple_clock` although case analysis selects the
  capture clock at the test multiplexer; this was not explained.

The sign-off configuration sets decks.extra_rules = false, so the kit's extra DRC rules are left out of every run, as a
release run leaves them out above 10,000 cells. On R1's GDS they took 2 h 40 min and gave no marker.

Sign-off's DRC item runs the kit's KLayout deck, whose check of TM2.bR does not find two TopMetal2 lines wider than 5
um side by side under 5 um (on the test pattern of `make wide_space_bad` it finds the narrow line beside a wide one and
not the two wide lines). The own check `make wide_space` (checks/drc/check_wide_space.py) stands in for that rule on
the final GDS, with the rule's values read from the kit. It belongs to the own checks of `make signoff`, and its
failing case runs in `make ci`.

## Tools

The project needs the tools installed on the `chip` machine image, used where they lie:

| Tool | Use |
|---|---|
| `signoff` | the sign-off command; only its SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis with Yosys and the flow's scripts |
| `openroad` | the project's own floorplan, grid, scan and placement stages (flow/scripts) |
| Verilator, Icarus Verilog | benches |
| Python 3 with pytest | reference model and its tests |
| KLayout (`klayout`) | GDS stream, seal ring and fill, the TopMetal2 space check and its test pattern |
| IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAMs, pads |

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it as `make -j3 --output-sync=target ci NUM_CORES=6`): model tests, case files, unit benches, bench, coverage and mutants under `signoff`, the four-state run, the flow through placement and scan stitching, `signoff run --early`, the floorplan and placement checks, shift simulation, the scan enable trace and BIST on the synthesized netlist, each own check with its failing case (that of the TopMetal2 space check on its own test pattern), and the ECO's bench with its failing case. CI's run of commit 44f782a from a fresh clone with an empty HOME passed in 629 s; `.ci/run` on a fresh clone of commit 8d69a1c with an empty HOME, run here, passed in 1,486 s |
| `make bench` | `signoff run signoff/fbc_chip.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan and pad ring, macro placement, scan replacement, power grid, global and detailed placement |
| `make check_floorplan` | utilization, macro orientation and keep-outs, pad sides and routing layers of the placed database |
| `make scan_stitch scan_shift` | eight scan chains stitched after placement, and shift simulation through every chain |
| `make scan_enable` | every scan flop's SCE traced to the scan_en pad, the proof behind the scan data bound of the at-speed modes |
| `make channel_buffers cts shift_hold global_route grt_repair detail_route final gds` | the back-end stages: buffers beside the SRAMs on nets across them, clock trees with setup and hold repair, hold repair in shift mode, global route with antenna diodes, repair on the global route, detailed route, final database with the outer core ring's north and south sides moved out to 5 um from the inner one and the strap-to-ring bridges, GDS with seal ring, TopMetal fill by the kit's filler, Metal1 to Metal5 fill and Activ and GatPoly fill in tiles |
| `make eco` | slew, setup and hold repair on the routed wires, with their parasitics extracted in a session of their own and scaled per corner as sign-off scales them, and the reroute of the changed nets and of every clock net with a non-default rule (5_3_eco.odb). `make eco_shift`: after it, the drivers of pins that the extracted wires put over a slew or capacitance limit sized up, the shift mode's hold repair on the routed wires and the reroute of the changed nets (5_4_eco_shift.odb). `make long_wires`: on the extracted wires after both repairs, each driver on a failing setup path with over 1.0 ns of output slew buffered or sized up, and the changed nets routed again (5_4_long_wires.odb). `make closure`: on the extracted wires, runs of three or more single-load buffers within 40 um on failing setup paths taken out where the hold slack at their end exceeds their fast-corner delay by 0.15 ns, the clock pin of each gate whose registers arrive over 0.95 ns after core_clk's mean moved to an earlier leaf net of the main tree within 200 um, a delay cell ahead of each endpoint under 0.04 ns of hold at the fast corner in the functional and shift modes, and the changed nets routed again (5_4_closure.odb). `make trunk_widen`: the narrow trunk pieces of chains over the trunk-width check's pin access allowance redrawn on the trunk rule where the kit's spacing allows, with no reroute (5_5_trunk_widen.odb), which `make final` reads |
| `make clock_groups` | clock arrival per sink group (SRAMs, clock gates, free and gated registers, lock-up latches) after the tree and on the routed wires |
| `make pinout pinout_check` | the pad table doc/pinout.rst from the final database that `make signoff` judges (build/eco/flow/results/final.odb), and the pads held against the pin plan of specification section 5 |
| `make views` | hand-off views into build/views from the final database, GDS and routed SPEF that `make signoff` judges (build/eco/flow/results): GDS, LEF abstract, netlists, Liberty and SPEF at three corners, SDC per mode (doc/views.rst) |
| `make mutant_proofs` | induction proofs behind the three surviving mutants, two in the labeler and one in the pass control |
| `make signoff` | the frozen flow to the closure stage, the ring status ECO (`make eco_layout`), the stages after it to the GDS in build/eco/flow (`make eco_gds`), `signoff run signoff/fbc_chip_eco.toml` on it into build/signoff/eco, then the own checks (scan shift and BIST on the final netlist, four-state run on the patched RTL, electromigration, grid reports, trunk widths, TopMetal2 space beside wide lines, pinout). DELIVERED_FLOW and DELIVERED_SIGNOFF in the Makefile name these two folders once, for this target and for every hand-off target below |
| `make signoff_frozen` | the whole frozen flow to GDS in build/flow, `signoff run signoff/fbc_chip.toml` on it into build/signoff/full, then the own checks on that database and run, without the ECO |
| `make eco_source eco_layout` | the patched copy of rtl/ and tb/ in build/eco/source, its synthesis in build/eco/flow, the cone list and the ECO script on the closure stage's database (build/eco/flow/results/5_4_closure.odb) |
| `make eco_bench` | `signoff run signoff/fbc_chip_eco.toml --only lock,design,bench` on the patched copy |
| `make eco_bench_frozen_bad` | the reset-and-start run alone on the patched bench with the frozen ring, which must fail |
| `make wide_space` | TM2.bR as the kit's rule table states it, on the final GDS that `make signoff` judges (build/eco/flow/results/final.gds): every TopMetal2 space under 5.0 um over a run of more than 50 um beside a line wider than 5.0 um; `make wide_space_bad` runs it on a test pattern with two such spaces and on a missing GDS |
| `make grid_reports` | the hand-off electromigration report (worst ten items of each layer, every pad connection) and static IR report of the grid at 1.25 times peak current, from the analysis of `make signoff`'s sign-off run (build/signoff/eco: its current and voltage files and the database it read), in build/checks/grid_em.rpt and grid_ir.rpt |
| `make cases` | regenerates tests/cases/ from the model |

build/ is made by the flow; it may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench and the SRAM models with fault injection |
| model/ | the reference model and the case generator |
| tests/ | case files (generated), model tests and unit benches |
| flow/ | ORFS settings, constraints by mode, scripts of every stage from floorplan to GDS, floorplan check |
| checks/ | own checks: scan shift, BIST on the netlist, four-state run, electromigration and IR reports of the grid, trunk widths, TopMetal2 space beside wide lines |
| eco/ | the ring status ECO: RTL and bench patches, cone list, layout script, make rules and the patched copy's design file |
| signoff/ | sign-off configurations of the frozen chip and of the ECO, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, pinout, hand-off views and release notes |
| runs/ | runs table, run records, layout picture and report excerpts |
