R22 to R24: weak stages buffered, far SRAM clock pins, sized cells legalized in place, rail straps, trunk widening
=================================================================================================================

R21 left five items open (R21 record, section 6): the labeler's weak stages on the worst setup paths, electrical pins
on drivers that have no larger size, the cluster SRAM's clock pin slew at the fast corner, the Metal1 rails at 1.025
times the electromigration bar, and the trunk width. The changes below address the first four, and the trunk width is
addressed by a new stage on the routed database (section 5). Each change was judged by a probe in a copy of the flow
before it went into a run.

1 Changes
---------

=========  ==============================================================================================
Commit     Change
=========  ==============================================================================================
3dd58f0    The shift-mode repair sets the at-speed scan data bounds before its hold repair (R21 record,
           section 7).
0e9b35d    Grid: the TopMetal1 straps at a pitch of 60.48 um (0.8 times 75.6) and an offset of 1.2 um;
           TopMetal2 keeps 75.6 um. The routed repair buffers a driver that has no larger size where its
           slew is over 0.45 ns on a path within the setup margin.
7cdae76    Clock tree: an SRAM clock pin over 150 um from its leaf buffer gets a leaf buffer of its own, of
           the leaf's cell, on the leaf's parent net, placed just beyond the SRAM's keep-out on its pin side.
           The repairs' buffers are made in the database, since the resizer's insert_buffer crashes here
           (in the naming of the new instance).
cc7d54c    A driver is buffered once per stage: the net to the new buffer keeps its extracted wire until
           the reroute, so the timer goes on seeing the old load.
44b4097    Shift-mode repair: sized cells legalized at their own places with the cells within 10 um freed,
           then every cell locked through the hold repair, so that only the new delay cells are placed.
f7c6376    Routed repair: sized cells legalized the same way.
1815934    Routed repair: after sizing, weak stages are buffered on the paths within 0.3 ns of failing, and
           the pins over a slew or capacitance limit on the extracted wires are sized or buffered, before
           the hold repair.
4f3975b    A stage after the last reroute redraws the narrow pieces of failing trunk chains on the trunk
           rule where the kit's spacing allows (section 5).
=========  ==============================================================================================

2 Probes on R21's databases
---------------------------

Each probe ran a copy of the flow's scripts on a copy of R21's database at 4 threads, beside the runs.

=====================================================  ==========================  ==========================
Probe                                                  R21                         Probe
=====================================================  ==========================  ==========================
Grid at 60.48 um on TopMetal1 (pdn only)               39 and 39 straps at 75.6    39 VDD and 39 VSS straps;
                                                                                   4 PDN-0110 warnings (no
                                                                                   TopVia2 on a 1.64 um SRAM
                                                                                   grid stub at x 2,376.4);
                                                                                   PSM-0040: all connected
Far SRAM clock pins on R21's placement                 worst pin 585 um from its   7 pins with a leaf buffer
                                                       leaf                        of their own; setup and
                                                                                   hold after the tree's
                                                                                   repair unchanged (-0.249
                                                                                   ns, +0.010 ns)
Shift-mode repair on R21's repaired database, cells    1,667 cells resized or      7 cells moved, none over
legalized in place and locked through hold repair      moved                       20 um
Routed repair, legalization in place                   16 cells over 20 um (up     3 over 20 um (up to 68
                                                       to 77 um)                   um), 492 moved in all
Routed repair with weak stages buffered (margin 0.1    -0.628 ns, TNS -10.0 ns     -0.313 ns, TNS -0.515 ns;
ns, 13 buffers) on R21's route, after the reroute      after the reroute           hold -0.022 ns
=====================================================  ==========================  ==========================

In the last probe the worst path then ran through an sg13g2_o21ai_1 in engine 1's bitmap buffer on 185 fF at 2.74 ns
of slew (bank read data bit 27 to a channel buffer), and engine 0's select gate (GATE, -0.182 ns behind an
sg13g2_nand3_1 at 0.66 ns). Commit 1815934 widens the margin to 0.3 ns and adds the electrical pins, so that such a
driver is buffered too; a probe with those settings placed 86 weak-stage and 15 electrical buffers and legalized 221
resized cells without an error. It was not routed.

3 R22: stopped
--------------

R22 copied R21's build folder and ran from the shift-mode repair on (commit 3dd58f0), to judge the at-speed bounds
in that repair. It was stopped during the reroute of that stage, in favour of R23, which carries the same change.

4 R23: cut off
--------------

R23 ran ``make signoff NUM_CORES=14`` on a clean clone with an empty build folder. It started at commit 0e9b35d, was
restarted during detailed placement at commit 7cdae76 (global placement reused by its content stamp) and again at
the start of the routed repair at commit 1815934 (every stage up to the detailed route reused). The machine was
shut down during the shift-mode repair, and its build folder was lost. Its figures up to then:

=============================================  ==========================  ==========================
Step                                           R21                         R23
=============================================  ==========================  ==========================
SRAM clock pins with a leaf of their own       0                           7 (tree setup -0.249 ns,
                                                                           hold +0.010 ns)
