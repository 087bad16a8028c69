=========================================
ECO 2 on both blocks
=========================================

1 Change
========

Release 3.1 adds CULL_SMALL (CONTROL bit 4): with it set, a triangle whose
bounding box holds no pixel centre is culled (*Attribute setup block:
specification*, sections 2.2, 3.6, 4.2 and 12.11). The change needs
comparators on the 24-bit positions, which the spare groups cannot build,
so it is made as an all-layer ECO on each block's routed database of
release 3.0, with every start cell in its place and the clock tree held.
``make layout-eco`` rebuilds the start database (route-r22d for the 2:1
block, route-s30d for the square block) with the frozen flow, holds its DEF
to release 3.0's by hash, and runs the ECO as a layout variant beside it
(``base-eco2``, ``square-eco2``). The RTL, model and testbench changes are
patches in ``eco/``, applied to copies (``eco/README.rst``).

The final layouts are eco2-t31c (2:1) and eco2-s31d (square), both from
commit cf928d4 (views and pictures in 87de68a), signed off as signoff-t31c
and signoff-s31d. Each layout is rebuilt byte for byte from a clean ECO
folder (the DEFs of a second build in a fresh variant folder were equal),
and the ECO's make call took 94.8 s (2:1) and 98.2 s (square) of wall time,
the check of the start database and the final reports included.

2 The patch in cells
====================

The cells expected from the logic (the patched synthesis, specification
12.11) and the cells placed are given below.

================================  ========  =========  ============
Cells                             Expected  2:1 block  Square block
================================  ========  =========  ============
cones of the patched synthesis    731       731        731
new registers (scan twins)        51        51         51
tap buffers at start drivers      185       185        185
port buffer of ``axi_wdata[4]``   1         1          1
old-cone gates removed            13        17         13
setup and hold repair buffers     -         24         3
================================  ========  =========  ============

The 2:1 block removes four more cells than the netlist's sweep: inverters
that its route repair had added to the old cones of ``axi_rdata[4]`` and
``[8]``. Every repair cell is a buffer (BUFx2 or BUFx4), on a path of the
ECO's cells or on a net that the ECO routed again. The pictures
``runs/eco2_tall.png`` and ``runs/eco2_square.png`` show each placement
with the patch's cells in red and its flip-flops in green (``make
layout-eco-image``): the box test beside the setup front, east of the
position macros, and the AXI cells by the register map in the north.

3 Placement, clock and routing
==============================

The new cells were legalized with every start cell fixed, by 6.9 um on
average (at most 27.1 um) on the 2:1 block and 5.6 um (20.9 um) on the
square block, clear of the clock wires on M1 and M2 and of the wires of the
A+1 and A+2 stages. ``cull_small`` was legalized 27.6 um from the nearest
spare group with a ``clk_axi`` flip-flop on the 2:1 block, over the spare
check's 20 um, and was placed again at the centre of that group.

The 51 flip-flops joined 14 leaf nets of their clocks on the 2:1 block and
18 on the square block (at most six on a leaf). The branches were routed
with every start wire held. A branch whose V1 cut stood nearer than 40 nm
to one of its leaf's cuts was routed again from the next joint: three on
the 2:1 block, ten on the square block. The clock wire check passes on both
(``make clock-wires``: 770 and 896 clock nets, 14 and 18 grown by new sinks
alone, every other shape equal), and fails on its two damaged copies
(``make clock-wires-fault``).

The signal route took every net that the patch made or changed, and every
held signal net with M1 or M2 wire over a new cell (1,676 nets on the 2:1
block, 479 of them over new cells; 1,956 and 749 on the square block), and
held the clock nets alone. The router took 3.8 s and 4.0 s, and the route
of the repair's nets 2.3 s and 2.2 s, with no design rule fault.

4 Timing
========

The setup stages of the routed blocks at SS (``6_final_stages.rpt``) and
the new paths (``6_final_eco_paths.rpt``) are given below beside release
3.0 (slack in ps).

==============================  ==========  ==========  ==========  ==========
Stage                           route-r22d  eco2-t31c   route-s30d  eco2-s31d
==============================  ==========  ==========  ==========  ==========
A+1 position reads, s0 and s1   48.3        43.3        49.6        43.8
A+2 position read, s2           43.6        38.2        50.2        46.8
A+3 determinant products        46.4        39.5        48.0        44.5
A+15 record write               22.9        22.0        34.3        34.5
all 12 stages positive          yes         yes         yes         yes
A+3 third vertex of the box     -           45.5        -           95.9
A+4 sample test of the box      -           50.3        -           21.3
A+6 cull with CULL_SMALL        -           454.2       -           547.9
==============================  ==========  ==========  ==========  ==========

