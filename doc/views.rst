=====================================================
fbc_chip: Fail-Bitmap Signature Classifier
=====================================================

Hand-off Views
==============

1 Design
========

``fbc_chip`` is handed to chip integration as one flat die, 2,920 um square, with 56 ports. Of these, 52 are signal
pins and four are the supply nets VDD, VSS, IOVDD and IOVSS. The eight core supply pads share the two core nets and
the four IO supply pads share the two IO nets, so each supply net is one pin with several ports.

``make views`` writes the views into ``build/views`` from the database that ``make signoff`` judges: the final
database, GDS and routed SPEF files of the ring status ECO in ``build/eco/flow/results``. The Makefile names this
folder once (``DELIVERED_FLOW``), for ``make signoff`` and every hand-off target alike. None of the views is
committed. The target never starts the flow. When one of its four inputs is missing it
stops with a FAIL line that names the file and the make target that builds it. Every view is read back and checked
after it is written, and ``make views`` fails on any mismatch.

The figures in this document come from ``make views`` on the databases of run R27, the ring status ECO on R26's
database, which is not signed off (*R27: ring status ECO on R26's database*, section 8).

2 Views
=======

The following table lists the views, the stage of the flow that each comes from, and its size and write time in
R27. The time is that of the writing command alone, which for a timing model is mostly the reading of its SPEF.
Each openroad session spends a few seconds more on reading the database and the Liberty files. ``make views`` on
R27's databases, with no view in place, took 4 min 48 s on three threads. A second run, with every view in place,
only summed its inputs and checked the views, and took 1 min 7 s.

======================  ==============================  ==============================================  =========  ========
File                    Content                         Source                                          Size, R27  Time, R27
======================  ==============================  ==============================================  =========  ========
``fbc_chip.gds``        Layout, seal ring and fill      Copy of the GDS stage's result (``make          310.5 MB   copy
                                                        eco_gds``)
``fbc_chip.lef``        Abstract: outline, pins on      ``write_abstract_lef``, final database          0.77 MB    31.1 s
                        the bond pads, obstructions
``fbc_chip.v``          Netlist, no supply pins         ``write_verilog``, final database               47.8 MB    1.0 s
``fbc_chip_pg.v``       Netlist with supply pins        ``write_verilog -include_pwr_gnd``              55.0 MB    1.2 s
``fbc_chip_slow.lib``   Port timing model, slow         ``write_timing_model``, own session             38.0 kB    41.1 s
``fbc_chip_typ.lib``    Port timing model, typ          ``write_timing_model``, own session             38.0 kB    40.0 s
``fbc_chip_fast.lib``   Port timing model, fast         ``write_timing_model``, own session             38.0 kB    42.7 s
``fbc_chip_slow.spef``  Routed parasitics, 1.12 times   Copy of the routed timing report's              161.0 MB   copy
                        the nominal capacitance         extraction (``make eco_gds``)
``fbc_chip_typ.spef``   Routed parasitics, nominal      ``extract_parasitics`` in ``make views``        161.0 MB   45.5 s
``fbc_chip_fast.spef``  Routed parasitics, 0.88 times   Copy of the routed timing report's              161.1 MB   copy
                        the nominal capacitance         extraction (``make eco_gds``)
``fbc_chip_func.sdc``   Functional constraints          ``write_sdc`` after the committed file          3.8 MB     0.2 s
``fbc_chip_shift.sdc``  Scan shift constraints          ``write_sdc`` after the committed file          16 kB      0.0 s
``fbc_chip_mbist.sdc``  BIST constraints                ``write_sdc`` after the committed file          3.8 MB     0.3 s
======================  ==============================  ==============================================  =========  ========

Both netlists hold every placed cell except the 64 bond pads, which have no Verilog model. In R27 these are 263,885
cells, among them 133,186 fill cells, 2,834 antenna cells and the pad ring's filler cells. The netlist without
supply pins is the one for simulation and timing. The netlist with supply pins is meant for physical tools, since
the kit's Verilog models have no supply ports.

The constraint files name every object explicitly, because ``write_sdc`` resolves each wildcard of the committed
files into the pins of the final netlist (for example the scan data inputs ``*/SCD``). The functional and BIST files
are the same, as the BIST mode reads the at-speed constraints unchanged.

