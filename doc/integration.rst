=======================================
Attribute setup block: integration
=======================================

1 Design
========

The attribute setup block is placed as a hard macro once in each of the ten
shader cores of the GPU. All ten instances are the same layout, the routed
block of the layout flow of commit 223b879 (RTL of commit 6ee2236). In that
flow the clock gates are cloned by cluster, the scan chains are ordered by
clock leaf (*Hold repair of the attribute setup block*, section 3), and the
repair on the extracted routes keeps a margin of 30% on slew and
capacitance. Its function and ports are given in *Attribute setup block:
specification* and *Attribute setup block: interface*.

Every figure below names the run that measured it. Two runs give most of
them. Run route-slew is the layout run of that flow. Run signoff-record is
``make signoff SIGNOFF_FLAGS=--record`` at commit 42351f1 in a fresh clone
with an empty build folder. It rebuilt the layout and the views, ran the
sign-off command in both modes at SS, TT and FF, and then ran the project's
own checks. The layout flow of commit 42351f1 is that of commit 223b879.

Run signoff-record ended SIGNOFF PASS with 29 checks passed, so the layout
described here is signed off by it. With ``--record`` the record check wrote
the figures of the run as the new baseline and compared none, and the
frozen, antenna, levels and faults checks did not apply. An earlier run on
the layout of commit b1a66b4 (signoff-clean) failed on one slew and on the
old baseline, and the layout was mended (*Sign-off runs of the attribute
setup block*, section 6).

The project's own checks, which ``make signoff`` runs after the sign-off
command, passed in signoff-record as well: the floorplan and scan targets,
the pin map, the views check with its damaged copies, the SLVT share
(20.1% of 96,086 cells, against a limit of 32%), the clock report, the setup
stages (13 of 13), the scan shift and the four-state reset. The whole run
took 69 minutes from synthesis to the last check.

Release 1.0 of the block is commit c8316f6. Its release run, release-1.0,
was ``make release`` on a fresh clone of that commit with an empty build
folder: the same run with the sign-off command's release bars, under which
nothing may be open. It ended SIGNOFF PASS with 29 checks passed and the
record check comparing all 17 figures with the baseline of signoff-record,
and every project check after it passed (*Sign-off runs of the attribute
setup block*, section 9). The figures below are those of signoff-record.
The 15 recorded figures of release-1.0 (slacks, power, areas, wire length,
endpoints) equal them, as do its clock arrivals, skew, power parts and drop;
other figures of release-1.0 were not compared one by one.

The layout is identified by the SHA-256 sums of its files, of which the
first twelve digits are given below. The layouts that signoff-record and
release-1.0 rebuilt have the final DEF and netlist of route-slew byte for
byte.

==============  ================  ========================================
File            SHA-256           Runs
==============  ================  ========================================
final DEF       97311c57643f      route-slew, signoff-record, release-1.0
final GDS       8e16a2e11a82      signoff-record
final GDS       f5b10856d419      release-1.0
final netlist   df9968d51c98      route-slew, signoff-record, release-1.0
==============  ================  ========================================

The GDS of route-slew (6e377e80ec4d) differs from that of signoff-record in
1,720 bytes, starting with the library's time stamp. Compared record by
record with the dates of the library and its 214 structures left out, the
two streams hold the same 17,276,581 records. The GDS of release-1.0
differs in its sum as well; it was not compared record by record with the
others, which were no longer at hand.

2 Outline
=========

The die is a rectangle of 154.44 x 308.88 um (47,703.4 um2, signoff-record)
with its long edges east and west. Coordinates count from its lower left
corner, and edges are named for the block in its own R0 orientation, in which
it was laid out and checked. A mirrored or rotated instance carries its pins
with it. The width is 2,860 placement sites of 0.054 um and the height 1,144 rows of
0.27 um. The ten instances take 477,034 um2 of the GPU.

The core is inset 2.16 um from every die edge (*Attribute setup block:
specification*, section 12.2). In the final DEF of signoff-record no cell
lies closer than 2.16 um to the die edge and no supply shape closer than
2.13 um, and the signal pins sit in that band at the edge itself. The
floorplan inside, with the ten SRAM macros on the east side, is given in
*Attribute setup block: specification*, section 12.4.

