R14: a falling-edge head register on each chain, and no register on a trunk net, to global route
==================================================================================================

R14 changes two stages and runs from the chain stage to the repair on the global route, in a build folder that holds
R9's results up to the detailed placement. Every stage before the chains has the same content stamp as R9's, so R9's
placement is the start. It ran at 2 threads beside R13, from 09:36 to 10:13 (36 min), and was stopped after the repair
on the global route, as planned.

1 Changes
---------

**Chain heads** (finding 24 of the design review). In R9 every chain began on a rising-edge register whose scan data
pin took ``cap_data[k]`` straight from its pad. The tester drives that pad with 0 ns of hold against ``clk`` at the
pin, and the tree reaches the register about 1.9 ns later at the fast corner, so shift mode needs about 1.9 ns of
hold delay on the path. The at-speed modes bound every scan data pin at one core period from the pad's 4.5 ns input
delay, and that delay does not fit (R9 sign-off: -3.395 ns). The chain stage (scan_stitch.tcl) now puts a scan
register of the head's own cell ahead of each chain, clocked through an inverter from the head's clock net. It takes
the tester's bit on the falling edge, half a period after the strobe, so the scan-in path needs no hold delay in
shift mode, and the path from the head register to the first register is a short half-period path. Its data input
holds its own output, and its reset is tied high, so outside shift mode it is never loaded. The chains keep their
shift length: a falling-edge register ahead of a rising-edge one adds half a cycle, not a cycle.

**Registers on trunk nets** (finding 28). The tree builder hangs some registers straight on a net that also drives
tree buffers. R9's tree had 69 such registers on 48 nets, and its final database 86 pins on 54 nets. Engine 0's
``sram_read[2]`` sat on such a net 290 um from its driver, the worst pin of R9's clock slew item (515 ps at the typical
corner, against 150 ps). The tree stage (cts.tcl) now moves each such register to the nearest leaf buffer on the same
net with room under the cluster size of 8 and within one cluster diameter (60 um), else to a leaf buffer of its own,
of its neighbours' size, placed beside it.

2 Results
---------

=============================================  ======================  ======================
Step                                           R9                      R14
=============================================  ======================  ======================
Chains                                         2,337 to 2,338          2,338 to 2,339
                                               registers, 18,701       registers, 18,709
                                                                       (8 head registers),
                                                                       5 lock-up latches
Shift cycles a load                            2,338                   2,338
Registers moved off trunk nets at the tree     -                       104 on 55 nets: 62 to
                                                                       a leaf buffer, 42 new
                                                                       leaf buffers
Tree, after repair: setup, hold                -0.679 ns, +0.013 ns    -0.776 ns, +0.028 ns
Tree, hold buffers                             1,754                   2,515
Shift-hold stage: endpoints, buffers           5,140, 1,759            5,896, 2,159
Global route                                   0 overflow after 31     0 overflow after 41
                                               extra iterations        extra iterations
After the route repair (global-route           -3.466 ns, -0.618 ns,   -2.149 ns, -0.430 ns,
parasitics): setup, hold, TNS                  -402.7 ns               -566.6 ns
Design area after the route repair             3,276,774 um2           3,296,986 um2
=============================================  ======================  ======================

An own timing session read each database after the route repair with placement parasitics and both corners loaded,
in the functional mode and then in shift mode. These are relative figures, not sign-off figures:

=============================================  ======================  ======================
Paths                                          R9                      R14
=============================================  ======================  ======================
Scan-in pads to scan data pins, func           -3.504 ns (8 chains     +0.110 ns (all met,
                                               failing)                scan_head_3)
Capture inputs to FIFO input registers,        +0.122 ns               -0.447 ns
func (cap_clk)                                 (input_data[30])        (input_data[10])
core_clk, func                                 -2.152 ns               -2.147 ns (column run
                                                                       distances, engine 1)
Recovery, func                                 -0.441 ns               +0.242 ns
Hold, shift                                    +0.037 ns               +0.040 ns
Worst register clock pin slew, slow            0.266 ns                0.150 ns
=============================================  ======================  ======================

R9's four worst clock pins were registers on trunk nets; R14's worst are ordinary leaves and clock gates.

3 Checks on the stitched netlist
--------------------------------

- ``make scan_shift`` on R14's chain stage: all 8 chains shift 0 and 1 through every register in 2,337 or 2,338
  cycles.
- ``signoff run signoff/fbc_chip.toml --only equiv,structure,crossings`` with R14's chain stage as the final
  database: structure 7 of 7, equiv 6 of 6 (compared with scan_en at 0) and crossings 12 of 12 pass.

4 Reading
---------

The head registers remove the conflict between the modes on the scan-in paths: their bound passes with margin, and
shift hold at the heads needs no delay cells. Setup of core_clk is unchanged; its worst paths are still the column
accumulators' clear (finding 22). Two figures are worse, and both are open:

- The capture inputs into the FIFO input registers lost 0.57 ns. Their D pins need hold delay in shift mode for the
  same reason as the scan-in paths had, and R14's capture tree reaches them about 0.12 ns later at the fast corner,
  so the shift-hold stage put more delay on them. The window between the two modes is narrow because in shift mode
  the capture tree's clock multiplexer takes clk from a leaf of the core tree (clknet_leaf_11_clk_core in R9), so
  the FIFO input registers are reached about 1.9 ns after clk at the fast corner (the hold requirement of the
  shift-mode report), against about 0.73 ns after cap_clk in the functional mode (R9 sign-off, port skew item). Fed
  from an earlier point of the clk net, the capture tree would need less hold delay on these pins, but it would then
  run ahead of the core tree in shift mode, and the paths from the FIFO entries into the core would need hold delay
  instead, inside their one-period bound of the at-speed modes. This has not been tried.
- The tree took 761 more hold buffers and the shift-hold stage 400 more, and the global route took 10 more
  iterations. The tree was built again from a changed netlist, so these differences are not traced to one of the
  two changes.

R14 has no routed result. Both changes are in the flow of the next full run.