A+1 and A+2 lost 3.4 to 5.8 ps. Their data paths are the same cells on the
same wires, since no new cell may sit under their wires, and come out 3 ps
slower through the load and coupling of the wires routed beside them; the
rest is in the clock, whose leaf nets took new sinks.

The first square layout's synthesis built the box test's adders as ripple
chains, and placed into free sites they missed by 238.7 ps at SS before
repair. The ECO's synthesis constrains the box registers to 520 ps
(``eco/synth.sdc``), which made them 102.5 ps positive on the same
placement.

5 Hold cells
============

The hold cells of both blocks are given below by class against release
3.0 (``make eco-hold-classes``, whose check fails on a class that grows by
more than the ECO's own repair cells).

============================  ==========  =========  ==========  =========  ======
Class                         route-r22d  eco2-t31c  route-s30d  eco2-s31d  Budget
============================  ==========  =========  ==========  =========  ======
data inputs                   312         331        333         333        380
scan input, one leaf          1           1          0           1          10
scan input, two branches      26          26         60          60         40
scan input, other             73          73         37          37         80
SRAM inputs, banks            11          11         21          21         50
SRAM inputs, records          8           8          25          25         25
on no traced wire             243         248        340         342        300
all                           674         698        816         819        910
share of routed cells         1.36%       1.38%      1.63%       1.60%      3%
============================  ==========  =========  ==========  =========  ======

The 2:1 block stays within every class budget. The square block's two
classes over budget in release 3.0 stay open and over budget. Every added
cell is a repair buffer of the ECO's (24 on the 2:1 block, 3 on the square
block), and each class's change was traced by cause with ``make
layout-hold-causes`` on both the start and the ECO layouts:

- Square block: one more cell each on ``axi_wdata`` and ``axi_wvalid`` into
  the new write data register (one in data inputs, two on no traced wire,
  one fewer on ``axi_aresetn``), and one more on a scan link within one
  leaf into a new flip-flop. The two-branch class keeps 60 (one link into
  a lag less, one between leaves more).
- 2:1 block: 19 more in data inputs and 5 more on no traced wire, all on
  input port paths (``vtx_data`` 12, ``q0_req_data`` 6, ``tri_data`` 3,
  ``axi_wdata`` 3, ``q1_req_data`` 1, ``axi_rready`` 1, two fewer on
  ``axi_aresetn`` and ``axi_wstrb``). The ECO routed those ports' nets
  again where they crossed its cells, and the port budgets count from the
  mean clock arrival of the port registers, which the new sinks of 14
  leaf nets moved. The repair's hold margin (6 ps) lies under the least
  hold slack of both start layouts (6.8 and 7.1 ps), so no endpoint that
  the ECO did not reach was repaired.

6 Sign-off
==========

Both ECO configurations (``signoff/attribute_setup_eco2.toml``,
``signoff/attribute_setup_square_eco2.toml``) include the locked limits and
hold each layout to its start with ``[frozen]`` (ports, pins, pin order,
outline, placement, clock tree; the new flip-flops and the removed gates
excepted). Both runs, on commit b64ec92's layouts, ended SIGNOFF PASS with
all 30 checks, and wrote the records. Their figures are given below beside
release 3.0's sign-off (signoff-t30, signoff-s30d).

==============================  ===========  ===========  ===========  ===========
Figure                          signoff-t30  signoff-t31c signoff-s30d signoff-s31d
==============================  ===========  ===========  ===========  ===========
setup at SS (ps)                +29.2        +28.9        +32.3        +21.1
hold at FF (ps)                 +6.7         +6.7         +6.6         +6.7
power (mW)                      77.98        78.17        78.52        78.72
clock tree (mW)                 5.73         5.77         6.07         6.11
sequential (mW)                 10.22        10.30        10.16        10.24
combinational (mW)              12.06        12.13        12.27        12.35
macros (mW)                     49.96        49.96        50.02        50.03
static drop (%, mV)             0.61, 4.24   0.61, 4.28   0.47, 3.27   0.47, 3.27
cell area (um2)                 7,030.4      7,127.4      7,092.4      7,188.1
cells_added                     -            992          -            971
cells_removed                   -            17           -            13
cells_resized                   -            0            -            0
cells_moved                     -            0            -            0
nets_rerouted                   -            1,718        -            1,864
==============================  ===========  ===========  ===========  ===========

At 943 ps the blocks draw 75.60 mW (power-943-t31c, 75.42 mW in release
3.0) and 76.12 mW (power-943-s31d, 75.94 mW). Fed at points 80 um apart
on M9, they drop 8.14 mV on VDD and 7.70 mV on VSS (ir-feeds-t31c) and
5.94 and 6.97 mV (ir-feeds-s31d), as in release 3.0, within the share of
18 mV.