3 Pins
======

Every signal pin lies on the die edge, on M4 on the west and east edges and
on M5 on the north and south edges. The vertex and triangle streams enter in
the upper half of the west edge. The quad ports sit on the east edge below
the plane port, which faces the record macros in the northeast. The AXI4-Lite
port takes the west part of the north edge. The south edge holds the clock,
``clk_axi_phase``, ``rst_core_n``, ``scan_en``, ``test_mode`` and the scan
data pins, each scan pair near the ends of its chain. Note that
``rst_core_n`` and ``clk_axi_phase`` are timed with the west streams
(section 7) although both sit on the south edge, ``rst_core_n`` at its east
end, 140 um from the clock pin.

The pins and the supply straps are those of the layout of commit 0a3d8c9,
unchanged. The tables below were generated by ``make pin-map`` from an
earlier routed DEF with the same pins, and ``make pin-map-check`` found them
equal to the final DEF of signoff-record. The scan pins are listed one bit a
row.

.. include:: pin_map.rst

4 Supply and keep-outs
======================

4.1 Supply pins
---------------

The block has one supply, VDD, and its ground, VSS. Each is a pin of 14 M9
straps that run north to south across the die (section 3). The top must feed
every M9 strap of both nets at intervals of at most 80 um along its length
(*Attribute setup block: specification*, section 12.6).

The static drop of section 9 was computed with every strap of both nets held
at the supply over its whole length, so M9 itself took no drop there. Run
grid-study fed the same grid on the signed layout of commit 0a3d8c9, under
the sign-off current of that layout (81.5 mW). Its figures are given below
against the specification's limit of 3% (21 mV) on each rail. The signed
layout draws 91.3 mW in signoff-record (section 9), and no feed other than
the whole straps has been analysed on it.

=================================  ===============  ===============
Feed                               VDD              VSS
=================================  ===============  ===============
whole M9 straps                    2.60 mV (0.37%)  3.45 mV (0.49%)
points every 80 um on each strap   9.86 mV (1.41%)  8.45 mV (1.21%)
north and south strap ends only    48.7 mV (6.96%)  not run
=================================  ===============  ===============

The drop of the top's own grid up to the feed points adds to the block's.

4.2 Grid layers
---------------

The block's grid uses the layers below (each pitch is that of one net).

=====  ===========  ===========  ==========  ====================
Layer  Shapes       Run          Width (um)  Pitch (um)
=====  ===========  ===========  ==========  ====================
M1     rails        east-west    0.018       one on each row edge
M2     rails        east-west    0.018       one on each row edge
M5     straps       north-south  0.120       2.7 (3.24 over the
                                             macros)
M6     straps       east-west    0.288       5.4
M7     straps       north-south  0.288       5.4
M8     straps       east-west    1.600       10.8
M9     supply pins  north-south  1.600       10.8
=====  ===========  ===========  ==========  ====================

The SRAM macros bring their supply on M4 bars, to which the M5 straps over
them connect.

4.3 Keep-outs
-------------

Signal wires run on M2 to M7, and the clock trunk on M6 and M7. No signal
wire lies on M1, M8 or M9 (signoff-record). With the grid, the block has
shapes on M1 to M7 across its whole core, so the outline is a keep-out for
every wire of the top on M1 to M7. On M8 the block holds only its supply
straps, which the LEF gives as obstructions of their own shape, and a wire of
the top may pass between them. On M9 the top may lay only VDD and VSS
straps, each over a pin strap of the same net. Nothing of the block lies
above M9.

Around the block the top's wires reach the M4 pins from the west and east and
the M5 pins from the north and south. The closest pin pitch is 0.096 um on
every edge, and the east edge carries 795 pins over 271 um. No halo for the
top has been derived by any run of this project. The spacing between the
top's shapes and the block's pins is for the top's DRC to check.

5 Clocks
========

5.1 Clock entry
---------------

