R1: first pass from the placed P7 netlist to GDS
=================================================

R1 took the P7 placement (old RTL, no scan chains stitched) through the new back-end stages: clock trees, global
route, repair on the global route, detailed route, the final database and the GDS with seal ring and fill. It was
run with ``make FLOW_BUILD=build/backend FLOW_PLACED=3_2_place_detail NUM_CORES=8`` and routed although core_clk
still misses, to see the whole flow and the sign-off run once.

1 Clock trees
-------------

The first tree, with a buffer every 100 um, gave core_clk an insertion delay of 1.4 to 4.4 ns at the slow corner.
The builder branches in two at each level, so the 2.2 mm core took eleven to twelve levels and the repeaters on the
long branches added a chain of single-fanout buffers of about 0.13 ns each. The builder also stopped once on its
dummy loads:

::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

Fix. Dummy loads are off, and the buffer distance is 200 um, which cut the insertion delay to 1.3 to 4.0 ns. The SRAM
clock pins come earliest (the builder gives macros and clock gates a tree of their own) and the flops behind the
column clock gates latest. Setup repair after the tree (sizing, swaps and clones, no rebuffering) ended at -2.49 ns,
and hold repair put in 942 buffers.

With both corners in one session, the result port read -4.2 ns of setup and -4.5 ns of hold, because the fast
corner's hold check took res_clk's latency from the slow corner (5.9 ns through the output pad). The result pins are
left out of the flow's repair and timed one corner at a time after routing.

==============================  ==============  ==============  ==============
Clock (slow corner)             Insertion (ns)  Setup skew (ns) Hold skew (ns)
==============================  ==============  ==============  ==============
core_clk                        1.30 to 3.96    1.61            -0.91
cap_clk                         0.88 to 2.21    0.50            -0.43
ring_clk                        1.08 to 2.47    0.45            -0.50
==============================  ==============  ==============  ==============

The 1,611 nets of the trees that drive a further tree buffer, inverter or clock multiplexer carry the rule
clock_trunk (0.32 um on Metal1, 0.40 um on Metal2 to Metal5, spacing 0.36 and 0.42 um), listed in
reports/clock_trunks.rpt.

2 Global route
--------------

With 0.70, 0.65, 0.50, 0.15 and 0.15 taken off Metal1 to Metal5, global routing needed 40 extra iterations and
16 minutes, and ended with no overflow at 23% average use. Antenna repair went from 227 violations to none in three
rounds. The 2,074 diodes beside SRAM inputs were placed before routing.

Timing on the global route was far worse than after the tree:

::

    worst slack max -9.210
    tns max -16282.080

The worst path runs through three labeler gates each driving 0.2 pF with up to 4.2 ns of slew. Their nets have pins
on both sides of an SRAM row, which blocks Metal1 to Metal4 while Metal5 runs along it, so the route goes round the
row's end (about 1.5 mm of guides for pins 90 um apart). Placement does not see this.

Fix. A new stage (grt_repair.tcl) runs repair_design on the incremental global route. It mended 171 slew, 249 fanout
and 22 capacitance violations with 891 buffers, and the route stayed free of overflow. Setup repair on the
incremental route stopped with GRT-0228 (an edge usage of 65535), and hold repair there left the route congested, so
neither is in the stage.

==========================  ==============  ==============  ==============
Figure                      After the tree  Global route    After repair
==========================  ==============  ==============  ==============
Setup WNS (ns)              -2.49           -9.21           -6.65
Setup TNS (ns)              -4,950          -16,282         -12,322
Hold WNS (ns)               +0.007          -0.32           -0.32
Overflow                                    0               0
Design area (um2)           3,005,263       3,005,263       3,037,164
==========================  ==============  ==============  ==============

The hold figures mix both corners in one session and are checked one corner at a time in the routed reports.

3 Scan-stitched database
------------------------

