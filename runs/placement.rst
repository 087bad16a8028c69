======================================
Placement of the attribute setup block
======================================

1 Run
=====

The 4-lane netlist of the synthesis run (71,133 cells, 27,375 registers) was
taken through the layout flow to detailed placement (``make -f flow/flow.mk
layout-place``) against the functional constraints, at the SS corner with
four threads. The whole flow took about two and a half minutes. The figures
of the placed block are given below. Slacks are at SS in the functional mode
with ideal clocks and wires estimated from the placement.

==================================  ===================================
Figure                              Value
==================================  ===================================
die                                 154.44 x 308.88 um
utilization at the outline          53.0%
utilization placed                  55.7% (cells, taps and macros)
standard cells placed               82,001
SLVT share                          23.8%
worst setup slack                   +43.3 ps (target -47 ps)
total negative slack                0 ps
setup stages meeting slack and      13 of 13 (85.3% to 90.0% of the
60% of the period                   period used)
scan chains                         15 of 1,821 or 1,822 flip-flops,
                                    one of 58 clk_axi flip-flops
global placement overflow           0.099
trial global route                  22.4% of tracks used, 14 gcell
                                    edges over by one track (M6)
worst static drop (estimate)        56.6 mV (9.0%), average 1.8 mV
==================================  ===================================

The picture ``placement.png`` shows the placed block with the supply wiring
left out. The parameter banks stand in two columns on the east side, the
record macros in the northeast, and the position table fills the west half.

2 Setup repair at placement
===========================

The first run, on a netlist synthesized at medium effort, missed the target
by far, because the stock placement steps repair only slew and load. The
worst path ran from ``u_setup_back.h0x`` through the last adder into the
record macros, where one weak cell drove the long wire to the macro pins:

.. code-block:: text

   1   18.66  198.96   79.88  973.99 ^ _119021_/Y (AOI21x1_ASAP7_75t_SL)
   1    5.83   57.21   46.47 1020.46 v _119022_/Y (INVx5_ASAP7_75t_SL)
                                -156.49   slack (VIOLATED)

A setup repair after detailed placement (``place_repair.tcl``) was added,
followed by legalization. It also showed that the stock detailed placement
step sets no list of cells to leave out, so the repair had used RVT and
narrow cells that the flow excludes. Both the floorplan hook and the repair
now apply the flow's list first. With the netlist that synthesis then made at
high effort, the target was met. The figures are given below.

===========================  ==========  =========  ==========  ============
Run                          WNS (ps)    TNS (ps)   Failing     Stages
                                                    endpoints   missing
===========================  ==========  =========  ==========  ============
medium effort, no repair     -156.5      -36,680    647         13 of 13
medium effort, repair        -61.2       -5,944     327         9 of 13
high effort, repair          +43.3       0          0           0 of 13
===========================  ==========  =========  ==========  ============

A setting of the place-and-route tool's own repair prices was tried in the
last run as well. The placed database came out byte for byte the same
without it, so it was dropped.

3 Power grid
============

A static drop run of the flow's own analysis, on the placed block at the
default activity (232 mW at SS, about four times a workload's), found the
first grid far too weak. The worst drops lay in dense logic beside the
macros, where the rails are fed through the M5 and M6 straps alone. The grid
was changed in steps, each measured on the same placement.

================================================  ===========  ==========
Grid                                              Worst drop   Share of
                                                  (mV)         0.63 V
================================================  ===========  ==========
M5 at 5.4 um, M7 0.544 um at 21.6, M8/M9 at 21.6  202          32.1%
M7, M8 and M9 at 10.8 um                          120          19.1%
M7 0.288 um at 5.4, M8 and M9 at 10.8 um          112          17.9%
M5 at 2.7 um as well (the flow's grid)            57           9.0%
================================================  ===========  ==========

The denser grid costs 14 gcell edges of overflow in the trial global route
against 7 with M5 at 5.4 um. The drop is an estimate at the default activity
and with the flow's layer resistances, not the sign-off figure, which uses
the workload's activity, 2 mW for each 256x64 macro and 6 mW for the
256x256 one, and the kit's resistances. The analysis also reports that the
supply bars of the abutting banks near their shared edges take no via, so
about 11% of each bank's pin metal is joined only inside the macro.

4 Scan
======

The chains are stitched after the first global placement, which leaves all
cells in a compressed block around the centre. The first stitch put the
clk_axi registers on the east side, so their scan pins were placed in the
southeast, while the final placement drew the registers to the AXI pins in
the northwest: the chain ends lay 300 um and 400 um from their pins. The pins
of that chain are now held to the west end of the south edge, under the AXI
block. The clk_core chains start and end 8 um to 43 um from their pins. The
clk_axi chain starts and ends about 320 um from its pins, nearly all of it
the rise from the south edge to the AXI block.

5 Checks
========

These were run on the last placement:

- the flow's checks after global and detailed placement (SDC read warnings,
  check_setup, macro legality, check_power_grid on every supply net, supply
  pins of every cell, and check_placement after detailed placement), all
  passing. Each of the first four was also shown failing, on an SDC with an
  unmatched multicycle path, on one without the east output delays (720
  unconstrained endpoints), and on a copy of the database with a bank moved
  onto its neighbour and cut from its supply. That last case found that the
  scan enable tree had no supply connections, which was then mended.
- ``make layout-check`` on the DEFs of global and of detailed placement,
  passing, and on ``tests/cases/floorplan_bad``, failing with 53 faults
- the sign-off command's early run on the DEF of global placement, which
  passed lock, placement (taps), exceptions, constrained and sdc

The following was not run. There is no clock tree, so hold and the real
latencies are unchecked, and the stage report uses ideal clocks. The block
was not routed beyond the trial global route, and the equivalence proof of
the placed netlist was left to its own make target. The macros' timing and
power rest on their typical views, so their figures are estimates.
