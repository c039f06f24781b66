=====================================================
fbc_chip: Fail-Bitmap Signature Classifier
=====================================================

Release Notes, 1.0
==================

1 Contents
==========

Release 1.0 is the first hand-over of ``fbc_chip``, a fail-bitmap signature classifier with two analysis engines and
twelve SRAMs, built flat in IHP SG13G2 inside a 64-pad ring. The following table gives what the release holds.

==================  ==============================================================================================
Part                Contents
==================  ==============================================================================================
RTL                 SystemVerilog, one module per file, with SRAMs, clock gates, clock multiplexers and
                    synchronizers behind wrappers
Reference model     Python model of the analysis, its tests and the generator of the case files
Bench               Self-checking top-level testbench with SRAM models that inject faults, eleven runs including
                    the workload run that measures throughput and gives the activity for power
Flow                Synthesis through OpenROAD-flow-scripts, then the project's own stages from floorplan and pad
                    ring to the GDS with seal ring and fill, and constraints for the func, shift and mbist modes
Checks              Floorplan and placement checks, scan shift and scan enable, BIST on the netlist, four-state
                    run, electromigration and trunk widths, each with its failing case
Sign-off            Configuration of the ``signoff`` command for the flat chip, the locked limits and the list of
                    pending items with their figures
Documents           Specification, interface, design review, integration notes, pinout and hand-off views
Runs                Table of runs and a record of each run that decided something
==================  ==============================================================================================

The hand-off views are built by ``make views`` and are listed in the *Hand-off views* document.

2 Sign-off state
================

Release 1.0 is not signed off. It is run R9: one ``make signoff NUM_CORES=12`` on a clean clone of commit d678ce3,
from an empty build folder to the GDS with seal ring and fill, the whole sign-off run in every mode and the own checks
(*fbc_chip Runs*, record r9_release). The sign-off run gave SIGNOFF OPEN (not signed off). The following table gives
its result by class.

==============  ==========================================================================================
Class           Result, R9
==============  ==========================================================================================
Function        bench (16 of 16), coverage, mutants (2 survivors, each with an induction proof under the
                assumptions that the README lists) and gate-level simulation of the routed netlist (22 of
                22) pass
Logic           size, structure, equivalence, crossings, sdc, constrained and exceptions pass
Layout          placement, grid, routing, power (171.1 mW) and IR drop pass; 1 antenna net (308 of 200)
Timing          core_clk setup -3.395 ns (slow, on the scan-in paths), hold -0.148 ns (fast, func) and
                -0.227 ns (fast, shift), recovery -0.610 ns; 105 slew and 15 capacitance pins and 6 clock
                pins (515 ps) over their limits
Decks           DRC clean with the kit's extra rules left out, LVS 25 of 25 items; the kit's deck does not
                find the core rings' two TopMetal2 sides 3 um apart, which break TM2.bR (README)
Own checks      scan shift through all eight chains, BIST of all twelve SRAMs, pinout and hand-off views pass
                on the final database; trunk widths fail on 183 of 1,793 trunk nets
==============  ==========================================================================================

Every open item stands in the pending list of the sign-off configuration with its figure. What each means for a
board is given in the *fbc_chip Integration Notes*, section 9, and the README's Status section gives the run history.

3 Known limitations
===================

The routed core_clk paths miss 133 MHz at the slow corner and hold misses at every corner, so the layout is not fit
for silicon as it stands. The repair on the routed wires (``make eco``) took setup to -0.862 ns and hold to +0.080 ns
on R8's first-route wires; its reroute now converges but ended at 5 violations (R8e), so it is not in the chain to the
final database, and release 1.0 does not contain it. The weaknesses of the
RTL that a host must work around are listed in the *fbc_chip Integration Notes*, section 9.2.