``clk_core`` enters on M5 at x = 7.98 um on the south edge, at the southwest
corner, where the GPU's clock spine ends. A trunk of SLVT buffers on M6 and
M7 runs 229 um from the pin to a root, and the tree below it clocks the
27,375 flip-flops and the ten SRAM macros (*Attribute setup block:
specification*, section 12.5). Every clock gate of more than eight
flip-flops is cloned once for each cluster of them, so each gate drives one
leaf buffer. The block was timed with ``clk_core`` driven by a
``BUFx4_ASAP7_75t_R`` and every other input by a ``BUFx2_ASAP7_75t_R``. A
weaker driver at the top changes the figures below.

5.2 Insertion delay
-------------------

The insertion delays from the ``clk_core`` pin are given below. The mean is
taken over the registers, without the macros and clock gates. The offset is
the largest distance from the mean of a register on a port path.

=========================================  ==================  ==================  ==============
Figure                                     SS                  FF                  Run
=========================================  ==================  ==================  ==============
``clk_core``, mean arrival                 306.5 ps            209.2 ps            signoff-record
``clk_core``, offset on port paths         19.5 ps             14.8 ps             signoff-record
``clk_core``, earliest to latest sink      282.7 to 316.5 ps   188.8 to 220.2 ps   signoff-record
``clk_axi``, mean arrival                  296.1 ps            198.4 ps            signoff-record
``clk_axi``, offset on port paths          5.6 ps              3.5 ps              signoff-record
``clk_axi``, earliest to latest sink       287.7 to 294.6 ps   192.0 to 196.4 ps   signoff-record
=========================================  ==================  ==================  ==============

The mean arrivals and offsets are the sign-off command's, and the earliest
and latest sinks come from the project's clock report, which signoff-record
ran on its final layout after the sign-off command.

The port budgets of section 7 count from the mean arrival at the registers.
The top's spine must therefore reach each instance's ``clk_core`` pin
earlier than the top's registers that exchange data with that instance, by
306.5 ps at SS and 209.2 ps at FF. A spine balanced at one corner will not
match the other exactly, and the mismatch counts against the top's paths to
and from the block. The AXI fabric's registers facing an instance are
balanced in the same way to the mean arrival of ``clk_axi``.

The specification's limit on the latest ``clk_core`` sink is 350 ps, and at
SS the project's clock report must read at least 20 ps less. It reads
316.5 ps in signoff-record, 33.5 ps inside the limit. The skew inside the
block is 33.8 ps at SS and 31.4 ps at FF on the clock report and 35.3 ps on
the sign-off command's measure, against a limit of 80 ps (signoff-record).

5.3 Divided clock
-----------------

``clk_axi`` is made inside the block from ``clk_core`` by the divider gate,
with a period of 1,886 ps. It has no pin. Its edges coincide with the AXI
fabric's 530 MHz edges when ``clk_axi_phase`` is driven as section 6
requires.

6 Power-up and resets
=====================

The phase register samples ``clk_axi_phase`` on every ``clk_core`` edge and
has no reset, and ``clk_axi`` rises at the ``clk_core`` edge after the one
that samples it high (*Attribute setup block: specification*, section 10.1).
The GPU clock controller must drive ``clk_axi_phase`` high in every other
``clk_core`` cycle from power-up on, through both resets and without a gap,
with one phase for all ten cores and the AXI fabric. If it fails to
alternate, ``clk_axi`` stops or runs at the full rate, and the AXI port fails
(*Attribute setup block: interface*, section 7.3). ``clk_axi_phase`` is a
``clk_core`` input and keeps the budget of the west streams.

Both resets are active low and synchronous, ``rst_core_n`` to ``clk_core``
and ``axi_aresetn`` to ``clk_axi``. Let N and R be the first and last cycles
of a reset on its own clock. The core reset passes a two-stage pipeline, so
the core is in reset in cycles N + 2 to R + 2. The AXI reset acts directly,
and its readies are low in cycles N + 1 to R + 1. Either reset may be
applied alone, and the other side runs on. The cycle-exact behaviour is
given in *Attribute setup block: interface*, section 7. A core reset of one
cycle drops a transfer completed in cycle N + 1, so the top should hold a
core reset for two cycles or more.

The power-up sequence is given below. It is the sequence of the four-state
reset check (``make reset-check``), which starts from unknown state and
brings every control output to a known value. The check simulates the
RTL, not the netlist, and passed in signoff-record with 3,768 checks and no
error. Shorter power-up resets have not been simulated.

