R11: the repair on the routed wires with every clock net drawn again, stopped on a short to VSS
==============================================================================================

R11 ran the repair on the routed wires (``make eco``, stage 5_3_eco) in the chain to the final database again, on R9's
route, with the fix that R10's record proposed first: the reroute takes the wires of every net with a non-default rule
(the 1,793 clock nets) out together with the changed nets, so that the router draws them whole from new guides, as in
the first route. It ran as ``make signoff NUM_CORES=12`` in a clone of commit 1b088ba whose build folder was a copy of
R9's; every stage up to the detailed route matched its content stamp, so the run began at the repair, at 03:50. It was
stopped at 07:00, in the repair's first antenna round, so it wrote no repaired database and reached no sign-off.

1 The repair up to the reroute
------------------------------

The repair's steps before the reroute read the same database with the same settings as R10, and gave the same result
(R10 record, section 1): core_clk -3.344 ns and hold -0.158 ns on the first route's wires; 48 buffers and 4 cells
resized for slew, capacitance and fanout; 432 cells resized for setup; 474 hold buffers; the farthest legalization
move 392.4 um.

2 The reroute
-------------

The reroute took the wires of 3,546 nets out (R10: 1,753): the nets of the 522 new and the 324 resized or moved
cells, and 1,793 nets with a non-default rule, none of which was among the changed nets. In R10 no clock net lost
its wires, so every clock net that R10 left open had been changed by the router while it mended others.

=========  ====================================================================  ==================================
Route      Violations after each pass                                            Left
=========  ====================================================================  ==================================
1          24,402, 5,734, 5,161, 679, 385, 209, 130, 116, 87, 81, 65, 31, 26,    1 Metal1 short
           26, 4 (five passes), 1 (five passes); 24 passes, 1 h 22 min
2          9, 9, 7 (nine passes), 2 (five passes)                                2 (one net)
3          15, 21, 5 (nine passes), 3 (five passes)                              3 (one net)
4          16, 22, 6 (nine passes), 4 (five passes)                              4 (one net)
=========  ====================================================================  ==================================

Routes 2 to 4 are the DRC retries of eco_procs.tcl: the nets named at the violations left lose their wires and are
routed again in the same session. Each took 26 to 30 minutes (the router's own elapsed times).

Their first passes found 9 to 16 violations. So the clock nets that the first route of the same session had just
drawn were not read back in breach of their rule. R9's route, read back in a session of its own, gave 6,756 such
markers (R10 record, section 4). The same holds in the detailed-route stage: its antenna rounds reroute in the
session of the first route, and R9 passed the routing and LVS items. The likely cause of R10's open clock nets is
therefore the router reading, in a new session, clock wires that an earlier session had drawn. This cause was
inferred from these runs and was not proved in the router's code.

3 The short left
----------------

Every violation left after routes 1 to 4 was the same marker: a Metal1 short between
``u_core/g_engine[1].u_engine/u_column_accumulators/_06971_`` and VSS at (1387.48, 628.24) to (1387.74, 628.40) um.

- In R9's database (the repaired one was not saved, and the marker falls on the same cell edges there), the net runs from the output of an sg13g2_o21ai_1, whose right edge is at x = 1387.2 um, to a NAND3 input four
  sites to the right.
- The marker lies inside the neighbouring sg13g2_nand3_1 (``_10729_``, x = 1387.2 to 1389.6 um, orientation R0),
  on its VSS metal.
- The net was rerouted alone after each route. That does not change the pin access beside the neighbour's supply
  metal, so the short came back each time.
- The repair would have repeated the four routes in each antenna round, up to three rounds: up to twelve more
  routes of 26 to 30 minutes each. So the run was stopped.

4 Fix for the next run
----------------------

``route_clean`` now mirrors each standard cell under a short marker that names a supply net, about its vertical axis
and in its own place (R0 and MY, MX and R180). Its rails stay where they are, and its pins and supply metal change
sides. The nets of the mirrored cell are then routed again with the nets named at the violations. Each route's DRC
report is kept with its number.

The procedures were tried on R9's routed database with R11's last report:

- the cell under the marker, ``_10729_``, was found;
- a report with the same marker but no supply net gave no cell;
- the cell was mirrored three times with its box unchanged;
- check_placement passed.

The mirrored route had not run when this fix was written.

Run R12 then tried this fix. The router of the same session did not see the mirrored cell, so the fix was replaced
(R12 record).
