P14: core ring space on TopMetal2
=================================

P14 measures the space between the two core rings on TopMetal2 against the kit's rule TM2.bR, with the final stage
as R27 ran it and with the final stage that moves the outer ring's north and south sides. It runs both on
commit 4aacf1e's placed database, since no routed database was at hand, and the new one on a detailed route made
after it; the rings are drawn by the grid stage, and no stage
after it changes a supply wire before the final stage.

1 Finding
---------

The kit's rule table gives TM2.bR as a space of at least 5.0 um between TopMetal2 lines where one of them is wider
than 5.0 um and the two run side by side for more than 50.0 um. The grid stage draws two core rings of 10 um, VDD
outside and VSS inside, 3 um apart (settings.tcl: core_ring_width, core_ring_spacing). Their north and south sides
are on TopMetal2 and their upright sides on TopMetal1, for which the kit has no such rule. So each TopMetal2 side
pair is two wide lines 3.00 um apart over their whole length, centred at (1,459.92, 339.82) and (1,459.92,
2,578.34), the two places at which TM2.bR was reported on R27's GDS. The settings and the grid stage have drawn the
rings so since the first flow; R27's GDS itself was not read again here.

Sign-off's DRC item runs the kit's KLayout deck, which checks TM2.bR as a separation between TopMetal2 and the lines
that stay after an opening by half the width. On a test pattern (checks/drc/make_bad_wide_space.py) of two 10 um
lines 3.00 um apart and a 2.2 um line 4.42 um beside a 10 um line, both 100 um long, the deck's topmetal2 table
(run_drc.py with its recommended rules) gave one marker, the narrow line beside the wide one. It gave none for the
two wide lines. The same deck gave no TM2.bR marker on the rings of P14's GDS either. So sign-off's DRC item
passes the two spaces; its runs from R1 on, whose rings are the same, reported none there.

2 Change
--------

- **Final stage.** flow/scripts/ring_space.tcl finds each pair of VDD and VSS ring sides on TopMetal2 closer than
  5.0 um and moves the outer side out by the difference, here 2.00 um. The TopVia2 arrays inside the side move with
  it (37 strap arrays and the two corner arrays a side). The TopMetal1 wires of the same net that end inside the side
  are lengthened by 2.00 um: the 37 upright VDD straps and the two upright ring sides. The VDD pad strap on TopMetal2,
  which starts at the side's inner edge, starts at the new inner edge. The script then measures every ring pair
  again and every other supply wire on TopMetal2 against the ring sides, and stops the stage on a space under 5.0 um.
  final.tcl calls it before the strap-to-ring bridges, and the final stage's content stamp reads it. The grid stage
  is not changed, since every stage after it would run again, and R26's setup margin of +0.026 ns rests on R25's
  route.
- **Own check.** checks/drc/check_wide_space.py takes TM2.bR as the rule table states it, with the three values read
  from the kit's rule file at run time. It keeps every TopMetal2 space under 5.0 um over a run of more than 50.0 um
  one of whose edges lies on a line wider than 5.0 um. ``make wide_space`` runs it on the final GDS that ``make
  signoff`` judges, as one of its own checks. ``make wide_space_bad`` runs it on the test pattern above, which also
  holds a pair 5.00 um apart, two narrow lines 3.00 um apart and two wide lines 3.00 um apart over only 40 um. It must
  fail on exactly the two breaking pairs, and on a GDS that is not there. ``make ci`` runs the failing case.

3 Run
-----

``make pdn NUM_CORES=8`` (4 min 20 s from synthesis) and ``make place NUM_CORES=8`` (under 20 min) built the
grid stage's and the placed database (3_2_place_detail.odb) of commit 4aacf1e's frozen flow in an empty build folder.
Two copies of the placed database stood in for the trunk stage's database in two flow folders, and make ran the
final stage and the GDS stage in each at four threads, with ``-o`` on the copy: one in a worktree of commit 0eb45f7,
R27's scripts, the other at commit 4aacf1e. Both GDS stages streamed, sealed and filled TopMetal1 and TopMetal2, and
stopped at their metal density check after the Metal1 to Metal5 fill (Metal3 to Metal5 over 60% of the chip with no
signal wires), so the checks read the stream after the TopMetal fill, which holds every TopMetal shape of a final
GDS.