The stitched database (eight chains on the same placement) arrived during R1. Its tree ended at -3.51 ns with 2,026
hold buffers, the worst path being a scan input taken from cap_data[6] into a core_clk register, which the functional
constraints time as a crossing. Its global route had not cleared overflow after 56 iterations and 25 minutes and was
stopped, so R1 routes the database without chains.

4 Detailed route
----------------

Filler cells (sg13g2_fill_1 to fill_8, no decap) were placed before routing, 172,720 of them. Pin access took 10
minutes. The first passes were slow and then cleared quickly:

::

    [INFO DRT-0199]   Number of violations = 10350.
    Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
    Short               20   3991    345    337    133

    [INFO DRT-0199]   Number of violations = 8560.
    Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
    Metal Spacing       21   4306     83     79     21
    Short               30   3229    279    363    144

The following table gives the violations after each pass, on 8 threads with a peak of 6.3 GB.

=============  ==============  ==============
Pass           Violations      Time (min)
=============  ==============  ==============
0              46,934          32
1              10,350          26
2              8,560           26
3              239             13
4              30              1
end            0               101 in all
=============  ==============  ==============

Nine tenths of the markers in the early passes were Metal2 spacing and shorts, so Metal2 is the layer to relieve
first. The router's checker then found 80 nets over the antenna ratio on the routed wires. One round of repair took
the fill out, put in 156 diodes and 7 jumpers, filled again and routed once more. That second route started from
5,284 violations and ended with none after 32 minutes. The whole stage took 152 minutes, and 7 nets (9 pins) were
still over the antenna ratio at its end:

::

    [INFO ANT-0002] Found 7 net violations.
    [INFO ANT-0001] Found 9 pin violations.

Timing of the routed design, extracted and read one corner a session (route_report.tcl), is given in the following
table.

=====================  ==============  ==============  ==============  ==============
Group                  Setup WNS (ns)  Setup TNS (ns)  Failing         Hold WNS (ns)
=====================  ==============  ==============  ==============  ==============
core_clk               -8.193          -16,113         4,611           -0.049
cap_clk                +2.108          0               0               +0.095
ring_clk               +17.618         0               0               +0.167
res_clk                +2.146          0               0               +2.361
asynchronous           -0.413          -27.0           223             +0.288
=====================  ==============  ==============  ==============  ==============

The worst setup path is the labeler path of section 2 (finish_record, -8.19 ns), so the nets that go round SRAM rows
decide the routed slack. The result port meets setup and hold in single-corner sessions. Routed core_clk insertion at
the slow corner is 2.22 ns (SRAM clock pins) to 3.74 ns, with 1.58 ns of setup skew between a column register and
its clock gate.

The trunk-width check of the project (``make trunk_width DB=build/backend/results/final.odb``) failed 131 of 1,612
trunk nets: the router left pieces of up to 87 um at the default 0.20 um on 128 nets that carry the rule, and the
res_clk path carries none (section 7).

5 GDS steps, tried on the unrouted database
-------------------------------------------

flow/scripts/seal_fill.sh was run on a DEF written from the repaired global-route database, to prove the steps. The
stream and merge took 11 s, the kit's seal ring 7 s and the kit's metal fill (filler.py with no_activ) 509 s. The
result has the single top cell fbc_chip over the 2,920 um die. The stream needs the kit's layer map given to the
technology file (sg13g2.map), or no layer of the DEF is mapped.

On the routed database the stream and merge took 28 s, the seal ring 17 s and the metal fill 729 s. No check was
run on that GDS.

The routed picture (flow/scripts/save_image.tcl, ``make route_image``) is build/backend/routed.png. It shows the
central band's logic packed to its west half, around the capture FIFO and both labelers, with its east half nearly
empty.

6 Constraints on the stitched database
--------------------------------------

``signoff run signoff/fbc_chip.toml -j 2 --early build/backend/scratch/exp/cts_run2.odb --out
build/signoff/early_backend`` passed lock, sdc (34 items), constrained (26) and exceptions (3) on the stitched tree
database, with the output pads' board loads listed under ``[[timing.macro_pin]]``.

