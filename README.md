# harmotome-fbc

fbc_chip is a fail-bitmap signature classifier for the fail-capture board of a memory wafer tester. It takes blocks of
256 rows by 128 columns on a 32-bit, 100 MHz capture port, finds row and column lines in up to four projection passes,
labels the remaining fail bits into 8-connected clusters, and sends single-bit, pair, row, column, cross and block
signatures as 6-byte records on an 8-bit result port. Two analysis engines, each with six SRAMs, run at 133 MHz. The chip
is built flat in IHP SG13G2 inside a 64-pad ring. The specification is in doc/specification.rst and the port, register
and record definitions are in doc/interface.rst.

![Placed fbc_chip, run R4: the channels without rows beside bank 1 and the cluster rows are hatched](runs/img/placed_r4.png)

## Status

The chip is NOT signed off. The RTL, the reference model and the self-checking bench are complete, and all eleven bench
runs pass under the sign-off tool with the coverage and mutant bars met. The RTL was frozen (specification 9.7) and
the outline derived from the scan netlist at 56%, a 2,210 um core in a 2,920 um die. One RTL change has been made
since, for the placed timing report: with it, placed core_clk timing meets the allowance, -0.279 ns against
-0.375 ns with 2 failing endpoints (run P13), and the scan netlist stays at 57.0% of the core. The flow builds the
full chip (two engines, twelve SRAMs, about 97,600 standard cells) on its designed floorplan with a central placement
fence, stitches eight scan chains, builds the clock trees and repairs hold in every mode, and reaches a GDS with seal
ring and metal, Activ and GatPoly fill.

The frozen RTL with its chains (run R2, before the change) and the current RTL in run R3 stopped at global routing,
which did not converge (runs/r2_fenced_tree.rst, runs/r3_cluster_row.rst). In R3 the placer filled the channels
beside bank 1 and the cluster rows with the column accumulators, and the nets across bank 1 and the tree's wires met
there. Run R4 takes the rows out of those channels, except a strip at each SRAM end, and puts the buffer of each net
across an SRAM row at the channel's far mouth (runs/r4_channels.rst). Its global route after the tree converged with
no overflow after 28 extra iterations, and it went on to detailed routing. The older routed run R1 (without chains)
and its sign-off groups, including its DRC and LVS decks, are recorded in runs/r1_first_pass.rst. Every open item
stands in signoff/pending.

