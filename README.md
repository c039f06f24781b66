# harmotome-fbc

fbc_chip is a fail-bitmap signature classifier for the fail-capture board of a memory wafer tester. It takes blocks of
256 rows by 128 columns on a 32-bit, 100 MHz capture port, finds row and column lines in up to four projection passes,
labels the remaining fail bits into 8-connected clusters, and sends single-bit, pair, row, column, cross and block
signatures as 6-byte records on an 8-bit result port. Two analysis engines, each with six SRAMs, run at 133 MHz. The chip
is built flat in IHP SG13G2 inside a 64-pad ring. The specification is in doc/specification.rst and the port, register
and record definitions are in doc/interface.rst.

![Placed fbc_chip](runs/img/placed.png)

## Status

The RTL, the reference model and the self-checking bench are complete, and all eleven bench runs pass under the
sign-off tool, with the mutant bars met. The chip is synthesized at full size (two engines, twelve SRAMs, 96,899
standard cells) and placed on its designed floorplan in a trial outline. It is NOT signed off. Placed core_clk timing
misses by 2.71 ns, against an allowance of 0.375 ns, in the labeler's row prefetch, the rule unit's step and the pass
counter. Clock trees, scan stitching, hold repair, routing, GDS and the full sign-off run have not been done.

The following table gives the targets of the requirements against the measured results. Figures name the run that
made them: "bench" is `signoff run signoff/fbc_chip.toml --only lock,design,bench,mutants`, P1 to P7 are placement runs
recorded in runs/.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Capture cycles per block, dense four-pass stream | at most 1,024 | 1,024 | bench, workload | met |
| Longest analysis of one block | at most 2,000 core cycles | 1,984 | bench, workload | met |
| Bench runs on the RTL | all pass | 11 of 11 | bench | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | bench | met |
| Constraints in every mode and corner, placed | lock, sdc, constrained, exceptions pass | 4 of 4 passed (SIGNOFF PARTIAL) | `signoff run --early` on P5 | met |
| Standard cells | about 33,000 (sign-off bar 99,000) | 96,899 | P3 | planned size corrected, see specification 9.4 |
| Utilization of the trial core | 56% | 57.2% (2,210 um core, 2,920 um die) | P7 | trial outline; fixed at RTL freeze |
| core_clk setup, 7.5 ns, slow corner, placed | WNS no worse than -0.375 ns | -2.71 ns (TNS -464 ns, 626 endpoints) | P7 | open |
| Label merge loop, placed | as core_clk | +0.49 ns | P7 | met at placement |
| Row bus (SRAM read registers to row unit), placed | as core_clk | +4.35 ns | P7 | met at placement |
| cap_clk setup, 10 ns, placed | 0 | +2.14 ns | P7 | met at placement |
| ring_clk setup, 40 ns, placed | 0 | +17.1 ns | P7 | met at placement |
| Hold, fast corner, placed | 0 | -0.29 ns core_clk, before hold repair | P7 | open |
| Result port, 7.0 ns of 15 ns | 0 | not judged before the clock tree | - | open |
| Reset recovery, placed | 0 | -0.80 ns | P7 | open |
| Scan, eight chains through capture and result pins | stitched | 16,708 flops replaced, chains not stitched | P7 | open |
| Clock trees, trunks at twice minimum width | built and reported | not built | - | open |
| Routing, DRC, LVS, antennas | clean | not run | - | open |
| Static IR drop at peak workload | at most 1.6% | not run | - | open |
| Electromigration at 1.25 times peak current | under half the LEF DC limit | not run | - | open |
| Sign-off in every mode (func, shift, mbist) | SIGNOFF PASS | not run | - | open |

The figures come from commit 735cf39 (RTL as of commit 661c630) and the runs recorded in runs/runs.rst. The bench and mutant figures are from `signoff run --only lock,design,bench,mutants` on that RTL; P7 ran with 6 threads for its repair stage.

## Known weaknesses

These were found by reading the RTL against the specification and are not yet fixed or tested:

- If an overflow drops word 1023 of a block, the block stays open until its engine gets another word 0, and records
  and BIST wait until a datapath reset.
- A BIST start written during a running BIST briefly clears E*_BIST and STATUS[3:2]; in the last 0.3 us of a BIST it
  loses the results and leaves BIST requested until a datapath reset.
- A datapath reset during BIST leaves the fail bits undefined, and the six done bits are set together at the end, not
  one per SRAM.
- A datapath reset written while the previous one's handshake closes is lost (only with cap_clk stopped).
- After a datapath reset cap_ready can be 1 while words are still discarded up to the next block boundary, and
  res_data keeps its last byte.
- Two mutants survive: a column clock gate clocked on the inverted edge, which zero-delay simulation cannot show,
  and a label buffer register without reset whose entries are always written before they are read.
- The bench's eleven runs take 48 to 56 s on a loaded machine, over the 40 s that the sign-off tool asks for.
- The cap domain's registers show two clocks in `check_setup -multiple_clock` although case analysis selects the
  capture clock at the test multiplexer; this was not explained.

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
| `make ci` | the test command: model tests, case files, unit benches, bench and mutants under `signoff`, the flow through placement, `signoff run --early`, the floorplan check and its failing case |
| `make bench` | `signoff run signoff/fbc_chip.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan and pad ring, macro placement, scan replacement, power grid, global and detailed placement |
| `make check_floorplan` | utilization, macro orientation and keep-outs, pad sides and routing layers of the placed database |
| `make cases` | regenerates tests/cases/ from the model |

build/ is made by the flow; it may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench and the SRAM models with fault injection |
| model/ | the reference model and the case generator |
| tests/ | case files (generated), model tests and unit benches |
| flow/ | ORFS settings, constraints by mode, floorplan, grid, scan and placement scripts, floorplan check |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | runs table, run records, layout picture and report excerpts |
