P1: first full-chip placement on the planned 1,840 um core
===========================================================

The first synthesis of the full chip (two engines, twelve SRAMs) was taken through the floorplan, pad ring, macro
placement, scan replacement and grid on the planned 1,840 um square core. Global placement stopped before its first
iteration:

::

    [ERROR GPL-0301] Utilization 108.7 % exceeds 100%.

Diagnosis. The plan sized the core from 36,500 cells and about 1.0 mm2 of cells. The netlist holds about 97,000
standard cells and 1.85 mm2, so the free area between the SRAM rows was short by nearly a tenth before any repair.

Fix. The core was sized from the synthesized area instead: (0.90 + 1.85) mm2 / 0.56 = 4.9 mm2, a 2,210 um square core
and a 2,920 um die, as a trial outline until RTL freeze. The cell count per unit is in the specification, section 9.4.

==========================  ==============  ==============
Figure                      Before          After (P2)
==========================  ==============  ==============
Core side                   1,840 um        2,210 um
Utilization                 108.7% (free)   56.5%
Global placement            stopped         converged
==========================  ==============  ==============