The following table gives the targets of the requirements against the measured results. Figures name the run that
made them: "bench" is `signoff run signoff/fbc_chip.toml --only lock,design,bench,coverage,mutants,size` on the
current RTL, P and R runs are recorded in runs/.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Capture cycles per block, dense four-pass stream | at most 1,024 | 1,024 | bench, workload | met |
| Longest analysis of one block | at most 2,000 core cycles | 1,984 | bench, workload | met |
| Bench runs on the RTL | all pass | 16 of 16 bench items (53 s of simulation) | bench (build/signoff/r3_function) | met |
| Coverage of lines and branches | 90% | 99.8% lines, 99.4% branches | bench | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | bench (build/signoff/r3_function) | met |
| Standard cells | about 33,000 (sign-off bar 99,000) | 97,628, buffers and ties aside (18,701 registers) | P13, `--only size` | planned size corrected, see specification 9.4 |
| Utilization of the scan netlist | 56% within 2 points (specification 9.7) | 57.0% (1.876 mm2 cells, 0.903 mm2 SRAMs, 2,210 um core, 2,920 um die); 56.0% at freeze (R2) | P13, R2 | met |
| core_clk setup, 7.5 ns, slow corner, placed | WNS no worse than -0.375 ns | -0.279 ns (TNS -0.33 ns, 2 endpoints); -1.414 ns in P12 and -2.036 ns in R2 before the change | P13 | met at placement, 0.096 ns of margin |
| cap_clk and ring_clk setup, placed | 0 | +2.41 ns, +17.5 ns | P13 | met at placement |
| Scan, eight chains through capture and result pins | stitched, shift passes | 8 chains of 2,337 to 2,338 flops (18,701, 5 lock-up latches), 0 and 1 through every register; every SCE on scan_en | P13, `make scan_shift scan_enable` | met before the tree |
| core_clk setup, placed | WNS no worse than -0.375 ns | -0.373 ns (TNS -7.0 ns, 32 endpoints) with the engine bands at 204 um and the channels beside bank 1 without rows (R3: -0.654 ns) | R4 | met, 2 ps of margin |
| core_clk setup after the tree, placement parasitics | 0 | -0.679 ns (R3: -0.672 ns); -1.890 ns (TNS -298.9 ns, 744 endpoints) on global-route parasitics after route repair | R4 | open |
| Hold in shift mode after the tree | 0 | -3.028 ns to +0.038 ns with 1,713 buffers (R3: -0.002 ns) | R4 | met after the tree |
| Constraints of every mode | sdc, constrained, exceptions | pass | R3 tree, `signoff run --early` | met before routing |
| Global route | no overflow | 0 after 28 extra iterations (15 min 47 s); R3 did not converge in 60 | R4 | met |
| Clock trees, trunks at twice minimum width | every trunk piece | 131 of 1,612 trunk nets with default-width pieces | R1, `make trunk_width` | open |
| core_clk setup, routed | 0 | -8.19 ns (older netlist, no chains) | R1 | open |
| Routing, antennas | clean | 0 router markers; 7 antenna nets | R1 | open |
| DRC of the GDS | clean | 66 markers on R1: metal density in 800 um windows, TopMetal2 spacing at a supply pad pair, Activ and GatPoly density. All three are addressed in the flow since (fill of every layer, a strap-to-ring bridge); on R1's routed results the new fill gives no marker of the kit's fill table and density deck | R1, fill on a copy of R1 | open until a GDS of the current RTL is checked |
| LVS of the GDS | clean | all items pass | R1 | met on R1 |
| Static IR drop at peak workload | at most 1.6% | sign-off ir passed | R1 | met on R1 |
| Electromigration at 1.25 times peak current | under half the LEF DC limit | Metal1 rails at 2.63 times the bar near the west and east core edges; all other layers pass | R1, `make em` | open |
| Memory BIST on a netlist, through the ring | all 12 SRAMs pass | 12 of 12 on the synthesized netlist | CI, `make bist_netlist` | met on the synthesized netlist |
| No unknown control output after reset (four-state) | none | none in 19,691 samples | CI, `make xprop` | met |
| Sign-off in every mode (func, shift, mbist) | SIGNOFF PASS | not run on the current RTL; failing items of R1 in signoff/pending | R1 | open |

The bench figures come from commit df463d6, the current RTL. P13 placed that RTL with the flow of commit c5af5c6, and
a fresh clone of df463d6 (the CI run, 8 threads, scan data bound included) placed it to the same timing figures.
R4 ran the current RTL with the flow of commit 447de75, R3 with that of commit 91cf81a. R2 ran the frozen RTL (commit 4252750) with the flow of commit ee07591 and the constraints of 85bcc30 (the scan data
bound was added to the at-speed modes after its tree stage). R1 ran the P7 netlist (RTL of commit 661c630).

## Known weaknesses

These were found by reading the RTL against the specification, in the runs or by the checks, and are not yet fixed:

- If an overflow drops word 1023 of a block, the block stays open until its engine gets another word 0, and records
  and BIST wait until a datapath reset.
- A BIST start written during a running BIST briefly clears E*_BIST and STATUS[3:2]; in the last 0.3 us of a BIST it
  loses the results and leaves BIST requested until a datapath reset.
- A datapath reset during BIST leaves the fail bits undefined, and the six done bits are set together at the end, not
  one per SRAM.
- A datapath reset written while the previous one's handshake closes is lost (only with cap_clk stopped).
- After a datapath reset cap_ready can be 1 while words are still discarded up to the next block boundary, and
  res_data keeps its last byte.
- Two mutants survive and are argued to be equivalent: the labeler's pair_label buffer without reset, whose entries
  are always written before they are read, and its clear term stuck at 0, since no label is written in the clear
  cycle. For the second, a one-step induction with Yosys showed that the clear and the label write are never both
  high out of reset (registers on gated clocks taken as free inputs); that proof is not part of the repository. The
  first is argued only. The equivalence table's compare-root mutant is caught by the case alias_after_two_merges.
