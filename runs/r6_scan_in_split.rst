R6 and R7: scan-in pads split from the FIFO inputs, accumulator clear in copies
================================================================================

R6 and R7 start from run R5's findings (runs/r5_clean_rebuild.rst). R6 changes the flow and the at-speed constraints
on R5's RTL; its flow change is kept and its constraint change is not. R7 adds an RTL change of the column
accumulators' clear to R6. Both ran in folders of their own beside R5, at 2 threads up to the repair on the global
route, which gives the same placement as 12 threads (R6's placed timing report is identical to R5's).

1 Scan-in pads (R6)
-------------------

Each scan-in pad (cap_data[7:0]) feeds a capture FIFO input register's D pin and the first scan data pin of a chain.
In shift mode both need hold delay, since the tester's inputs have 0 ns of hold against clk at the pin and the trees
reach the registers about 1.9 ns later at the fast corner. R5's shift-hold stage put that delay on the shared net
from the pad, so the D pin carried the scan data pin's larger need:

::

    cap_data[0] to input_data[0]/D, R5 after the shift-hold stage, func mode, slow corner
    4.500    4.500 v input external delay
    0.790    5.536 v u_pad_cap_data_0/p2c (sg13g2_IOPadIn)
    ...      8 x sg13g2_dlygate4sd3_1
            11.897   data arrival time
            11.006   data required time
            -0.890   slack (VIOLATED)

The same path kept +0.701 ns of hold slack in shift mode at the fast corner, so about three of the eight delay cells
served the scan branch alone. Fix: flow/scripts/shift_hold.tcl holds the nets from each scan-in pad down to their
first split out of hold repair, gives every register pin on them a buffer of its own, and repairs each branch for
its own need. R6 also bounded the pads to the scan data pins at two core periods in the at-speed modes, since one
period from the pads' 4.5 ns input delay cannot hold the scan branch's delay. The specification's limits allow no
set_max_delay above 7.5 ns, and an early sign-off run on R6's placement failed on it (``fail limits/func:
set_max_delay: 15 (at most 7.5)``), so that constraint is dropped and only the split is kept in the flow. The scan
branch still needs its hold delay in shift mode; a lock-up latch open on the low clock phase between each scan-in
pad and its chain would give that hold without delay cells, and is left for a later run.

====================================================  ===========  ===========
After the shift-hold stage, placement parasitics      R5           R6
====================================================  ===========  ===========
cap_clk setup (capture FIFO input registers)          -0.890 ns    +0.168 ns
Scan data bound from the scan-in pads                 -3.603 ns    +4.025 ns (15 ns bound, dropped)
Shift-mode hold                                       +0.038 ns    +0.038 ns
Hold buffers of the shift-hold stage                  1,713        1,759
====================================================  ===========  ===========

R6's global route converged with no overflow after 42 extra iterations (19 min 43 s, 12.37 m of wire; R5 28
iterations and 12.22 m). On the global-route parasitics after the route repair, the worst setup slack is -1.832 ns
(TNS -502.6 ns) and the worst hold slack -0.657 ns, against R5's -3.546 ns (the scan data bound), -463.0 ns and
-0.457 ns. R6 went on to detailed routing (section 3).

2 Accumulator clear in copies (R7)
----------------------------------

R5's worst core_clk paths at the global route ran from the pass control's accumulator clear register in the central
band through about 25 buffers and gates to the column accumulators. R7 sends the clear a cycle ahead and registers it
in the accumulators in one copy per 16 columns, kept apart by a keep attribute, since synthesis merges equal
registers. The row step and live terms follow each group's copy. Unit and bench runs pass, coverage holds at 99.8%
of lines and 99.4% of branches, and the sign-off mutant run caught 28 of 30 (18 of 20 in control). One survivor, a
stuck term of the rule unit's row-line search at row 154, is caught by two more blocks of 32 row lines in the bench
(commit 2082a9d, also in R5's run). The other moves the clear from cycle 2 to cycle 1 of a pass and is equivalent
outside test mode, since the thresholds reach the tables in cycle 1 and the first row arrives in cycle 3; an
assertion probe on a mutated copy, not kept, found no difference in the eleven bench runs.

At placement the change did what it was meant to do. After the tree it did not:

=============================================  =============  =============
Stage (core_clk setup unless named)            R5 and R6      R7
=============================================  =============  =============
Placed, WNS                                    -0.373 ns      -0.013 ns
Placed, failing endpoints                      32             2
Placed, recovery (asynchronous group)          -0.049 ns      +0.380 ns
Tree, before repair                            -2.250 ns      -1.805 ns
Tree, hold buffers                             1,754          353
Tree, after repair and legalization            -0.679 ns      -0.979 ns
Shift-hold stage, hold buffers                 1,713          1,987
Func setup after the shift-hold stage          -0.693 ns      -3.736 ns
Global route                                   converged      not converged
=============================================  =============  =============

With the copies beside their columns, the paths from a copy to its columns are short, and both hold stages put delay
cells on them. The worst func path after the shift-hold stage starts at group 7's copy in engine 1, passes a delay
cell (0.64 ns) and a string of sg13g2_nor2_1 gates with 1.1 to 1.4 ns slews, and ends 3.7 ns late at column 124's
run distance. The tree stage's legalization moved cells up to 398 um after its hold repair. The global route did not
clear its overflow in 60 extra iterations and then took the non-default rule off clock nets. The run was stopped
there. The RTL change is therefore not taken: the copies need either a hold margin in the trees or a placement next to
the pass control's side of their groups, which is left for a later run.

3 Detailed route of R6
----------------------

R6's detailed route was started at 8 threads with lower priority than R5's sign-off, and stopped in its first pass
(34,334 violations at 80% of it, after 24 minutes) to leave the cores to R5's sign-off, its own checks and the trial of
the repair on R5's routed wires. R6 has no routed result. Its shift-hold split is in the flow of the next run, and
the repair stage 5_3_eco is a make target of its own, outside the chain to the final database
(runs/r5_clean_rebuild.rst, section 2).
