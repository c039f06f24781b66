=====================================================
fbc_chip: Fail-Bitmap Signature Classifier
=====================================================

Integration Notes
=================

1 Design
========

``fbc_chip`` is one flat die in IHP SG13G2, 2,920 um square, with a 64-pad ring, seal ring and fill. It takes fail
bitmaps from the capture board's sender on a 32-bit, 100 MHz capture port, sends 6-byte signature records to the
host on an 8-bit result port with a forwarded clock, and is configured and tested over a serial register ring. The
function, clocks and floorplan are given in the *fbc_chip Specification*, and the ports, registers and records in
the *fbc_chip Interface*. These notes give what a board or package integrator needs on top of those.

Figures marked R9 come from run R9, release 1.0. R9 built commit d678ce3 from a clean checkout to the GDS with one
``make signoff``, which ends in one whole sign-off run in every mode (``signoff run signoff/fbc_chip.toml -j 12
--record``), and the project's own checks ran on its final database. The run is recorded in *R9: release 1.0 run*.
Its sign-off verdict is SIGNOFF OPEN, so the chip is not signed off (section 9). The *fbc_chip Pinout* document is
written from R9's final database.

2 Pinout and bond order
=======================

The ring has 16 pads on each side: 52 signal pads, four core VDD and four core VSS pads (one of each per side), two
IOVDD and two IOVSS pads. The capture port takes the west and north sides and the west end of the south side. The
core clock, reset and test pins stand at the east end of the south side, and the result port and the register ring
take the east side. The full table of pads is the *fbc_chip Pinout* document.

The following table gives the bond order of each side, position 1 first. West and east run from south to north,
north and south from west to east. On every side the core supply pads stand at positions 8 and 9, with an IO supply
pad beside them at position 10. The bond pads are 70 um square, and the pads stand at a pitch of 142.5 um, the
2,280 um between the corner pads divided into 16 slots.

========  ================  ================  ================  ================
Position  West (S to N)     North (W to E)    South (W to E)    East (S to N)
========  ================  ================  ================  ================
1         ``cap_data[0]``   ``cap_data[10]``  ``cap_data[23]``  ``res_clk``
2         ``cap_data[1]``   ``cap_data[11]``  ``cap_data[24]``  ``res_valid``
3         ``cap_data[2]``   ``cap_data[12]``  ``cap_data[25]``  ``res_data[0]``
4         ``cap_data[3]``   ``cap_data[13]``  ``cap_data[26]``  ``res_data[1]``
5         ``cap_data[4]``   ``cap_data[14]``  ``cap_data[27]``  ``res_data[2]``
6         ``cap_data[5]``   ``cap_data[15]``  ``cap_data[28]``  ``res_data[3]``
7         ``cap_data[6]``   ``cap_data[16]``  ``cap_data[29]``  ``res_data[4]``
8         VDD               VDD               VDD               VDD
9         VSS               VSS               VSS               VSS
10        IOVDD             IOVSS             IOVSS             IOVDD
11        ``cap_data[7]``   ``cap_data[17]``  ``cap_data[30]``  ``res_data[5]``
12        ``cap_data[8]``   ``cap_data[18]``  ``cap_data[31]``  ``res_data[6]``
13        ``cap_data[9]``   ``cap_data[19]``  ``clk``           ``res_data[7]``
14        ``cap_valid``     ``cap_data[20]``  ``rst_n``         ``ring_clk``
15        ``cap_ready``     ``cap_data[21]``  ``test_mode``     ``ring_in``
16        ``cap_clk``       ``cap_data[22]``  ``scan_en``       ``ring_out``
========  ================  ================  ================  ================

The following table gives the pad cells of the kit that the ring uses (R9).

=======================  =====  ==============================================
Cell                     Count  Use
=======================  =====  ==============================================
``sg13g2_IOPadIn``       40     Every input
``sg13g2_IOPadOut16mA``  12     Every output
``sg13g2_IOPadVdd``      4      Core VDD
``sg13g2_IOPadVss``      4      Core VSS
``sg13g2_IOPadIOVdd``    2      IOVDD, west and east
``sg13g2_IOPadIOVss``    2      IOVSS, north and south
``sg13g2_Corner``        4      Corners
``bondpad_70x70``        64     One bond pad on every pad
=======================  =====  ==============================================

3 Supplies
==========