- The bench's runs take 27 to 56 s of simulation, depending on the machine's load (53 s in build/signoff/r3_function),
  against the 40 s that the sign-off tool asks for.
- The clock tree builder puts clock gates and SRAMs on an earlier branch, which gives 1.6 ns of setup skew between a
  column register and its gate in R1.
- Nets with pins on both sides of an SRAM row are routed round the row's end, which placement does not see; this
  made R1's routed setup 6 ns worse than after the tree. The central fence keeps each unit on one side, but cells
  beside the summary SRAM and above the cluster SRAM still reach their band only across bank 1 (R2).
- The placer counts all SRAMs and their keep-out blockages into the central fence's area, so the fence must be far
  larger than its cells and the engine bands are only 204 um high.
- The clock trees reach the SRAM clock pins up to 2.99 ns before the last registers (R3; 3.45 ns in R2).
- The channels beside bank 1 and the cluster rows are kept for wires by taking their rows out, so the engine band's
  cells stand at a minimum density of 0.75 in global placement (R4).
- In the at-speed modes every scan data pin is bounded to one core period from launch. The paths from cap_data to
  the chains' first scan data pins carry the hold buffers of both the functional and the shift-mode repair (up to
  seven delay cells, 5.1 ns), so that bound fails by 3.5 ns and the capture FIFO's input registers on the same nets
  by 0.9 ns (R4, global-route parasitics).
- The pass control's accumulator clear reaches the 128 columns of an engine through some 25 buffers and gates, which
  is the worst core_clk path on the global route (R4, -1.890 ns).
- The buffers beside the SRAMs are kept from setup repair, so they stay at sg13g2_buf_4 however long their nets are.
- The electromigration check reads the via limits per cut (specification 9.6) and shares an array's current evenly
  over its cuts; uneven sharing inside an array is not modelled.
- The trunk-width check counts a narrow piece of at most 5 um that ends in a pin of its net as pin access.
- The cap domain's registers show two clocks in `check_setup -multiple_clock` although case analysis selects the
  capture clock at the test multiplexer; this was not explained.

The sign-off configuration sets decks.extra_rules = false, so the kit's extra DRC rules are left out of every run, as a
release run leaves them out above 10,000 cells. On R1's GDS they took 2 h 40 min and gave no marker.

## Tools

The project needs the tools installed on the `chip` machine image, used where they lie:

| Tool | Use |
|---|---|
| `signoff` | the sign-off command; only its SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis with Yosys and the flow's scripts |
| `openroad` | the project's own floorplan, grid, scan and placement stages (flow/scripts) |
| Verilator, Icarus Verilog | benches |
| Python 3 with pytest | reference model and its tests |
| IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAMs, pads |

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case files, unit benches, bench, coverage and mutants under `signoff`, the four-state run, the flow through placement and scan stitching, `signoff run --early`, the floorplan and placement checks, shift simulation, the scan enable trace and BIST on the synthesized netlist, each own check with its failing case |
| `make bench` | `signoff run signoff/fbc_chip.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan and pad ring, macro placement, scan replacement, power grid, global and detailed placement |
| `make check_floorplan` | utilization, macro orientation and keep-outs, pad sides and routing layers of the placed database |
| `make scan_stitch scan_shift` | eight scan chains stitched after placement, and shift simulation through every chain |
| `make scan_enable` | every scan flop's SCE traced to the scan_en pad, the proof behind the scan data bound of the at-speed modes |
| `make channel_buffers cts shift_hold global_route grt_repair detail_route final gds` | the back-end stages: buffers beside the SRAMs on nets across them, clock trees with setup and hold repair, hold repair in shift mode, global route with antenna diodes, repair on the global route, detailed route, final database with the strap-to-ring bridges, GDS with seal ring, TopMetal fill by the kit's filler, Metal1 to Metal5 fill and Activ and GatPoly fill in tiles |
| `make FLOW_BUILD=build/flow signoff` | the whole flow to GDS, `signoff run` on it, then the own checks (scan shift and BIST on the final netlist, four-state run, electromigration, trunk widths) |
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
| checks/ | own checks: scan shift, BIST on the netlist, four-state run, electromigration, trunk widths |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | runs table, run records, layout picture and report excerpts |