3 Corners
=========

The following table gives the Liberty files that the session of each corner reads and the library name of its model.

======  ============================  ==================================  ===================  ==================================
Corner  Model library                 Standard cells                      SRAMs                Pads
======  ============================  ==================================  ===================  ==================================
slow    ``fbc_chip_slow_1p08V_125C``  ``sg13g2_stdcell_slow_1p08V_125C``  ``slow_1p08V_125C``  ``sg13g2_io_slow_1p08V_3p0V_125C``
typ     ``fbc_chip_typ_1p20V_25C``    ``sg13g2_stdcell_typ_1p20V_25C``    ``typ_1p20V_25C``    ``sg13g2_io_typ_1p2V_3p3V_25C``
fast    ``fbc_chip_fast_1p32V_m40C``  ``sg13g2_stdcell_fast_1p32V_m40C``  ``fast_1p32V_m55C``  ``sg13g2_io_fast_1p32V_3p6V_m40C``
======  ============================  ==================================  ===================  ==================================

The kit's extraction rules hold one process corner. The typical file is that extraction as it is. The slow and
fast files are the routed timing report's extraction with every capacitance scaled by 1.12 and 0.88, as the
sign-off run scales the corners (in R27 the first net of each file has 1.959, 1.749 and 1.539 fF at slow, typ and
fast). Each model reads its own corner's file.

4 Timing models
===============

Each model is written in a session that loads only its own corner's Liberty files and reads only its own corner's
SPEF. With the slow and fast Liberty files loaded together, the fast model of R5 took clock-to-output delays near
the slow corner's (``cap_ready`` 4.77 ns at 1 pF, against 2.07 ns with the fast files alone and 4.89 ns at the slow
corner).

The models are written from the functional constraints as handed off, with two changes. The 40
``set_driving_cell`` lines are left out, because the model would otherwise count the board driver into every input
arc. The generated clock ``res_clk`` is deleted, because a clock defined on an output port becomes its own related
pin in the model. ``res_clk`` is then modelled like the result data, as an output launched from ``clk``, on its
falling edge. The clock trees are propagated, and the 5% on-chip variation derate of the constraints stays in the
arcs. The scan shift mode is not modelled.

The following table gives the arcs of each port group with R27's values in ns, the worst over the group's bits:
the largest setup and hold constraint of the rising edge, the largest of the rise and fall delays, and for a clock
the rising delay of its longest tree path. Output delays are given at 9 pF, the table point next below the 10 pF
board load.

=============================  ==========================  ======  ======  ======
Ports                          Arc                         slow    typ     fast
=============================  ==========================  ======  ======  ======
``clk``                        Insertion delay, rising     3.618   2.347   1.623
``cap_clk``                    Insertion delay, rising     1.653   1.063   0.717
``ring_clk``                   Insertion delay, rising     1.324   0.838   0.555
``cap_data``                   Setup to ``cap_clk``        2.845   1.688   1.058
``cap_data``                   Hold to ``cap_clk``         -1.309  -0.779  -0.512
``cap_valid``                  Setup to ``cap_clk``        2.419   1.433   0.893
``ring_in``                    Setup to ``ring_clk``       2.167   1.300   0.817
``ring_in``                    Hold to ``ring_clk``        -1.416  -0.848  -0.554
``cap_ready``                  From ``cap_clk`` rising     6.751   4.149   2.845
``res_clk``                    From ``clk`` falling        8.167   5.100   3.507
``res_data``, ``res_valid``    From ``clk`` rising         7.589   4.729   3.282
``ring_out``                   From ``ring_clk`` rising    6.293   3.850   2.640
=============================  ==========================  ======  ======  ======

``cap_data[0]`` to ``[7]``, the scan data inputs, also carry a setup arc to a falling clock edge from the 7.5 ns
bound that the functional constraints set on the scan data pins of the registers: ``[0]`` to ``[2]``, ``[6]`` and
``[7]`` to that of ``clk``, ``[3]`` to ``[5]`` to that of ``cap_clk``. ``rst_n`` carries setup arcs only, one to each clock, because
its paths have a 7.5 ns bound and no hold check. ``scan_en`` and ``test_mode`` carry no arc, as the functional
constraints hold them at 0. The supply pins are written as plain input pins without arcs, not as ``pg_pin`` groups.

