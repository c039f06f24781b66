R12: the repair with the cell under a supply short mirrored, stopped
===================================================================

R12 ran the repair on the routed wires as R11 did, with the fix of R11's record, section 4: a standard cell under a
short marker that names a supply net is mirrored in its own place before the retry. It ran as ``make signoff
NUM_CORES=14`` in a clone of commit 6d7114e whose build folder was a copy of R9's, from 07:02, and was stopped at
08:36 in its third route. It wrote no repaired database.

1 Result
--------

The repair at 14 threads gave R11's figures step for step at 12 threads:

- the same buffers, resized cells and legalization moves;
- 3,546 nets to route again;
- the same passes of the first route (24,402 violations to 1) and the same short left.

The first route took 54 min (R11: 1 h 22 min at 12 threads), the second 25 min.

Before the second route, the retry mirrored the cell under the marker:
``flip: u_core/g_engine\[1\].u_engine/u_column_accumulators/_10729_ sg13g2_nand3_1 R0 to MY``. It also took the
wires of its nets and of the shorted net out. The second route ended with 2 violations:

- the same short to VSS, at the same box, (1387.48, 628.24) to (1387.74, 628.40) um;
- a new short between the shorted net and a neighbour net beside it.

In R9's database, the box of the first short is exactly the VSS tab of the NAND3 in orientation R0 (x = 1387.48 to
1387.74 um, from the rail up to y = 628.71 um; read from the cell's LEF geometry at its place). Mirrored, that tab
lies at x = 1389.06 to 1389.32 um. So the router of the same session still drew the cell as R0 after the database
had it as MY.

A route on that view would have left the database and the router's wires disagreeing at that cell's pins, so the
run was stopped.

2 Fix for the next run
----------------------

``route_clean`` now moves the cells under such a marker: each is set two sites to the right, and the detailed
placer, with every other cell locked, puts it at the nearest free place; the fillers are taken out before and put
back after. The mirroring code was removed.

Whether the router of the same session sees a moved cell is the next question. Two things bear on it:

- R9's antenna rounds point that way. Each round inserts diodes and moves neighbouring cells by detailed placement
  between routes of one session, and R9 passed the routing and LVS items.
- A session on R9's database ran one pass of the router, moved the NAND3 with these procedures, took its nets'
  wires out and routed again. Its result is given in section 3.

3 Trial of the move
-------------------

The session read R9's routed database and routed once, one pass. That pass found 6,756 markers on the clock nets read
back, as in R10's diagnostic. The session then:

- found ``_10729_`` under R11's short marker;
- moved it with ``move_cells`` (a first version, which only shifted the cell two sites, put it back in its own
  place, so its place is now blocked while it legalizes). The detailed placer put it at (1380.96, 687.96) um, 6.2 um
  left and 16 rows up;
- took the wires of its four nets out;
- routed one more pass.

In the DEF written after that pass, each of the four nets has routing points inside the cell's new box (4 to 13
each) and none inside its old box. So the router of the same session draws a moved cell where the database has it.

Not shown by this trial:

- that the move clears the short;
- how the nets of a cell moved outside their guides (here by 60 um) route over a whole repair.

A repair run with the move has not been made.