The core runs from VDD at 1.2 V, and the sign-off corners take it from 1.08 V (slow) to 1.32 V (fast). The pad ring
runs from IOVDD at 3.3 V, from 3.0 V to 3.6 V over the same corners, so the board's logic levels are those of a
3.3 V interface. Core supply enters only at the eight core pads, and the grid behind them is described in the
*fbc_chip Specification*, section 7.

R9 measured 171.1 mW at the typical corner (1.2 V, 25 C), in functional mode, with the activity of the bench's
workload run (10 blocks of the dense four-pass stream, 141 us), which is the peak workload of the specification,
section 7. The following table splits the total as the sign-off power report gives it.

========================  ===========
Group                     Power (mW)
========================  ===========
Clock network             79.3
Registers                 66.7
Combinational logic       3.2
SRAMs                     10.1
Pad cells                 11.8
Total                     171.1
========================  ===========

The IR analysis of R9 loads the core grid with the core's 159.4 mW, 132.8 mA on each rail at 1.2 V, and feeds it at
the bond pads of the eight core pads. The following table gives the current through each core pad at the peak
workload. It is the sum of the IR analysis' segment currents that leave the feed points of each bond pad, as
checks/grid/pad_currents.py gives it from the sign-off run's current files.

===================  =====  ========  =============
Pad                  Side   Position  Current (mA)
===================  =====  ========  =============
``u_pad_vdd_west``   West   8         31.9
``u_pad_vdd_north``  North  8         34.7
``u_pad_vdd_south``  South  8         32.5
``u_pad_vdd_east``   East   8         33.7
``u_pad_vss_west``   West   9         43.8
``u_pad_vss_north``  North  9         21.9
``u_pad_vss_south``  South  9         23.8
``u_pad_vss_east``   East   9         43.2
===================  =====  ========  =============

The worst static drop is 1.246% (14.95 mV) on VDD and 1.053% (12.63 mV) on VSS, against the limit of 1.6% at the
peak workload (*fbc_chip Specification*, section 9.5). The pad connections carry at most 0.40 of the
electromigration bar, on the TopMetal2 strap of ``u_pad_vdd_north``, at 1.25 times the peak current (R9, ``make
grid_reports``). The Metal1 rails do not pass (section 9).

The pad cells' 11.8 mW is not split between VDD and IOVDD by the power report, and the IO supplies were not part of
the IR analysis. Their currents, and the simultaneous switching of the twelve outputs into their board loads, have
not been analysed.

4 Clocks
========

Three clocks enter the chip and one leaves it. The following table gives them as the board sees them. Uncertainties
and the SDC names are given in the *fbc_chip Specification*, section 3.1.

=============  ===========  ==========  ===========================================================
Pin            Period       Frequency   Relation
=============  ===========  ==========  ===========================================================
``clk``        7.5 ns       133 MHz     Core clock, source of ``res_clk``
``cap_clk``    10 ns        100 MHz     Forwarded by the sender with ``cap_data``, asynchronous
                                        to ``clk`` and ``ring_clk``
``ring_clk``   40 ns        25 MHz      Driven by the host with ``ring_in``, asynchronous to
                                        ``clk`` and ``cap_clk``
``res_clk``    15 ns        66.7 MHz    Output, ``clk`` / 2, toggled on the falling edge of ``clk``
``clk``        40 ns        25 MHz      Scan shift only, clocks every register (section 8)
=============  ===========  ==========  ===========================================================

The three input clocks need no phase relation, because every crossing between them goes through a synchronizer or
a handshake. ``res_clk`` rises on falling ``clk`` edges and the result registers launch on rising ones, so the
result port's timing assumes a 50% duty cycle on ``clk``. A duty-cycle error moves time between the port's setup
and hold figures in the *fbc_chip Specification*, section 8. The board's clock jitter must fit inside
the setup uncertainty of each clock, 0.25 ns (0.30 ns for ``cap_clk``).

The throughput figures of the specification, section 9, hold at the nominal frequencies. A slower ``clk`` lowers the
block rate, and ``cap_ready`` then holds the sender back without loss of a word.

5 Reset and bring-up
====================

The chip has one reset pin, ``rst_n``, which is asynchronous and low active, and one datapath reset, which is a
ring command. The following table gives their minimum lengths and ends, from the *fbc_chip Interface*, section 7.