====  ========================================================================
Step  Inputs
====  ========================================================================
1     From power-up, ``clk_core`` runs and ``clk_axi_phase`` alternates.
      ``rst_core_n`` and ``axi_aresetn`` are low, and ``scan_en`` and
      ``test_mode`` are 0.
2     ``rst_core_n`` stays low for at least six ``clk_core`` cycles and
      ``axi_aresetn`` for at least three ``clk_axi`` cycles.
3     Each reset rises with its own clock, in either order.
4     The core readies rise in cycle R + 3, which is frame cycle 0, and the
      AXI readies in ``clk_axi`` cycle R + 2.
====  ========================================================================

7 Port budgets
==============

The port budgets of the functional mode are given below by interface. Each
delay counts from the mean clock arrival at the block's registers (section
5.2). An input delay is the time that the top's path takes from the clock
edge to the pin. An output delay is the time that the top's path needs from
the pin to its capturing edge. The maximum is the same for the inputs and
the outputs of an interface, and every minimum is 0 ps.

===========================  =================================  ===========  ============  ==========  ===========
Interface                    Ports                              Edge         Clock         Max delay   Output load
===========================  =================================  ===========  ============  ==========  ===========
streams, core reset, phase   ``vtx_*``, ``tri_*``,              west, south  ``clk_core``  425 ps      8 fF
                             ``rst_core_n``, ``clk_axi_phase``
quad and plane ports         ``q0_*``, ``q1_*``, ``pl_*``       east         ``clk_core``  380 ps      4 fF
AXI4-Lite                    ``axi_*``                          north        ``clk_axi``   945 ps      8 fF
scan data                    ``scan_in``, ``scan_out``          south        ``clk_core``  377.2 ps    8 fF
===========================  =================================  ===========  ============  ==========  ===========

``scan_en`` and ``test_mode`` are held at 0 by case analysis in the
functional mode and have no budget. The constraints add 28 ps of setup and
8 ps of hold uncertainty and derate cells and wires by 5% early and late.
With these budgets every port path met setup and hold at SS, TT and FF in
signoff-record. The least output slacks were +234.8 ps of setup at SS
(``scan_out[15]``) and +38.1 ps of hold at FF (``pl_rsp_valid``). At TT and
FF the block's worst setup path starts at ``vtx_data[80]`` (+169.3 ps and
+235.5 ps).

8 Test
======

Every flip-flop is a scan flip-flop on one of 16 chains (*Attribute setup
block: specification*, section 11). The chains were stitched by location and
stitched again after the clock tree, so that the flip-flops of one leaf net
follow each other. ``test_mode`` opens every clock gate and the divider
gate, and ``scan_en`` selects shift. Both are 0 in functional use and 1 in
shift. The chains of signoff-record (``scan_chains.txt`` of its layout,
equal to that of route-slew) are given below, with the polarity that the
scan shift check (``make scan-shift``) found on its final netlist. The scan
flip-flops have an inverting output, so a chain's polarity follows the
parity of its links.

==================  ============  =========  ===========
Chains              Clock         Flops      Polarity
==================  ============  =========  ===========
0 to 6, 8 to 13     ``clk_core``  1,821      inverting
7, 14               ``clk_core``  1,822      in phase
15                  ``clk_axi``   58         in phase
==================  ============  =========  ===========

The chains hold 27,375 flip-flops. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and the pin positions are in section 3. Chain 15 holds the
``clk_axi`` registers of the AXI block in the northwest, and its pins sit
near the clock pin.

In the shift mode ``clk_core`` has a period of 10,000 ps, ``clk_axi`` follows
every ``clk_core`` edge, and every port has 4,000 ps (40%) of budget. The
shift mode met setup with +5,411 ps at SS and hold with +6.3 ps at FF
(signoff-record). The scan shift simulation (``make scan-shift``) passed on
the final netlist in signoff-record, with 16 chains, 3,329 bits compared and
no error.

The points below have not been covered:

- capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a mode of the
  constraints, so its timing has not been checked
- no test patterns have been generated and no fault coverage measured
- the sign-off equivalence proofs hold ``scan_en`` at 0 and do not compare
  ``scan_out``, which the scan shift check covers