5 Checks
========

``make views`` reads every view back after writing it. It fails on a FAIL line, on a timer warning or error while a
view is read, and on a check report that ends without a result. The following table lists the checks with R27's
results, all of which passed.

=========  ======================================================  ================================================
View       Check                                                   Result, R27
=========  ======================================================  ================================================
GDS        Read in KLayout: one top cell ``fbc_chip``, outline     ``fbc_chip``, 2,920.0 um square, seal ring
           equal to the die, seal ring (EdgeSeal) inside it,       2,855.6 um square, fill on 9 of 9 layers
           fill (datatype 22) on Activ, GatPoly, Metal1 to
           Metal5, TopMetal1 and TopMetal2
LEF        Read in openroad beside the database: macro size        2,920 by 2,920 um, 56 of 56 pins alike,
           against the die, every port a pin of the same           16,905 obstruction shapes
           direction and use with the same shapes as the
           port in the database, obstructions present
Liberty    Read in openroad: the corner's nominal voltage and      56 pins at each corner, 50 of them timed from
           temperature, every port a pin, each clock with its      the clocks, mean delays 6.449, 3.928 and
           insertion delay, each other input with a setup arc      2.677 ns
           (and a hold arc where it has a minimum input delay),
           each output with an arc from a clock edge, held
           inputs and supply pins without arcs, and the mean
           delay of each corner at least 5% below that of
           every slower corner
Netlists   Read and linked on the kit's LEF: top module, every     ``fbc_chip``, 263,885 cells alike, 52 ports and
           cell by name and master against the database less       128,313 nets (with supply pins 56 and
           its bond pads, port and net counts                      128,317), 9 nets without pin or wire apart
SPEF       Design name, nets against the database's nets less      128,261 nets and 52 ports in each file
           the supply nets and the special nets from the
           ports to the pad cells, port count
SDC        Each mode read on ``fbc_chip.v`` and written again,     func and mbist 39,387 lines with 4 clocks,
           which must give the same file, and every clock          shift 169 lines with ``core_clk``, none ideal
           propagated
=========  ======================================================  ================================================

The 52 nets from the ports through the bond pads to the pad cells are special nets without signal wiring, so the
extraction leaves them out. The final database also holds 9 nets of engine 0's labeler with no pin, port or wire,
which R26's closure stage left when it took buffers out (``net13737`` to ``net13743``, ``net13766`` and
``net13824``). Neither ``write_verilog`` nor the extraction writes such a net, so the netlist and SPEF checks count
them on a line of their own and compare the other nets.

``make views_bad`` runs the check of the abstract, Liberty and SPEF views on a copy of the views that holds four
faults, and must see each fail for its own reason while the views left alone still pass. The slow model named as
the fast one stands for a model written with the wrong corner's Liberty loaded. The following table gives the
faults and the lines that R27's views gave.

====================================  ================================================================================
Fault                                 Lines, R27
====================================  ================================================================================
Abstract without pin ``ring_in``      ``FAIL  lef            pin ring_in is missing``
                                      ``FAIL  lef            55 pins, 56 ports, 1 pins unlike their port``
Typical model without timing groups   ``FAIL  liberty typ    pin cap_valid has no setup or hold arc from a clock``
                                      and one such line for each other timed pin,
                                      ``FAIL  liberty typ    no delay tables``
Slow model named as the fast one      ``FAIL  liberty order  fast 6.449 ns against slow 6.449 ns``
Slow SPEF cut after 2,000,000 lines   ``FAIL  spef slow      39811 nets, 52 ports, the database 128261 nets (and 9``
                                      ``without pin or wire), 52 signal ports``
====================================  ================================================================================

6 What is not checked
=====================

DRC and LVS of the GDS belong to the sign-off run and are not repeated by ``make views``. The timing models were
not compared against a timing run of the whole chip under the same constraints, so their checks cover the pins,
the arcs and the order of the corners only. The netlist with supply pins was linked on the LEF views alone, because
the kit's Liberty gives the antenna cells no supply pins, and it was not simulated. ``make views_bad`` has no
failing case for the GDS, netlist and SDC checks.