================  ==============================  ==============================================================
Reset             Minimum length                  End
================  ==============================  ==============================================================
``rst_n``         2 ``ring_clk`` cycles (80 ns),  Each domain at the second rising edge of its own clock after
                  clocks may run or stop          ``rst_n`` rises. ``cap_ready`` within 8 capture cycles, first
                                                  ring frame at the third ``ring_clk`` edge, ``res_clk`` from the
                                                  first falling ``clk`` edge.
Datapath reset    Timed by the chip, 8 core and   Ended in both domains 1 us after the write frame has left
(CONTROL[8])      8 capture cycles                ``ring_out``. ``clk`` and ``cap_clk`` must run, ``cap_clk``
                                                  with a period of at most 16 ns.
================  ==============================  ==============================================================

``rst_n`` should change away from the rising edges of the three input clocks, and the supplies must be stable before
it rises. During scan ``rst_n`` must stay at 1, because in ``test_mode`` it reaches every register's reset directly.
A bring-up sequence for the host is as follows:

1. Hold ``test_mode`` and ``scan_en`` at 0, start the three clocks and hold ``rst_n`` low for at least 80 ns.
2. Release ``rst_n`` and wait for the third rising ``ring_clk`` edge before the first frame.
3. Read ID (0xFBC2 with two engines) to check the ring.
4. Run the memory BIST of section 6.2, which ends with a datapath reset.
5. Write the thresholds, LINE_CAP and the engine enables.
6. Let the sender start once it has sampled ``cap_ready`` high, at least 1 us after the last write frame has left
   ``ring_out``, so that the settings apply to the first block (*fbc_chip Interface*, section 5.2).

6 Ring programming and BIST
===========================

6.1 Ring access
---------------

The ring is a 27-bit frame protocol on ``ring_in`` and ``ring_out``, clocked by the host's ``ring_clk`` and specified
in the *fbc_chip Interface*, section 5. The register map is in section 6 of that document. A frame takes 27 cycles
and needs at least one idle cycle before the next, so one access takes about 1.1 us at 25 MHz. A frame returns on
``ring_out`` 4 ``ring_clk`` cycles after it was sent, and the host should check its ack bit, because an unknown
address returns the frame unchanged with ack 0. Settings reach the core within 1 us of the frame leaving
``ring_out``, and status that is read is less than 1 us old (*fbc_chip Interface*, section 5.2).

6.2 Memory BIST
---------------

The BIST is run from the ring. It runs March C- on all twelve SRAMs, six per engine in parallel, and takes 2,565
core cycles (19.2 us). The host writes CONTROL with bit 9 set and the enables unchanged, polls STATUS until bit 3 is
1 (within 100 us with no block waiting), reads E0_BIST and E1_BIST, and then writes CONTROL with bit 8 set to reopen
capture, clearing the enable of an engine whose SRAMs failed. Capture closes at the next block boundary and stays
closed until that datapath reset, because BIST overwrites the bitmap banks. The steps and the result bits are given
in the *fbc_chip Interface*, section 8.

No datapath reset should be written while BIST runs (section 9.2). In R9 the BIST of all twelve SRAMs passed in a
simulation of the final netlist through the ring, and a stuck bit failed its own SRAM alone (``make bist_netlist``,
``make bist_netlist_bad``).

7 Port timing
=============

The port budgets are set at the pins in the *fbc_chip Specification*, section 8, against the clock at its pin. Every
output drives a 10 pF board load through ``sg13g2_IOPadOut16mA``, which takes about 4.3 ns into it at the slow
corner (*fbc_chip Specification*, section 5). Every input is driven by ``sg13g2_buf_4`` in the constraints, which
stands for the board driver's edge. The sign-off run times the ports with 5% on-chip variation at the slow, typical
and fast corners.

The following table gives the budgets of the functional mode with R9's worst slack over the three corners, read from
the sign-off run's timing tables. The BIST mode has the same budgets and results. The scan data pins that
``cap_data[7:0]`` also reach are left out here; they are given in section 9.

=================  ==========  ========================  ===========================  ===========================
Ports              Clock       Budget (min, max)         Setup slack, R9              Hold slack, R9
=================  ==========  ========================  ===========================  ===========================
``cap_data``       cap_clk     input 1.0, 4.5 ns         -1.850 ns (slow)             +1.859 ns (fast)
``cap_valid``      cap_clk     input 1.0, 4.5 ns         +0.785 ns (slow)             +2.043 ns (fast)
``cap_ready``      cap_clk     output 0.0, 5.0 ns,       +7.411 ns (slow)             +2.374 ns (fast)
                               two cycles