9 Power and IR drop
===================

The power and drop figures of one instance are given below (signoff-record).
The power comes from the workload run of the bench in the functional mode at
TT, with activity from a simulation without cell delays, so glitch power is
left out. The drop was computed at 0.7 V with every M9 strap of each net as
an ideal source over its whole length. Section 4.1 gives the drop with the
feed points that the top must provide.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
total power                            91.3 mW
clock tree, sequential, combinational  14.4 mW, 10.7 mW, 11.9 mW
ten macros                             54.2 mW
static drop, VDD                       0.45% (3.2 mV)
static drop, VSS                       0.62% (4.3 mV)
specification's limit, each rail       3% (21 mV)
=====================================  ====================================

The macro powers used are 2 mW for each ``fakeram_256x64`` (nine) and 6 mW
for the ``fakeram7_256x256`` (one), as *Attribute setup block:
specification*, section 12.6, gives them, together with their typical
Liberty. Ten instances draw 913 mW, about 1.30 A at 0.7 V, by
multiplication of the figure above.

10 Estimates
============

The SRAM macros have a typical timing view only, which serves at SS and FF
as well. The figures below rest on it and are estimates:

- every path to or from a macro at every corner, and the minimum period at
  the macros' clock pins, for which the constraints derate the macros'
  delays by 10% in place of 5%
- the power of the macros, the total power and the static drop of sections
  4.1 and 9

Every ready and response valid is driven from a register (*Attribute setup
block: interface*, section 1), and requests pass request registers before
they reach a macro (*Attribute setup block: specification*, sections 7.3
and 8). The port budgets and the mean clock arrivals, which leave the macros
out, therefore do not rest on the macro views.

11 Views
========

The hand-off views are built by ``make views`` from the routed layout into
``build/views``. The LEF and the Liberty of both corners are also kept in
the repository (*Attribute setup block: hand-off views*), and the sign-off
command's rebuilt check holds the kept copies equal to the ones just built.
The views of signoff-record are given below with the first twelve digits of
their SHA-256 sums. Those of release-1.0 are the same, but for the GDS
(f5b10856d419), the copy of that run's final GDS. The views built from route-slew in the working build are
the same byte for byte, except the GDS, which is a copy of the final GDS of
each layout (section 1). The kept copies are those of commit 223b879, and
their sums equal the ones below.

================  ===============================  ================
View              File                             SHA-256
================  ===============================  ================
GDS               ``attribute_setup.gds``          8e16a2e11a82
LEF               ``attribute_setup.lef``          094e476e57d8
netlist           ``attribute_setup.v``            286aa04f6b5a
Liberty SS        ``attribute_setup_ss.lib``       8754536d50d5
Liberty FF        ``attribute_setup_ff.lib``       289f90fe0145
SPEF SS           ``attribute_setup_ss.spef``      e500bba8acf4
SPEF FF           ``attribute_setup_ff.spef``      c7ef22e76f0e
SDC func          ``attribute_setup_func.sdc``     e504cfb6fdb4
SDC shift         ``attribute_setup_shift.sdc``    31d4dc39cddd
================  ===============================  ================

The checks that each view has passed are given below. Those of the LEF
obstructions and the Liberty pin capacitances were made in run views-1, the
others in signoff-record. Run views-1 built the layout with ``make
layout-route`` from an empty build folder and then ran ``make
views-check-damage`` at commit bfd33a0, for which every step of the layout
and the views was kept by content. Its final DEF and netlist have the sums
of section 1, and its views but the GDS those of the table above. The
sign-off command made the checks on the layout and the rebuilt check, and
the project's views check (``make views-check-damage``) those of the LEF
and the timing models. The netlist view was compared with the final netlist
by ``cmp``, with its first line left out.

================  ==========================================  ========================================
View              Checked against                             Not checked
================  ==========================================  ========================================
GDS               a copy of the final GDS. On that GDS the    the view after the copy, which no check
                  sign-off command found every wire, via,     reads
                  pin and cell of the database and passed
                  LVS by tracing metal and vias to the
                  cells' pins. DRC with the kit's deck on
                  100 of the die's 496 windows found no
                  marker beyond the 12 rules that stock
                  blocks break