The new sinks added 0.04 mW of clock tree power to each block (0.05 and
0.04 mW by the flow's own clock power report at TT, ``make
layout-clock-power``), which leaves the square block 0.19 mW under its bar
of 6.3 mW. The square block's worst setup path is now a released one, from the
port ``tri_data[21]`` to ``tri_ready`` (+21.1 ps). The ECO's cells stand
beside the triangle input there and the router moved signal nets to make
way for them; which of that path's nets were moved was not traced. The clock figures of the routed ECO layouts at SS
(``make layout-eco-clock``) are given below.

==============================  ==========  =========  ==========  =========
Clock at SS                     route-r22d  eco2-t31c  route-s30d  eco2-s31d
==============================  ==========  =========  ==========  =========
latest ``clk_core`` sink (ps)   240.5       240.7      246.1       250.9
skew over all sinks (ps)        72.9        73.2       66.7        70.6
``clk_axi`` insertion (ps)      228.7       229.7      234.3       236.9
==============================  ==========  =========  ==========  =========

7 What failed on the way
========================

- eco2-s31a, the first square layout from the synthesis at the period,
  made from the working copy before commit b24947a:
  the box paths missed by 238.7 ps before repair, the repair resized
  released registers, whose moved clock pins left the leaf nets open, and
  the route's wiring check stopped. The repair holds every start cell now,
  and the ECO's synthesis constrains the box test.
- A branch route for signal nets that only gain loads, with an old load as
  the joint, found no access to 31 joint pins beside the held wires
  (DRT-0073); every changed signal net is routed in full.
- With the new loads on the start nets themselves, A+3 fell from +48.0 to
  -5.1 ps (square); each start net now takes a tap buffer beside its
  driver.
- signoff-s31a (square, commit 2e84a4f, on a layout without the port
  buffer), run before the patched testbench was merged: the bench, power, IR,
  coverage and gate simulation items failed on the released bench's IDENT
  read, ``equiv`` failed because the splice script had removed the drivers
  of ``axi_rdata[4]`` and ``[8]``, and ``electrical`` failed on
  ``axi_wdata[4]`` without a port buffer. All three were fixed; the
  splice fault was also caught by ``make eco-equiv``.
- signoff-t31a (2:1): every item passed but DRC, with one V1 corner
  spacing (V1.S.3) at a clock joint. signoff-s31b (square) passed, but its
  layout had three such joints in windows that the deck did not draw; the
  branch step now keeps branch cuts clear of the leaf's.
- signoff-t31b and signoff-s31c were stopped when the own checks found
  ``cull_small`` 69.3 um from its spare group and the legalization's row
  fault behind it.
- A repair margin of 7 ps at FF repaired 72 hold endpoints on the 2:1
  block, some that the ECO had not reached; 6 ps leaves those alone.

8 CI and release
================

CI (``.ci/run`` on a clean clone of bbdfd62 with a bare environment, run
ci-19) passed in 18.4 minutes, beside the release run's sign-off on the
same machine: both outlines to global placement as before, and ECO 2's
function checks on the patched copies (design, testbench, coverage and
mutants, the fault case, the mutants drawn in the changed modules, the
reset and position checks) and the spliced netlist's proof (``make
ci-eco``). ci-18 of release 3.0 took 5.9 minutes alone.

The first release run (release-3.1a) stopped in the 2:1 layout: both
outlines' makes checked the ECO's source stamp at once, and one removed
the other's scratch file. Each stamp now writes a scratch file of its own
(commit d0f5f77). It ran on commit 66a1d6b.

The release run (release-3.1) ran ``make release SIGNOFF_JOBS=8`` on a
fresh clone of commit d0f5f77 beside the specification's lock, with an
empty build folder. It rebuilt route-r22d and route-s30d and both ECO
layouts, each DEF equal byte for byte to the one signed off above, and
ended SIGNOFF PASS with the release bars on both ECO configurations (31
checks each, lock 2 of 2 and record 17 of 17 among them), with all 19
project checks passing on each (``make signoff-own-eco``), in 52.4
minutes.

9 Not checked
==============

- The DRC deck runs on a draw of windows (68 and 73 of the die's windows
  in the runs above); the joints of the clock branches are held clear by
  the branch step's own cut check, not by a full deck run.
- A+1 and A+2 lost up to 5.8 ps, which is reported, not held to a bar.
- The square block's two hold classes over budget were not cut, as the
  held placement cannot cut them.