``res_data``       res_clk     output 0.0, 7.0 ns        +4.105 ns (fast)             +1.343 ns (slow)
``res_valid``      res_clk     output 0.0, 7.0 ns        +4.197 ns (fast)             +1.430 ns (slow)
``ring_in``        ring_clk    input 0.0, 16.0 ns        +19.792 ns (slow)            +0.870 ns (fast)
``ring_out``       ring_clk    output 0.0, 16.0 ns       +16.266 ns (slow)            +2.415 ns (fast)
=================  ==========  ========================  ===========================  ===========================

Four capture inputs miss their budget at the slow corner in R9: ``cap_data[30]`` by 1.850 ns, ``cap_data[22]`` by
0.162 ns, and ``cap_data[27]`` and ``cap_data[29]`` by less than 0.02 ns. The pad net of ``cap_data[30]`` carries five
hold delay cells, one of which drives a 370 fF wire to the capture FIFO (slew 1.92 ns). They leave that register
2.910 ns of hold slack in func and 0.915 ns in shift at the fast corner, so more delay was inserted than either
mode needs at sign-off; which repair stage inserted it has not been traced. Until that is repaired the sender must
present ``cap_data[30]`` valid 1.85 ns earlier than the budget at the slow corner.

In scan shift every timed port has 10 ns in and out against ``clk`` at 25 MHz (*fbc_chip Interface*, section 9).
There R9 meets every setup, the output setup of ``res_clk`` with +19.651 ns, and misses at the fast corner the hold of
``ring_in`` (-0.227 ns), ``scan_en`` (-0.215 ns) and ``cap_data`` (-0.135 ns) and the removal of ``rst_n``
(-0.130 ns). A tester that holds its inputs at least 0.3 ns past the ``clk`` edge at the pins covers these hold
misses.

8 Test mode and scan
====================

Scan uses no pins of its own beyond ``test_mode`` and ``scan_en``. The board must hold both at 0 in functional use
and during BIST. With ``test_mode`` at 1 the capture and ring domains take ``clk`` through their clock multiplexers,
the clock gates are enabled, every reset comes straight from ``rst_n``, and the datapath reset is held inactive.
``scan_en`` at 1 shifts, and at 0 with ``test_mode`` at 1 gives a capture cycle. Both the shift and the capture
cycles are timed at 25 MHz only.

There are eight chains. Chain k (k = 0 to 7) enters on ``cap_data[k]`` and leaves on ``res_data[k]``, and a
lock-up latch is placed where a chain passes from one clock tree to another. The following table gives the chains
as stitched in R9 (18,701 registers, each on exactly one chain).

=====  =========  ================
Chain  Registers  Lock-up latches
=====  =========  ================
0      2,338      0
1      2,338      0
2      2,338      1
3      2,338      1
4      2,338      2
5      2,337      1
6      2,337      0
7      2,337      0
=====  =========  ================

Chain 3 holds the one register clocked on the falling edge of ``clk``, the ``res_clk`` divider. A full load or
unload takes 2,338 shift cycles, 93.5 us at 25 MHz.

The flow after R9 puts a head register ahead of each chain, clocked on the falling edge of ``clk``, which takes the
bit on ``cap_data[k]`` half a period after the tester's strobe (R14, to global route only). Each chain then holds one
register more, but a load still takes 2,338 shift cycles, and the tester's strobes and budgets in shift are
unchanged. The SRAMs are not on the chains and are tested by the BIST of
section 6.2. In R9 a shift simulation of the final netlist passed 0 and 1 through every register of every chain
(``make scan_shift``).

9 Known limitations
===================

9.1 Sign-off state
------------------

The chip is not signed off. R9 gave SIGNOFF OPEN on four checks, slack, electrical, clocks and antenna, and two of
the project's own checks fail, the clock trunk width and electromigration. DRC of the GDS by the kit's deck and LVS
are clean; the kit's deck does not find the two spaces of the core rings under TM2.bR in the table below. The
gate-level simulation of the routed netlist, equivalence, crossings, the IR drop and power pass. The README's Status
section and the run record of R9 give the whole result. The following table gives what stays open and what it means
for the board.