LEF               every one of the 1,105 pins of the final    the cells' own layouts in the GDS, which
                  DEF on the same layer and place (1,131      the obstruction check draws from the
                  shapes). The kept copy equal to the         cells' LEF
                  rebuilt one. Every one of the 7,292,288
                  shapes of the final DEF on M1 to M9
                  (wires, vias, supply grid and the metal
                  of the cells and macros) within the
                  obstructions and pins of its layer
                  (views-1)
netlist           the final netlist of the layout but for     the view itself, by the sign-off command
                  its first line. On the layout the sign-off
                  command proved its own netlist from the
                  DEF equal to the synthesized netlist and
                  to the RTL, where 704 of 83,830 compare
                  points rest on 20,000 random cycles only,
                  and the bench ran on the final netlist
Liberty SS, FF    every port's setup, hold and latest and     paths to the macros beyond the typical
                  earliest clock-to-output time within 2 ps   macro view (section 10)
                  of flat timing of the block. The kept
                  copies equal to the rebuilt ones. The
                  capacitances of each of the 324 inputs
                  within 0.001 fF of the cell pins on its
                  net and its SPEF total (views-1)
SPEF SS, FF       every loaded net annotated, read by the     against the sign-off extraction at its
                  flat timing of the views check              corner
SDC func          clocks, uncertainty, case analysis and      its port budgets against the constraints
                  loads, read by the flat timing and the      of the sign-off run
                  model in the views check
SDC shift         nothing                                     the whole file
================  ==========================================  ========================================

The largest difference of a model from flat timing in signoff-record was
0.65 ps (clock-to-output of ``pl_rsp_data[285]`` at SS), against the limit of
2 ps. The figures of each corner are given in *Attribute setup block:
hand-off views*, section 2.

In the same run ``make views-check-damage`` failed the check, as it must, on
a LEF with ``vtx_valid`` moved by 0.192 um and on an SS Liberty with the
setup arc of ``tri_valid`` raised by 30 ps (model 87.02 ps, flat 56.95 ps).
Run views-1 gave the same timing figures.

In views-1 the model's capacitance of an input was found to be the sum of
the cell pins on its net, each from its cell Liberty, and the net's total in
the SPEF, with ``capacitance`` the larger of rise and fall. The largest
difference was 0.00005 fF at SS (``scan_en``) and 0.00007 fF at FF
(``vtx_data[75]``), the rounding of the printed values. The 37 inputs that
drive no cell carry only the wire at their pin (0.0095 to 0.0121 fF). The
shapes that the obstruction check drew on each layer are given below. The
wires include the metal of their vias, and the supply the grid's vias. No
shape lay outside the obstructions and pins.

=====  =========  ========  =========  =========
Layer  Wires      Supply    Cells      Outside
=====  =========  ========  =========  =========
M1     336,407    5,846     3,331,493  0
M2     1,210,650  52,798    209,747    0
M3     1,005,175  140,856   10         0
M4     433,795    101,044   2,993      0
M5     232,768    60,076    0          0
M6     108,867    9,068     0          0
M7     42,659     4,816     0          0
M8     0          2,408     0          0
M9     0          812       0          0
=====  =========  ========  =========  =========

In views-1 ``make views-check-damage`` also failed the check on an SS
Liberty with every capacitance of ``tri_data[3]`` raised by half (9.2313 fF
in the view, 6.1542 fF in the block) and on a LEF with its M2 obstruction
shrunk by 5 um on every side (48,976 of 1,473,195 M2 shapes outside).

Both SDC views stand alone and read no other file. Each port budget is
written as a number against the clock pin of one register, the one nearest
the mean clock arrival at SS and at FF alike
(``u_position_table.g_entry[120].value[69]$_DFF_P_/CLK`` for ``clk_core``
and ``u_axi_regs.axi_rdata[2]$_DFFE_PP_/CLK`` for ``clk_axi``), so the SDC
views are read with the hand-off netlist. The SPEF of both corners comes
from the block's own extraction with one set of RC rules.

The kit has no layout of the SRAM macros, so the GDS holds their cells
empty, and DRC and LVS took them as black boxes by their LEF pins.