Global route overflow                          0                           0
Setup after the repair on the global route     -0.245 ns, TNS -0.55 ns     -0.560 ns, TNS -2.99 ns
Hold after the repair on the global route      -0.380 ns                   -0.618 ns
Detailed route                                 77 min, 0 violations        71 min, 0 violations,
                                                                           2 antenna rounds
Setup on the routed wires before the repair    -1.195 ns, TNS -46.9 ns     -1.324 ns, TNS -72.4 ns
Hold on the routed wires before the repair     -0.183 ns                   -0.100 ns
Endpoints sized for setup                      229 cells                   252 endpoints
Weak-stage buffers (paths within 0.3 ns)       -                           82 (143 endpoints)
Electrical pins on the extracted wires         -                           48 pins, 17 drivers
Hold buffers                                   301                         192 (121 endpoints)
Resized cells legalized in place               -                           254, 3,338 neighbours
                                                                           freed
=============================================  ==========================  ==========================

The worst path after the global route's repair was engine 1's labeler, from arrive_group_index; the placement's
report already read -0.391 ns (R21: -0.269 ns), so the loss began before the tree.

5 Trunk widening on R24's detailed route
----------------------------------------

The detailed router narrows a net with a non-default rule to the default width within three track pitches of each
pin it reaches, and the installed OpenROAD has no option to stop it. Where a trunk runs past a buffer pin, the
narrow pieces on both sides join into one chain over the trunk-width check's 5 um pin access allowance (R21: 151
nets). The new stage ``trunk_widen`` (commit 4f3975b) takes the failing chains as the check finds them and redraws
each narrow piece as a segment on the trunk rule, pieces away from pins first, then pin access pieces, then the end
part of a refused piece. A piece is widened only where the wider drawing keeps the spacing of the technology LEF's
spacing table (0.21 um, 0.24 um beside a wire over 0.39 um wide, any parallel run taken as over 1 um) to every other
shape on its layer: other nets' wires, vias and patches, supply wires, cell pins and obstructions, and its own net's
shapes that it does not touch. The stage compares each old shape with its new drawing and stops without writing the
database if any old shape is not covered.

A probe ran it on a copy of R24's 5_2_route.odb:

=============================================  ==========================  ==========================
Figure                                         5_2_route.odb               After trunk_widen
=============================================  ==========================  ==========================
Trunk nets failing the trunk-width check       154 of 1,717 (163 chains,   11 (one Metal2 piece each,
                                               longest 9.19 um)            0.50 to 2.30 um)
Narrow pieces on the failing nets              1,222                       356 widened, 139 refused
                                                                           for spacing at full length
Nets connected, every pin reached (own trace)  154 of 154                  154 of 154
Antenna violations (check_antennas)            0                           0
Kit metal and via rules, 162 windows of 3 um   1,153 markers (window       1,153, none new
around each widened piece                      edges)
Run time                                       -                           2 min
=============================================  ==========================  ==========================

The same stage with its spacing test taken out added 143 M2.b and 6 M2.e markers in those windows, so the test
is needed and the deck finds what it refuses. The 11 pieces left lie between wide parts of a trunk, 8 of them
0.06 um short of the 0.24 um to a wire on the next track and 3 as short of their own net. They need a reroute.
49 widened pieces stand 0.275 to 0.28 um from another net, within the kit's rules but below the trunk rule's
0.42 um. The router's own DRC check reads every segment at the layer's default width, so it cannot judge this
stage; the sign-off DRC item does.

6 R24
-----

R24 is ``make signoff NUM_CORES=14`` on a clean clone of commit 1815934 with an empty build folder, started at
06:00:57. The command was stopped 13 s into the final stage at 11:41:55, the clone was brought to commit b5f409a
(which adds the trunk_widen stage ahead of the final stage), and the same command was started again at 11:42:08.
Every stage up to the shift-mode repair kept its content stamp and was not run again. Up to the shift-mode repair,
R24 repeats R23 figure for figure (same content, 14 threads).

=============================================  ==========================
Stage                                          Time
=============================================  ==========================
Synthesis to the repair on the global route    35 min
Detailed route, two antenna rounds (90, 1)     117 min
Repair on the routed wires (``eco``)           100 min
Shift-mode repair on the routed wires          88 min
=============================================  ==========================

The detailed route, the repair and the shift-mode repair each ran beside probes and a CI run of 4 to 6 threads, so
their times are longer than R21's (77, 31 and 58 min).

The following table compares the two repairs on the routed wires with R21's. Both read the wires extracted and
scaled per corner as sign-off scales them.

=============================================  ==================  ==================
Step                                           R21                 R24
=============================================  ==================  ==================
Setup on the routed wires, before              -1.195 ns           -1.324 ns
TNS before                                     -46.9 ns            -72.4 ns
Hold before                                    -0.183 ns           -0.100 ns
Weak-stage buffers (paths within 0.3 ns)       -                   82 (143 endpoints)
Electrical pins at the slow corner, then       -                   48 pins and 17
drivers sized or buffered                                          drivers, then 33 pins
                                                                   and none
