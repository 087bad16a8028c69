==================================================
ECO 1: culling by facing on the metal layers
==================================================

1 Run
=====

ECO 1 adds culling by facing (specification, section 2.2; interface, section
4) to the routed block of release 1.2 on the metal and via layers alone. The
RTL, model, testbench and reset check changes are patches in ``eco/`` that
make applies to copies; the base design and its flow are those of release
1.2. ``make layout-eco`` runs the change on release 1.2's routed database in
two steps:

- ``eco/eco1_spares.tcl`` finds the signals of the base design by structure
  from named registers and ports, stopping on any cell or polarity it does
  not expect, and wires the nearest free spare cells of each function into
  the change. It writes the edited database and the list of the nets whose
  pins changed.
- ``flow/eco_route.tcl`` removes those nets' wires, makes every other signal
  net special for the route, so that the router routes and moves nothing
  else, routes the change, makes the nets regular again and checks the
  wiring and the design rules. The stock final report and GDS steps then run
  on the result as the layout variant ``eco1``.

The runs on the layout of release 1.2 (route-r12k, commit 523156d) are named
eco1-r12k (the layout step, 58 s in all, of which the route took 7.7 s),
signoff-eco2 (the sign-off command on the ECO's configuration,
``signoff/attribute_setup_eco.toml``) and signoff-equiv (its equivalence
check alone, after the fix of section 4). The release run release-1.3
repeats them from a fresh clone (``signoff.rst``, section 13).

2 The change in cells
=====================

The change takes 38 spare cells, given below by function. Every one lies in
a group within 10 um of the pins it joins, except one inverter (the read-back
of bit 9, 50.5 um from ``axi_rdata[9]``) and the two gates at the cull
register, which stand in the cull-test group beside it.

=======================================  ======================  =====
Function                                 Spare cells             Count
=======================================  ======================  =====
``w_data_reg[3:2]``, CULL_CW, CULL_CCW   SDFHx1 (``clk_axi``)    4
port buffers of ``axi_wdata[3:2]``       BUFx2                   2
hold delay at the port and at            XOR2 on its tie cell    4
``w_data_reg``
write data muxes                         OAI22, AOI22, INVx2     8
field hold and reset                     AO22, NOR2              4
read back of bits 2 and 3                NOR2, AOI21, INVx2      7
IDENT revision, bits 8 and 9             NAND2, OAI21, INVx2     5
fields towards the setup front           BUFx4f                  2
facing term at the cull register         AO22, NAND2             2
all                                                              38
=======================================  ======================  =====

Two inverters, one NOR2 and one exclusive OR came from groups beside the
AXI unit's three (spare_g073, spare_g078), since the change takes more of
those functions there than three groups hold.

