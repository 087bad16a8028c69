==========================
ECO 1: culling by facing
==========================

1 Change
========

ECO 1 (release 1.3) lets the attribute setup block cull triangles by facing.
Two new fields of CONTROL, CULL_CW (bit 2) and CULL_CCW (bit 3), cull a
triangle whose determinant is negative (clockwise) or positive
(counter-clockwise). A triangle culled by facing is written exactly as a
zero-area one and counted in CULLED. IDENT reads revision 0x02. With both
fields clear, their reset value, the block behaves as release 1.2. The
function is given in *Attribute setup block: specification*, section 2.2,
and the sampling cycle in *Attribute setup block: interface*, section 4.

The change is made on the metal and via layers of release 1.2's routed block,
with its spare cells (``eco1_spares.tcl``, record *ECO 1: culling by facing
on the metal layers*), so it adds no ``clk_core`` register. Its four flip-flops are all on
``clk_axi`` in ``axi_regs``: the two fields and bits 3:2 of the write data
register ``w_data_reg``. The cull register of ``setup_front`` reads the fields
directly at the ``clk_core`` edge that closes A + 6. ``clk_axi`` is
``clk_core`` through the divider gate, so that path is timed like any other
between the two clocks.

The RTL, model, testbench and vectors of the repository stay as in release
1.2, and the ECO is kept as the patches below, each for ``patch -p1`` from the
top of the repository.

=======================  ======================================================
File                     Content
=======================  ======================================================
``rtl.patch``            the fields, the write data register, the read-back and
                         the revision in ``axi_regs``, their wiring in
                         ``attribute_setup``, the cull register in
                         ``setup_front``
``model.patch``          the fields in the model, sampled at A + 6, and IDENT
``bench.patch``          the new cases, in four of the twelve runs (three
                         tests)
``reset.patch``          CONTROL read after each reset in the reset check
``late_sampling.patch``  fault case with the fields sampled at A + 7
``eco1_spares.tcl``      the change on the routed block: the spare cells that
                         it takes and the nets that it wires
``design.py``            design description naming the patched copies
``eco.mk``               the make targets below
=======================  ======================================================

2 Building
==========

The targets are given below. The first five work on copies under
``build/eco``, and the layout targets on the layout variant beside release
1.2's routed block. All but the fault cases are redone only when the content
of their inputs changes.

==============================  ===============================================
Target                          Result
==============================  ===============================================
``make eco-source``             ``rtl/``, ``model/`` and ``tb/`` copied to
                                ``build/eco/src`` and patched, and
                                ``build/eco/design.json`` naming the copies
``make eco-synth``              the project's synthesis of the patched RTL, in
                                ``build/eco/synth/lanes4``
``make eco-reset-check``        the four-state reset check on the patched RTL,
                                with a patched copy of the reset testbench
``make eco-reset-check-fault``  the same check on a copy without the reset of
                                CULL_CW, which must fail
``make eco-bench-faults``       the patched testbench on two wrong designs
``make layout-eco``             the change on the spare cells of the routed
                                block, routed with every other net held, as
                                the layout variant ``eco1``
``make views-eco``              the ECO's hand-off views, with the patched RTL
                                and its file list, in ``build/views-eco1``
``make clock-wires``            every clock net's routed shapes of the ECO
                                held to release 1.2's (``clock-wires-fault``
                                shows it failing)
``make signoff-eco``            the sign-off command on the ECO's
                                configuration and the project's checks of the
                                change; ``make signoff`` ends with it
==============================  ===============================================

The sign-off configuration ``signoff/attribute_setup_eco.toml`` reads
``build/eco/design.json``, so its design and function checks run after
``make eco-source``, for example::

    signoff run signoff/attribute_setup_eco.toml --only design,bench -j 4 --out build/eco/signoff-bench

The configuration holds the design and function part only. The files of a
layout, the frozen start and the goals are left to the integration.

3 Testbench cases
=================

The testbench keeps its twelve runs. The new cases are folded into the runs
below. In every run each triangle's record is compared with the patched
model through a plane read in A + SETUP_LATENCY, its latency is checked, and
every read of CULLED is compared with the model's count.

=====================  ========================================================
Run                    Cases
=====================  ========================================================
registers (seed 7)     IDENT and CONTROL read back. Each field setting 00, 01,
                       10 and 11 over eight triangles: both facings small, at
                       the corners of the position range and at det = +2^-16
                       and -2^-16, and zero area from a point on an edge and
                       from a repeated slot, with CULLED read after each
                       setting. CONTROL written 0x1, then 0xF (CLEAR with both
                       fields), and read back as 0xD. Then CONTROL writes
                       aimed at the edges that close A + 5, A + 6 and A + 7 of
                       triangles in a strip, twice for each edge in each
                       direction. Random writes of the fields beside the
                       first strip.
axi_reset (seed 9)     Eight AXI resets in mid-traffic, of three clk_axi
                       cycles and one in turn, each after culls with the
                       fields set (CULL_CW, both, CULL_CCW, both), with a
                       write of both fields left open, and CONTROL read after
                       each. The first low cycle N of each is aimed at a
                       triangle that the fields cull, so that N closes at
                       A + 4, A + 5, A + 6 or A + 7, twice for each. The strip
                       is clockwise, counter-clockwise and zero area in turn.
random (seeds 3, 11)   Writes of random fields at any cycle of a mesh of both
                       facings with many zero-area triangles.
=====================  ========================================================

The workload run is left as in release 1.2, with both fields clear, so that
its throughput and the power figures that its activity gives stay
comparable between the releases.

A run fails when its case did not take place: a field setting that met no
triangle of some facing (registers, axi_reset and random), an aimed write
that missed its edge or an edge not reached (registers), no triangle culled
by facing (random), or an AXI reset without culls before it or an offset of
N met fewer than twice (axi_reset).

4 Fault cases
=============

``make eco-bench-faults`` runs the sign-off command's testbench check with the
patched model and testbench on the designs below, and passes only when every
run named for a design fails.

=======================================  =====================================
Design                                   Runs that must fail
=======================================  =====================================
RTL of release 1.2                       registers, axi_reset, random (both
                                         seeds)
fields sampled at the edge that closes   registers
A + 7 (``late_sampling.patch``)
=======================================  =====================================