Hold buffers                                   301                 192
Cells moved over 20 um by the legalization     16 (up to 131 um)   13 (up to 51.7 um)
New cells, resized or moved cells              -                   341, 848
Nets routed again                              3,009               4,275
Violations after the reroute's first route     0                   0
Antenna rounds (nets)                          1 (19)              2 (44, 1)
Setup after the reroute (own extraction)       -0.628 ns           -0.456 ns
TNS after the reroute                          -10.0 ns            -1.48 ns
Hold after the reroute (own extraction)        -                   -0.095 ns
Shift hold before the shift-mode repair        -                   -0.271 ns (TNS
                                                                   -3.53 ns)
Shift hold buffers                             -                   435 (491 endpoints)
Cells resized or moved by the shift-mode       1,667               7
repair
Nets routed again by the shift-mode repair     5,917               2,624
Shift hold after its reroute                   -                   +0.065 ns
=============================================  ==================  ==================

7 Sign-off
----------

The sign-off run (``signoff run signoff/fbc_chip.toml -j 14 --record``) on R24's GDS gave SIGNOFF OPEN (not signed
off): 26 items passed, slack and electrical open. DRC and LVS (25 of 25) pass with the widened trunk pieces.

=============================================  ==========================  ==========================
Item                                           R21                         R24
=============================================  ==========================  ==========================
core_clk setup, slow corner, func and mbist    -0.633 ns, TNS -11.4 ns     -0.201 ns, TNS -0.88 ns
                                                                           (10 failing paths)
Hold, worst of all modes (fast corner)         -0.010 ns (shift)           +0.057 ns
Shift setup, slow corner                       met                         +3.584 ns
Slew and capacitance items                     5 and 1 pins over           all pass
Fanout                                         pass                        1 pin (9 of 8)
Clocks, routing, antenna, IR, grid             pass                        pass
=============================================  ==========================  ==========================

The worst setup path runs from engine 1's run_start_load[0] through a fanout tree of eight sg13g2_buf_2 to column
99's run_left, each buffer at 0.4 to 0.8 ns of slew on up to 249 fF::

     8  248.8873    0.7922    0.7944    8.3375 ^ .../u_column_accumulators/fanout9537/X (sg13g2_buf_2)
     7  121.6447    0.3945    0.7066    9.0441 ^ .../u_column_accumulators/fanout9536/X (sg13g2_buf_2)
                                       -0.2006   slack (VIOLATED)

These buffers have larger sizes, so the weak-stage rule (drivers without one) left them to the setup sizing, which
did not size them. The labeler paths that bound R21 are off the list. The fanout pin is a parent net of the
core_clk tree that carries five leaves and four of the new SRAM clock buffers: the rule of commit 7cdae76 hangs each
new buffer on its leaf's parent net without counting that net's loads.

8 Own checks
------------

On R24's final database (runs/excerpts/r24_own_checks.txt):

- scan shift through all eight chains, BIST of all twelve SRAMs through the ring and the four-state run pass;
- IR passes: VDD 0.966% and VSS 0.791% at the workload, 1.208% and 0.989% at 1.25 times (R21: 1.362% and 1.099%);
- electromigration fails on 2 VDD Metal1 segments at 1.013 times the bar at (2,325.1, 1,924.0), the place of R21's
  worst; the VSS rails now pass (R21: 4 VDD segments at 1.016, 3 VSS at 1.025). The denser TopMetal1 straps did not
  reach this spot, so its cause is local and not yet found;
- the trunk-width check fails on 18 of 1,717 nets, each one Metal2 piece that the trunk stage refused for spacing
  (150 nets before the stage in this run; R21: 151);
- the failing cases of every own check fail as they should, except that the IR check's case with twice the drop
  no longer failed the VSS rail (1.978% against the 2.0% bar), since the grid improved. The case now takes three
  times the drop (commit after R24), and both rails fail on R24's files with it.

9 Reading
---------

R24 is the best routed run so far: setup from -0.633 to -0.201 ns, hold met in every mode, every slew and
capacitance pin met, the scan-in bound met. What is left:

- setup: the fanout trees of engine 1's column accumulators stay at sg13g2_buf_2. The routed repair should size
  the buffers of a weak stage that has a larger size, as it buffers those that have none;
- fanout: the SRAM clock rule must count the parent net's loads and, where it would exceed 8, drive the new
  buffers from one more buffer of the same cell;
- electromigration: the Metal1 rails at (2,325.1, 1,924.0) are 1.3% over the bar; the cells under them need to be
  read before the grid is changed again;
- trunk width: the 18 pieces need their neighbours rerouted, or a router that can leave the trunk rule on near the
  pins.

The pinout check on R24's final database (64 pads against the pin plan, 0 failed) and the floorplan check on its
placed database (0 failed, utilization of the scan netlist 57.0%) pass, run after the sign-off command.