7 Not done
----------

- The sign-off run on the routed GDS, which could not finish before the session's deadline and was not started.
- Setup repair on the global route (GRT-0228) and hold repair there (congestion). Setup is -6.65 ns at the global
  route, mostly from nets that cross SRAM rows. The placement must keep such nets on one side of a row.
- The stitched database past global routing.
- The res_clk path (divider to pad) carries no trunk rule in R1. The tree script now gives it one, but R1 was not
  rebuilt with it.

8 Sign-off checks on R1
-----------------------

The sign-off checks were run on R1 in four groups with ``--only`` and ``-D flow=build/backend``, so that each group's
results could be read as it ended: timing and layout with the project checks, logic, decks, and gatesim. Together the
groups name every check, but no single run gave a verdict, and the decks group was stopped before it read the filled
GDS. The results by class are given in the following table. Every failing item stands in signoff/pending.

==============  ============================================================================================
Class           Result on R1
==============  ============================================================================================
Function        gatesim failed 11 of 22 runs on the routed netlist (result port phase, res_clk in test_mode)
Logic           size passed; equiv, rtl, structure and crossings failed, since R1's netlist is the P7
                synthesis without chains while the RTL and the crossing list are newer
Layout          placement, macros, grid, power and ir passed; antenna failed (7 nets, ratio up to 204.9);
                routing failed on 52 pad nets on TopMetal2
Timing          corners and parasitics passed; slack failed (core_clk -9.42 ns setup at the slow corner,
                recovery -0.90 ns, hold -0.049 ns, shift-mode hold -0.79 ns); electrical failed (1,835 slew
                pins, worst a clock gate's test enable); exceptions passed; clocks failed on 3 clock pins
                at 475 ps of slew; sdc failed on the port budgets, which the tree moved off the pin edge
Decks           lvs passed; drc found 66 markers (section 9)
==============  ============================================================================================

The shift-mode hold misses are the capture cycles that the shift mode now times (cap_data into the FIFO input
registers, and the FIFO's read_side_active into its capture-side synchronizer), as expected before the flow repairs
hold in that mode. The slew misses come from the test_mode net to the clock gates' test enables, which the functional
flow holds constant and never buffers.

9 Decks on R1
-------------

``signoff run signoff/fbc_chip.toml --only drc,lvs -j 4 -D flow=build/backend`` was run again on R1's filled GDS. The
LVS items all passed in 5,778 s, with the kit's SRAMs, pads and fillers as black boxes. Its only failure was the
pending row for lvs, under which nothing failed. The DRC deck took 10,462 s and found 66 markers in 8 rules:

=============  ======  ========================================================================================
Rule           Count   Finding
=============  ======  ========================================================================================
AFil.g         1       global Activ density under 35% (no Activ fill in that GDS)
GFil.g         1       global GatPoly density under 15% (as above)
M2.j           1       global Metal2 density under 35%
M2Fil.h        16      Metal2 and its fill under 25% in 800 um windows
M3Fil.h        15      the same on Metal3
M4Fil.h        15      the same on Metal4
M5Fil.h        16      the same on Metal5
TM2.bR         1       TopMetal2 lines wider than 2.5 um closer than 5 um over more than 50 um, at the north
                       side's supply pads (1,459.9, 2,564.6)
=============  ======  ========================================================================================

The Activ and GatPoly fill in tiles added since (flow/scripts/activ_fill.py) takes the first two off on the same GDS,
with Activ at 38.0% and GatPoly at 16.9% and the deck's density and fill rules for both clean. The kit's metal fill
leaves the core's 800 um windows under 25% on Metal2 to Metal5, and the pad straps at a side's centre need 5 um
between them. Neither is fixed yet. The deck also reported 698 markers inside the black boxes, where a bond pad
meets its I/O cell, which it does not count.

