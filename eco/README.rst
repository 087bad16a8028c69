=========================================================
ECO 2: culling of triangles that cover no sample point
=========================================================

1 Testbench and checks
======================

1.1 Patches and targets
-----------------------

ECO 2 adds CULL_SMALL (CONTROL bit 4) and IDENT revision 0x03. The RTL,
model, testbench and reset check of the repository are left as released,
and the change to each is kept as a patch for ``patch -p1`` from the top of
the repository. ``eco.mk`` applies ``rtl.patch``, ``model.patch`` and
``bench.patch`` to copies in ``build/eco/src``. The patches and targets of
the function checks are listed below.

=======================  ======================================================
File                     Content
=======================  ======================================================
``model.patch``          CULL_SMALL in the model, sampled at A + 6 with the
                         facing fields, the box test from the minimum and
                         maximum of x and y, and IDENT. The schedule constants
                         follow LANES (4, or 5 with ``BENCH_LANES`` defined).
``bench.patch``          the cases of section 1.2 in three tests, and the
                         LANES 5 parts of section 1.3
``reset.patch``          the reset check writes and reads CONTROL 0x1D
                         around each reset and reads IDENT 0x03
``no_box.patch``         fault case: the patched RTL without the box term in
                         the cull
``bench.mk``             the targets below
=======================  ======================================================

The targets below work on copies under ``build/eco``.

================================  =============================================
Target                            Result
================================  =============================================
``make eco-bench``                the sign-off command's testbench check on the
                                  patched copies, with each run's verdict, time
                                  and count of box culls
``make eco-bench-lanes5``         the same on a copy whose top defaults to LANES 5
``make eco-bench-faults``         the patched testbench on ``no_box.patch``
``make eco-reset-check``          the four-state reset check on the patched RTL
``make eco-reset-check-fault``    the same without the reset of ``cull_small``,
                                  which must fail
``make eco-position-check``       the position check on the patched RTL, LANES 4
                                  and 5
``make eco-mutants``              mutants drawn in the modules that the change
                                  touches, every other module kept
``make eco-function``             design, testbench, coverage and mutants over
                                  all modules
================================  =============================================

1.2 Cases
---------

The testbench keeps its twelve runs, and the workload run is unchanged, so
that its throughput and power stay comparable. In every run each record is
compared with the patched model through plane reads at A + SETUP_LATENCY - 2
and A + SETUP_LATENCY, each setup latency is checked, and every read of
CULLED is compared with the model's count. The new cases are placed as
follows.

=====================  ========================================================
Run                    Cases
=====================  ========================================================
registers (seed 7)     IDENT and CONTROL read back, CONTROL 0x1F (CLEAR with
                       the three fields, its data ahead of its address) read
                       as 0x1D. The eight settings of the three cull fields,
                       each over both facings and zero area with a box that
                       holds a sample and one that does not, and over the
                       corner and near-zero triangles of ECO 1. 36 box cases
                       in all six vertex orders with CULL_SMALL set, then once
                       with it clear: a box edge on a sample (kept) and one
                       LSB short of it (culled) on each of the four sides,
                       widths and heights of 0, 1, 255, 256 and 512 LSB, one
                       LSB both ways, x and y at both ends of the 16.8 range,
                       across the whole range, and the lowest and highest
                       corners. CULL_SMALL writes aimed at the edges that close
                       A + 5, A + 6 and A + 7 of small triangles, twice in each
                       direction. CULLED read after each group.
axi_reset (seed 9)     Sixteen AXI resets in mid-traffic. The last eight come
                       with CULL_SMALL set, alone or with one facing field,
                       and are aimed at triangles that the box test alone
                       culls, so that the first low cycle closes A + 4, A + 5,
                       A + 6 or A + 7, twice each. The open write would set
                       the three fields.