The change routes 66 nets: its 34 new nets, the QN nets of the four spare
flip-flops, the tie nets of the six groups it drew from, the two port nets,
and 20 nets of the base design that gained or lost a pin (``w_fire``,
``w_held``, the control write enable, the AXI reset, the read enable, the
register decode, the sign and zero of the determinant, and the D nets of
``axi_rdata[2]``, ``[3]``, ``[8]``, ``[9]`` and of the cull register's mux).
No other net is routed again.

3 Timing of the new paths
=========================

The slack of the worst path into each end that the change drives is given
below, from the flow's own timing of the ECO's routed block, one corner a
session (``flow/route_timing.tcl``'s loading, with a query of those ends).
The write data and field registers are spare flip-flops on ``clk_axi``.

==========================================  ============  ============  ============  ============
End                                         Setup SS      Hold SS       Setup FF      Hold FF
==========================================  ============  ============  ============  ============
``w_data_reg[2]`` (spare_g006_flop0)        +660.7 ps     +52.5 ps      +777.5 ps     +16.1 ps
``w_data_reg[3]`` (spare_g005_flop0)        +638.3 ps     +70.3 ps      +767.7 ps     +24.2 ps
CULL_CW (spare_g006_flop1)                  +521.4 ps     +36.5 ps      +700.3 ps     +9.6 ps
CULL_CCW (spare_g005_flop1)                 +516.0 ps     +40.8 ps      +697.2 ps     +12.2 ps
``axi_rdata[2]``                            +386.1 ps     +95.5 ps      +630.6 ps     +40.6 ps
``axi_rdata[3]``                            +311.2 ps     +93.0 ps      +590.4 ps     +39.4 ps
``axi_rdata[8]``                            +391.2 ps     +78.5 ps      +634.0 ps     +27.8 ps
``axi_rdata[9]``                            +257.1 ps     +58.4 ps      +555.8 ps     +19.0 ps
cull register of the setup front            +517.1 ps     +59.5 ps      +698.6 ps     +28.1 ps
==========================================  ============  ============  ============  ============

The worst path into the cull register starts at ``stage_valid_q[6]``, as
before the change, so the fields' path from ``clk_axi`` has more slack than
the table shows. The sign-off command read the ECO's configuration at
+31.1 ps of setup at SS and +4.9 ps of hold at FF in both modes, as for
release 1.2, with 82.6 mW under the workload (signoff-eco2). The project's
clock report of the ECO's block reads the ``clk_core`` sinks from 245.3 to
318.9 ps at SS (73.5 ps over all sinks, 41.0 ps over the registers), as in
release 1.2, and the ``clk_axi`` sinks from 284.0 to 289.6 ps (283.6 to
289.4 ps in release 1.2), since the clock wires are release 1.2's.

4 Sign-off of the change
========================

Signoff-eco2 passed 29 checks and failed one. Its frozen and goal items
read:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 329 s
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=66
   PASS  goals        9 of 9 items passed, 0 s
   ERROR equiv        5 of 6 items passed, 1296 s
     error registers: 151 of 27450 registers' next states are undecided:
     g_lane[0].u_lane.stage1_upper[10], ... and 146 more

The frozen check compares the ECO's DEF with release 1.2's and found no
change of ports, pins, pin order, outline, base layers (cells and places,
fill included), clock tree cells and sinks, or of the supply layers M8 and
M9 and their vias. The RTL check, which proves the layout against the
patched RTL, passed, and so did the testbench on the layout's netlist
(gatesim), the slack, clock, electrical, routing, DRC, LVS, power and drop
checks. The project's checks of the change passed as well: every one of
the 9,738 clock nets' routed shapes equal to release 1.2's (``make
clock-wires``, which fails on a copy with one leaf segment moved), the pin
map, the views check, the SLVT share (26.3%), 13 of 13 setup stages, the
scan shift on the ECO's netlist (16 chains, 3,333 bits, 0 errors, the four
spare flip-flops that the change uses still on their chains), the
four-state reset on the patched RTL (CONTROL bits 3:2 read 0 after each
reset, 4,414 checks) with its fault case, and the group gate check, which
runs as it is since the change does not touch the position table.

The undecided registers are lane product registers that the change does not
touch. The equivalence check compares the layout's netlist with the netlist
that ``files.synth`` names, which was a fresh synthesis of the patched RTL,
and that synthesis builds the lanes' products another way. The netlist is
now release 1.2's synthesized netlist with the cones of the nine registers
that the change gives (``w_data_reg[3:2]``, CULL_CW, CULL_CCW,
``axi_rdata[2]``, ``[3]``, ``[8]``, ``[9]`` and the cull register) copied in
from the patched synthesis (``eco/patch_netlist.py``, 110 cells and 4
registers). Against it the check passed in 70 s (signoff-equiv). Should a
register be missing from that list, the netlist would differ from the
patched RTL, and with it the layout, which the RTL check proves equal to the
patched RTL.

5 What failed on the way
========================

- The first form of the change met the hold time of the two write data
  registers by -14.0 and -8.4 ps at FF (flow, on route-r12c): the port's
  minimum delay of 0 at the clock's mean arrival leaves a port path to a
  ``clk_axi`` register without delay, and release 1.1's own port path to
  ``w_data_reg[0]`` carries two hold cells. Each bit now passes an
  exclusive OR on its tie cell behind the port buffer and another ahead of
  the register, and the worst of the new ends meets hold by more than the
  base's own ``clk_axi`` ends.
- A route of a test change on a copy of route-r12a without the held nets
  moved two neighbouring nets. With every other net special it moved none,
  by a comparison of every net of the two DEFs.
- The router's check mode returns no count, so the route step counts the
  markers of a design rule check and the faults of a wiring check instead.
- The first configuration named the signal layers M1 to M7 as frozen, and
  the frozen check failed on the change's own wires; it now holds M8, M9 and
  their vias, and its reason names the layers that may change.
- The first release run of release 1.2, started beside the first sign-off
  run of the ECO, was stopped by the machine's memory limit (its sign-off
  process held 9.7 GB, the ECO's 11.8 GB, of 47 GB), and it was started
  again alone.

6 Not checked
=============

The change does not touch the position table or its clock gates, so the
group gate check runs as it is on the ECO (``make gating-check``). The
equivalence of the ECO's netlist with the patched RTL's synthesis pairs the
spare flip-flops with the RTL's new registers by function, since their names
differ (``spare_g006_flop1`` holds CULL_CW); the sign-off command's
equivalence and RTL checks are the only proof of the change, as no check of
the project's own compares the two netlists. The wrong designs that the
function review built (``doc/design_review.rst``, section 7) were run once
by hand and are not targets of make. The fields' path from ``clk_axi`` to
the cull register was not reported on its own; its slack exceeds that of
the cull register's worst path. The spare groups that the change left
unused were not checked again for reach after it, since the next change may
take others.