=============================================  =====================================  =====================================
Item                                           Final stage of 0eb45f7 (R27's)         Final stage of 4aacf1e
=============================================  =====================================  =====================================
Ring sides moved                               none                                   VDD north +2.00 um and south -2.00
                                                                                      um; 39 TopVia2 arrays moved, 39
                                                                                      TopMetal1 wires lengthened, 1 pad
                                                                                      strap shortened a side
Strap-to-ring bridges                          2 (VSS: TopMetal2 north, TopMetal1     the same 2
                                               west)
``make wide_space``                            FAIL, 2 spaces: (1,459.92, 339.82)     PASS, 0 spaces
                                               and (1,459.92, 2,578.34), 3.00 um
                                               over 2,245.44 um
Kit's deck with its recommended rules:         698 Pad.fR markers (bond pad           the same 698 Pad.fR markers, no
topmetal1, topvia2, topmetal2, their fill      against I/O cell, which sign-off       other
tables, topvia1, metal5, pad, sealring,        notes and does not count), no other;
passiv                                         no TM2.bR
``check_power_grid``, VDD and VSS              all shapes connected                   all shapes connected
=============================================  =====================================  =====================================

The same comparison on the grid stage's database (2_4_pdn.odb), with the bridges of final.tcl, gave the same two
spaces before the move and none after it, and the kit's top metal tables no marker on either. The kit's
topmetal2 table on the test pattern gave its one TM2.bR marker on the narrow line beside the wide one. ``make
wide_space_bad`` passed: its report holds the two FAIL lines, at (50.00, 11.50), 3.00 um, and (50.00, 212.21), 4.42
um, and the missing GDS failed. Excerpts are in runs/excerpts/p14_ring_space.txt.

A routed database followed. ``make detail_route NUM_CORES=14`` went on in the same build folder at commit fa3c7d9,
from the scan stitch to the detailed route, from 20:20 to 23:09: 0 violations after two antenna rounds (76 nets, then
5), as in R25. The repair stages, the closure stage and the trunk stage were not run. A copy of 5_2_route.odb stood in
for the trunk stage's database in a third flow folder, and make ran the final stage and the whole GDS stage at 14
threads (694 s, every fill step to final.gds). The final stage moved the same two sides by the same counts and made
the same two bridges. ``make wide_space`` on that final.gds passed with 0 spaces, on 267 TopMetal2 polygons.
``signoff run signoff/fbc_chip.toml --only drc`` and ``--only lvs`` on that folder (``-D flow=``, 8 and 6 jobs, each
with its own ``--out``) started at 23:52 and were stopped unfinished at 00:33, so sign-off's DRC and LVS items were
not run on the moved ring.

img/p14_ring_before.png and img/p14_ring_after.png show the south side at the VDD pad (x 1,300 to 1,480 um, y 280
to 360 um) in the two GDS files, with TopMetal1, TopVia2 and TopMetal2 only: the outer ring below the inner one,
3 um and then 5 um apart, its TopVia2 arrays on the upright VDD straps, and the VDD pad strap into the pad below.
flow/scripts/save_region_image.py wrote both.

4 Open
------

- The routed database of P14 is the detailed route without the repairs, the closure stage, the ECO and the trunk
  stage, so it is not the delivered chip. The delivered GDS is still R27's, with the two spaces. The next ``make
  signoff`` runs the final stage again, and with it the GDS, the routed reports, the sign-off run and the own
  checks, ``make wide_space`` among them.
- Sign-off's DRC and LVS items were not run on a GDS with the moved ring (the runs on the detailed route were stopped
  unfinished).
- The move changes the grid's resistance on the two sides by a little: 39 TopMetal1 wires 2 um longer, the
  TopMetal2 sides in the same width. The electromigration and IR figures of the own checks and sign-off's grid and
  IR items were not run on it.
- The grid stage still draws the rings 3 um apart, and the final stage mends the space. A full run from a clean
  build draws them so as well, since the stage's settings were not changed.