random (seeds 3, 11)   Four in ten vertices take x, and four in ten y, from
                       one span between samples, and CONTROL writes set the
                       three fields at random at any cycle. The run prints the
                       triangles culled by the box test and fails if none is
                       culled by it alone.
=====================  ========================================================

The model's box test is held to the expected result of each of the 36 cases
before any triangle is sent. A run fails when its case did not take place: a
setting of the fields that met no triangle of some facing and box
(registers), an aimed write that missed its edge or an offset not reached
(registers, axi_reset), or no triangle culled by its box alone (random,
axi_reset).

1.3 LANES 5
-----------

With LANES 5 the frame is 6 cycles, so every triangle of a run is accepted
at the parity of the frame start and reaches only the clk_axi edges of that
parity. Once the offsets of one parity are done, the registers and AXI reset
runs apply a core reset of two or three cycles whose release moves the frame
start to the other parity, and continue on a new strip. The setup latency
window, the interval limit (12 cycles for the in-order reader) and the
directed vertex case follow LANES. ``make eco-bench-lanes5`` builds the model
with ``BENCH_LANES`` 5 on a copy of the patched sources whose top defaults to
LANES 5, because the testbench does not override the parameter.

1.4 Results
-----------

The results below are from the targets of section 1.1, run on the patches
of commit 1a4d410. Times are the processor time of each run as the sign-off
command reports it.

The testbench runs of ``make eco-bench`` (LANES 4) and ``make
eco-bench-lanes5`` all pass. Box culls are the triangles culled with
CULL_SMALL set and no sample point in the box, and alone those that no other
term culls.

======================  =======  =======  ============  =======  =======  ============
Run                     LANES 4  Time     Box culls     LANES 5  Time     Box culls
                                 (s)      (alone)                (s)      (alone)
======================  =======  =======  ============  =======  =======  ============
workload, seed 1        pass     0.131    0             pass     0.132    0
inorder, seed 2         pass     0.109    0             pass     0.156    0
random, seed 3          pass     0.110    13 (8)        pass     0.093    13 (8)
special, seed 4         pass     0.446    0             pass     0.356    0
vertices, seed 5        pass     0.295    0             pass     0.186    0
collide, seed 6         pass     0.067    0             pass     0.078    0
registers, seed 7       pass     0.215    106 (102)     pass     0.232    106 (102)
core_reset, seed 8      pass     0.101    0             pass     0.117    0
axi_reset, seed 9       pass     0.181    15 (11)       pass     0.328    23 (15)
backpressure, seed 10   pass     0.104    0             pass     0.117    0
random, seed 11         pass     0.107    11 (3)        pass     0.120    18 (13)
backpressure, seed 12   pass     0.113    0             pass     0.084    0
======================  =======  =======  ============  =======  =======  ============

The twelve runs take 1.98 s together at LANES 4 and 2.00 s at LANES 5
(``rtl_simulation_s``), against the 40 s of the sign-off command. The
workload run gives the same log as with the released testbench, 2823 cycles
and 390 triangles. At LANES 5 the registers and AXI reset runs each took two
core resets to move the frame start, and every aimed offset was reached
twice in each run and at each LANES.

The other checks gave the results below.

==================================  ===========================================
Check                               Result
==================================  ===========================================
``make eco-bench-faults``           ``no_box.patch``: registers, axi_reset and
                                    both random runs fail (4 of 4), the other
                                    eight pass
``make eco-reset-check``            pass, 8038 checks
``make eco-reset-check-fault``      fails as it must: CONTROL reads X1 after
                                    power-up and 0x11 after the AXI reset
``make eco-position-check``         pass at LANES 4 (89 records) and LANES 5
                                    (78 records)
``make eco-mutants``                30 of 30 caught, 20 of 20 in control logic
                                    (bars 26 and 14), all drawn in
                                    ``setup_front``, ``axi_regs`` and the top
``make eco-function``               coverage 688 of 688 lines and 300 of 300
                                    branches; mutants 30 of 30 and 20 of 20