==========================  ===========================================  =============================================
Item                        Figure, R9                                   Effect on the board
==========================  ===========================================  =============================================
core_clk setup              -3.395 ns at the slow corner, 2,263          133 MHz is not met at the slow corner. At the
                            endpoints. Worst on the scan-in paths to     typical corner the functional paths keep
                            the chains' first scan data pins; the        +1.001 ns; only the scan-in paths miss there
                            functional paths reach -3.364 ns (engine     (-0.967 ns), and they carry no value while
                            1's accumulator clear to a column's run      ``scan_en`` is 0.
                            distance)
Hold                        -0.148 ns at the fast corner (152            Misses in the labeler and at the cluster SRAM
                            endpoints), -0.083 ns typical, -0.045 ns     inputs do not depend on the clock rate, so a
                            slow                                         slower ``clk`` does not remove them.
Reset recovery              -0.610 ns at the slow corner, 770            The release of ``rst_n`` in the core domain
                            registers                                    is not certain to reach every register in the
                                                                         same cycle.
Capture input setup         -1.850 ns at the slow corner                 Section 7
                            (``cap_data[30]``)
Shift-mode ports            hold -0.227 ns, removal -0.130 ns (fast)     Section 7
Electrical limits           105 pins over slew (worst 3.512 ns of        Delays there rest on slews and loads beyond
                            2.507 ns), 15 over capacitance (worst        the library's limits
                            423 fF of 300 fF)
Clock slew                  515 ps on 6 clock pins (typical)             Over the 150 ps limit at six read registers
                                                                         of engine 0's bitmap buffer
Antenna                     1 net over the ratio (308 of 200, Metal3)    Gate damage in manufacture is possible on
                                                                         that net
Clock trunk width           183 of 1,793 trunk nets with pieces at       The twice-minimum trunk width of the
                            minimum width                                specification, section 3.1, is not met
Electromigration            Metal1 rails at 1.207 times the bar on 12    The limit of the specification, section
                            segments inside the core                     9.6, is not met on those rails
TopMetal2 ring space        The core rings' north and south sides,       The kit's rule TM2.bR is broken on those two
(TM2.bR)                    10 um lines 3.00 um apart over 2,245.44 um   sides. The final stage moves the outer
                            where 5.0 um is asked; the same rings in     ring's sides out by 2 um from the next
                            every run from R1 to R27 (P14)               ``make signoff`` on
==========================  ===========================================  =============================================

A repair by sizing on R8's routed wires took setup to -0.862 ns and hold to +0.080 ns in a trial (R8e), but its
reroute ended at 5 violations, so R9 does not contain it. Run R10 put it in the chain after the release; its
reroute left 690 clock nets open (``make eco``, *R10: the repair on the routed wires in the chain to the final
database, on R9's route*). Run R11 drew every clock net again in that reroute and was stopped on one short to VSS
(*R11: the repair on the routed wires with every clock net drawn again, stopped on a short to VSS*). The stage is in
the chain of the current flow, but no final database has yet been written through it; the figures of this document
are R9's.

The 10 pF board load lies above the output pad's own ``max_capacitance`` of 2.1 pF in the kit's slow pad Liberty.
Sign-off accepts it, since 10 pF lies inside the pad's delay tables, which run from 1 pF to 15 pF, and the output
timing rests on those tables.

9.2 Behaviour at the ports
--------------------------

The following weaknesses of the RTL are not yet fixed. Each is given with what the host does about it.

- If an overflow drops word 1023 of a block, that block stays open until its engine gets another word 0, and
  records and BIST wait. The sender must not overflow the FIFO, and the host writes a datapath reset whenever
  STATUS[0] is set.
- A datapath reset during BIST leaves the fail bits undefined. The six done bits of an engine are set together at
  the end of its BIST, not one per SRAM.
- A datapath reset written while the handshake of the previous one closes is lost. This happens only with
  ``cap_clk`` stopped, so ``cap_clk`` must run whenever the host writes a datapath reset.
- After a datapath reset ``cap_ready`` can be 1 while words are still discarded up to the next block boundary, and
  ``res_data`` keeps its last byte. The host counts on the first whole block after the reset, as given in the
  *fbc_chip Interface*, section 7.2.

10 Hand-off views
=================

The hand-off views are built by ``make views`` and are described in the *Hand-off views* document.