==================================  ===========================================

The first draw of ``make eco-mutants`` left one survivor, bit 1 of the held
write data register ``w_data_reg`` stuck at 0, because no CLEAR had been
written with its data ahead of its address. The registers run now writes
CONTROL 0x1F that way and reads TRIANGLES after it, and a copy of the
patched RTL with that bit stuck fails the run. Eight of the 30 mutants of
that draw lie in the box test or the cull term.

1.5 Not run
-----------

The testbench was not run on the synthesized or routed netlist (gatesim),
and the LANES 5 copy was not given to coverage or mutants. The frozen RTL
was run once by hand against the patched testbench: all twelve runs fail,
the registers run first at the IDENT read in cycle 12 (0x41530204 read,
0x41530304 expected). No target keeps that case.

2 Layout
========

2.1 Method
----------

ECO 2 is made on each block's routed base layout, which ``make
layout-route`` builds from the sources in ``rtl/`` and ``make layout-eco``
holds to its DEF by hash before the ECO begins (route-t32e and route-s32a). The steps are
layout stages of their own, redone only when their inputs change, and write
the variant ``base-eco2`` (2:1 block) or ``square-eco2`` (square block)
beside the start. Their settings stand in ``flow/eco.mk`` and hold no
coordinate of either outline.

==================  ============================  ===================================================
Step                Script                        Work
==================  ============================  ===================================================
netlist             ``patch_netlist.py``          the cones of the changed and new registers copied
                                                  from the patched synthesis (``synth.sdc``) into the
                                                  released netlist, the dead gates swept, and the
                                                  same patch as a list for the databases
``eco2_edit``       ``flow/eco_patch.tcl``        the cells, a tap buffer beside each start driver,
                                                  the port buffer of ``axi_wdata[4]``, the sweep of
                                                  the old cones, placement and legalization with
                                                  every start cell fixed, the spare reach, the leaf
                                                  net and chain place of each new flip-flop
``eco2_clock``      ``flow/eco_clock_route.tcl``  the branches to the new clock pins, every start
                                                  wire held, moved into their leaf nets
``eco2_route``      ``flow/eco_route.tcl``        every changed signal net and those over new cells,
                                                  the clock nets held
``eco2_repair``     ``flow/eco_repair.tcl``       slew and capacitance of the nets that the ECO's
                                                  cells drive, then setup and hold of the ECO's
                                                  cells, on extracted wires, every start cell held
``eco2_reroute``    ``flow/eco_route.tcl``        the nets of the repair
final steps         as ``make layout-route``      report, GDS, scan, hold cells, parts, timing at
                                                  SS and FF, the ECO's paths, SRAM clocks
==================  ============================  ===================================================

2.2 Targets
-----------

The layout targets take ``OUTLINE=square`` for the square block.

================================  =============================================
Target                            Result
================================  =============================================
``make eco-netlist``              the spliced netlist and the patch list
``make eco-equiv``                the spliced netlist proved equal to the patched
                                  RTL
``make layout-eco``               the ECO's layout variant of the block
``make layout-eco-image``         the placement picture with the ECO's cells
                                  marked (``runs/eco2_tall.png``,
                                  ``runs/eco2_square.png``)
``make layout-eco-clock``         insertion delay and skew of the ECO's layout
``make eco-hold-classes``         the hold cells class by class against the start
``make eco-sram-leads``           each macro's lead at FF against its need
``make clock-wires``              every clock net held to the start, the leaf nets
                                  that gained sinks by their list
                                  (``clock-wires-fault`` shows it failing)
``make views-eco``                the ECO's hand-off views, with the patched RTL
                                  and its file list
``make signoff``                  the ECO's layout, views, sign-off run and the
                                  project's checks (``signoff-base`` for release
                                  3.0's configuration)
================================  =============================================

The run record is *ECO 2 on both blocks* (``runs/eco2.rst``).
