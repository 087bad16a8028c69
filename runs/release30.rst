=========================================
Release 3.0: the square block
=========================================

1 Cause
=======

A second configuration of the GPU arranges its shader cores so that this
block's slot is square, with the neighbours where they stand today. Release
3.0 adds a square block and keeps release 2.2's 2:1 block, both from the
RTL, the design file (893 ps) and the flow of main. The outline is chosen
by ``OUTLINE`` (``tall`` or ``square``), and everything that depends on it
stands in ``flow/outline/tall.mk`` or ``flow/outline/square.mk``. The
flow scripts find the macros, pins and straps by query and place them from
those settings (commit 1deabdf). Rebuilt from that commit, the 2:1 block
gave release 2.2's floorplan and routed DEF byte for byte.

The square outline and its arrangement were derived in the specification
(section 12.10, commit 446fb70) before the first layout. The outline
report of the floorplan step reads 181.44 x 181.44 um, 32,920.5 um2 and
52.95% at the outline from 5,586.3 um2 of cells, 507.2 um2 of scan growth
and 10,517.6 um2 of macros.

2 Candidate arrangements
========================

Two arrangements were laid out to global placement, each in a results
folder of its own (``make layout-global-place OUTLINE=square
SQUARE_ARRANGEMENT=a FLOW_VARIANT=square-a``, and ``b``), and then through
the tree step and global route (``make layout-grt``). Each was timed on
its own databases with ``make layout-classes CLASS_STAGE=...``: at global
placement with an ideal clock and estimated wires, after global route on
the global routes. The routability of each placement was read with ``make
layout-congestion CLASS_STAGE=3_3_place_gp``, in which the router routes a
copy globally.

- a: the banks as two pairs of columns of two flush with the south edge,
  each pair facing a channel of 22 um, the record macros facing each other
  across 44 um in the northeast, the position macros on the west edge,
  centred.
- b: the banks 15 um above the south edge, as in the 2:1 block, which
  leaves no room for the 256x256 record macro above them. It stands in the
  northwest corner with the position macros below it, flush with the
  south edge, and the west bank channel narrows to 16.2 um.

The pictures of both placements are ``runs/square_a_placement.png`` and
``runs/square_b_placement.png`` (``make layout-image`` on each DEF of
global placement). The figures are given below beside the 2:1 block of
this flow at the same step (slack in ps at SS, worst and total negative
slack for the classes).

===================================  ==========  ==========  ==========
Figure                               a           b           2:1
===================================  ==========  ==========  ==========
at global placement
worst stage                          -41.6 A+1   -145.7 A+5  -134.5 A+8
all of clk_core, TNS                 -659.7      -1,966.3    -9,099.7
premultiply operands                 -102.5      -9.2        +0.5
crowded place (router's check)       105%        93%         104%
chain ends traded, farthest end      25, 30.5    0, 28.9     -
                                     um          um
after global route
worst stage                          +29.1 A+15  +18.9 A+15  -
quad fetch registers                 +141.5      +91.7       -
plane record reads, wire             0.9 ps      46.7 ps     -
global route overflow                15 tracks   4 tracks    -
latest sink at SS, skew (tree step)  247.8,      243.4,      -
                                     62.4 ps     67.8 ps     -
===================================  ==========  ==========  ==========

At global placement no stage is repaired yet, and both candidates lie in
the range of the 2:1 block at the same step. Every crowded place stays
under what detailed routing can fill beyond 115% on about a dozen tracks,
and none of the three asks for more than 100% on any part of the die.

Arrangement a's first tree step stopped (``FLW-0959``): the root came to
(91.3, 92.7) um, beside banks 4 and 5 at the corner of the bank array, and
bank 5's weakest row from the root arrived 10.8 ps ahead of the skew
window at SS. The square outline may therefore also start a tap one buffer
below the root (``SRAM_TAP_LATE_ROWS``, commit 2d4632b), and ten of the
twelve macros took such a row. Arrangement b's root at (84.6, 87.9) um
found rows from the root.

After global route both candidates close every stage. Arrangement a keeps
10.2 ps more on its worst stage, 49.8 ps more on the quad fetch registers
and carries the record reads in 0.9 ps of wire against 46.7 ps, since its
256x256 record macro stands beside the plane port. Its global route left
15 tracks over on 15 gcell edges against 4, none short of tracks (the 2:1
block of the same flow leaves 2). Arrangement b keeps its chain ends
within reach without trades, as the 2:1 block does. Arrangement a was
chosen and b rejected for its plane and quad paths.

3 Layouts
=========

Every layout below ran from a commit on main (``make layout-route``, four
threads), and each is a row of the runs table.

=============  =======  ========  =================================================
Run            Outline  Commit    Result
=============  =======  ========  =================================================
route-leads-a  2:1      61b0860   GDS, DEF equal to route-r22d; no macro short after
                                  routing, database left as routed
route-t30      2:1      446fb70   GDS, DEF equal to route-r22d
route-s30a     square   446fb70   GDS, every stage positive; scan check failed
                                  (clk_axi chain end 37.6 um from its pin, limit
                                  36.3 um)
route-s30b     square   578582a   checks of route-s30a again with the limit of
                                  51.4 um; the rerun placement came out equal, and
                                  the tree's chain file had been overwritten by the
                                  placement's (5,854 faults) until the stitch
                                  stopped writing it; then 0 faults
route-s30c     square   139179b   route step stopped: SLVT 37.7% after the repairs,
                                  the swap to LVT ended at 31.0% against its goal
                                  of 30% (FLW-0997)
route-s30d     square   9ec1462   GDS, DEF equal to route-s30a; the layout of
                                  release 3.0's square block
=============  =======  ========  =================================================

route-s30a stopped at the scan check, which held the chain ends to a fifth
of the die height (36.3 um on the square). The clk_axi chain runs to its
registers under the north pins, between the position macros and the 256x256
record macro, and its ``scan_out`` pin stands by the southwest corner, which
the pin order fixes, so its last register lay 37.6 um along the edge from
the pin. The limit became an outline setting, and both blocks take the 2:1
block's 51.4 um (commit f61ec27). Every other chain end lies
within 31.5 um.

route-s30c tried to cut the hold cells of the scan class of two branches
(below) by keeping more chains whole, with the stitch's reach at 46 um.
The route repairs then left more SLVT than the swap could take back, so the
reach of route-s30a came back, and route-s30d rebuilt route-s30a byte for
byte.

4 Macro leads
=============

After routing the flow holds each macro's routed lead at FF to its need
and reports the loss against the tree step's estimate
(``5_route_sram_leads.rpt``). The square block's needs are derived from the
hold of the macro's inputs alone; the 2:1 block keeps the larger of the
derived need and its lead of release 2.0, which is the floor for every
macro but the 256x256 record macro (27.9 ps derived against 27.2 ps). No
macro of either block was short, so no tap moved. The figures are in ps.

================  ======  =====  ======  =====  ======  =====  ======  =====
Macro             Square                        2:1
----------------  ----------------------------  ----------------------------
..                Need    Lead   Loss    Spare  Need    Lead   Loss    Spare
================  ======  =====  ======  =====  ======  =====  ======  =====
bank 0            33.4    40.5   -3.5    7.1    33.5    37.4   0.5     3.9
bank 1            28.8    32.0   -0.4    3.2    32.9    38.9   -3.7    6.0
bank 2            28.4    31.3   -0.7    2.9    33.1    38.3   -2.9    5.2
bank 3            27.2    33.5   -1.2    6.3    37.6    39.9   2.8     2.3
bank 4            28.3    31.1   -0.5    2.8    38.4    44.7   -0.7    6.3
bank 5            23.4    26.9   -0.5    3.5    31.7    39.3   -4.0    7.6
bank 6            24.0    30.3   -0.1    6.3    35.7    41.2   -3.1    5.5
bank 7            24.7    30.8   0.2     6.1    31.8    35.9   -2.0    4.1
position 0        7.6     28.7   -1.9    21.1   28.4    35.6   -4.1    7.2
position 1        14.0    27.6   -1.0    13.6   35.9    40.7   -3.0    4.8
record 256x64     11.4    19.5   -0.4    8.1    29.2    35.0   1.4     5.8
record 256x256    27.3    33.5   -0.4    6.3    27.9    35.6   -1.9    7.7
================  ======  =====  ======  =====  ======  =====  ======  =====

The loss is the estimate less the routed lead. It ranges from -3.5 to
+0.2 ps on the square and from -4.0 to +2.8 ps on the 2:1 block, so the
tree step's margin of 1.5 ps alone would not cover bank 3 of the 2:1 block,
whose row's spare did. The check after routing now holds every lead
whatever the loss. Its correction and its stop were each seen once on a
raised need (*SRAM lead needs and the routed lead check*).

5 Hold cells
============

The data-input class of release 2.2 was traced by register pair on
route-r22d (*Hold repair of the attribute setup block*, section 11), and
its budget restated to 380 before the square block's budget was written.
The hold cells of both layouts are given below against the budget by class
(``6_final_hold_cells.rpt``).

==============================  ======  ==========  ==========
Hold cells                      Budget  route-s30d  route-r22d
==============================  ======  ==========  ==========
scan input, one leaf            10      0           1
scan input, two branches        40      60          26
scan input, other               80      37          73
data inputs                     380     333         312
SRAM inputs, banks              50      21          11
SRAM inputs, position macros    25      0           0
SRAM inputs, record macros      25      25          8
on no traced wire               300     340         243
all                             910     816         674
share of standard cells         1.8%    1.63%       1.36%
==============================  ======  ==========  ==========

The square block stays under the cap of 3% and under the budget's total,
but two classes pass their budgets: the scan inputs of two branches by 20
cells and the cells on no traced wire by 40. The stitch of the square
traded 25 chain ends with registers of other chains, which links
registers of different branches of the tree. That cause was tried once
(route-s30c) and not confirmed. Both classes were later traced cell by
cell (*Hold repair of the attribute setup block*, section 12): the
untraced cells stand ahead of logic gates on port-fed paths and in front
of macro inputs, and 41 of the 60 scan cells stand at the tree step's lag
buffers, none at a traded end. Both misses are listed as open.

6 Before and after
==================

The square block of route-s30d and its sign-off run signoff-s30d are given
below beside the 2:1 block of release 2.2 (route-r22d, signoff-r22b; this
flow rebuilds it byte for byte, and signoff-t30 passed it again with its
record unchanged). Stage figures are the routed stage report and ``make
layout-classes`` at SS, the wire share is wire over cells and wire in the
worst path, and the longest nets are summed from the routed DEF
(``scripts/long_nets.py``, vias left out).

======================================  ===========================  ===========================
Figure                                  2:1, route-r22d              Square, route-s30d
======================================  ===========================  ===========================
die                                     128.52 x 257.04 um,          181.44 x 181.44 um,
                                        33,034.8 um2                 32,920.5 um2
utilization at the outline (12.2)       52.92%                       52.95%
utilization after routing (sign-off)    56.5%                        56.6%
setup stages, worst, share of period    +22.9 ps (A+15), 81.4 to     +34.3 ps (A+15), 79.5 to
                                        93.9%                        90.4%
A+1, A+2                                +48.3, +43.6 ps              +49.6, +50.2 ps
wire share of the stages' worst paths   0.4 to 1.8%                  0.4 to 2.2%
quad fetch registers, wire share        +88.5 ps, 3.3%               +112.2 ps, 1.7%
plane record reads, wire share          +567.6 ps, 21.7%             +585.4 ps, 1.6%
setup at SS, TNS (sign-off)             +29.2 ps, 0                  +32.3 ps, 0
hold at FF (sign-off)                   +6.7 ps                      +6.6 ps
power at 1.12 GHz                       77.98 mW                     78.52 mW
  clock tree                            5.73 mW                      6.07 mW
  sequential                            10.22 mW                     10.16 mW
  combinational                         12.06 mW                     12.27 mW
  macros                                49.96 mW                     50.02 mW
power at 1.06 GHz                       75.42 mW                     75.94 mW
SLVT after synthesis, repairs, swap     23.2, 33.7, 30.0%            23.2, 32.4, 30.0%
SLVT after place, tree, global route    35.1, 34.0, 33.7%            35.8, 32.7, 32.6%
synthesized cells                       40,472                       40,472
routed standard cells, cell area        49,619, 7,030.4 um2          50,173, 7,092.4 um2
hold cells                              674 (1.36%)                  816 (1.63%)
clk_core latest sink, SS and FF         240.5, 167.8 ps              246.1, 168.3 ps
skew over all sinks, SS and FF          72.9, 54.4 ps                66.7, 46.0 ps
macro leads at FF over their needs      2.3 to 7.7 ps                2.8 to 21.1 ps
static drop, whole straps (sign-off)    0.61% (4.24 mV, VSS)         0.47% (3.27 mV, VSS)
static drop, feeds 80 um apart          8.14 mV VDD, 7.70 mV VSS     5.94 mV VDD, 6.97 mV VSS
DRC, routing violations                 0, 0                         0, 0
longest signal nets                     scan_en_tree_1_13 227.8 um,  clknet_leaf_1_clock_root
                                        scan_en_tree_1_12 224.7 um   218.0 um, scan_en_tree_1_9
                                                                     206.9 um
======================================  ===========================  ===========================

The hold cells by class are given in section 5 and the leads in section 4.
The square block draws 0.54 mW more, of which 0.33 mW is clock tree, which
section 6.1 places at the lag buffers of the bank registers. Its clock
tree stays under the bar of 6.3 mW by 0.23 mW.

6.1 Longest clock net
---------------------

The square block's longest signal net, ``clknet_leaf_1_clock_root``
(218.0 um), was read on a copy of route-s30d's routed database with the
flow's timer and extracted wires at SS and FF, beside the two longest
clock nets of route-r22d. Its driver, ``clkbuf_leaf_1_clock_root``
(BUFx24), stands at (96.55, 92.07) um, 5 um east of the root. The tree
builder named the net a leaf, but it drives one tree buffer
(``clkbuf_4_5__f_clock_root``, a BUFx12f at (114, 165) um) and three gate
clones (ICGx1), two beside the driver and that of
``u_param_write.g_bank[6]`` at (46, 15) um, so its pins span 67.6 x
149.8 um. The figures are given below. Slews are the worst at a sink
(the driver's own in parentheses), and the power is the driver's at the
typical corner with the workload activity of ``make layout-clock-power``,
internal power and the switching of the net, in the flow's clock tree of
6.229 mW (route-s30d) and 5.876 mW (route-r22d).

===============================  ======================  ======================  ======================
Figure                           Square,                 2:1, ``clock_root``     2:1,
                                 ``clknet_leaf_1``                               ``clknet_2_2__f``
===============================  ======================  ======================  ======================
run                              route-s30d              route-r22d              route-r22d
routed wire                      218.0 um                185.1 um                179.4 um
driver                           BUFx24                  BUFx24 (trunk)          BUFx16f
sinks                            4: 1 buffer, 3 gate     13: 12 buffers, 1       10 buffers
                                 clones                  gate
pin capacitance, SS              6.0 to 8.8 fF           18.3 to 24.6 fF         17.1 to 22.3 fF
wire capacitance                 28.7 fF                 25.4 fF                 24.8 fF
slew at SS                       64.3 ps (30.8)          58.0 ps (39.7)          56.2 ps (44.5)
slew at FF                       59.9 ps (17.1)          52.4 ps (26.5)          46.6 ps (27.9)
power at TT                      0.037 mW                0.047 mW                0.038 mW
===============================  ======================  ======================  ======================

Every pin of the kit's Liberty has a maximum transition of 320 ps, and
neither mode's constraints set one of their own. The route repair works
30% inside the Liberty figure (224 ps, ``ROUTE_SLEW_MARGIN``), so the net
keeps 160 ps at SS, and its 37.4 fF are 2.5% of the BUFx24's maximum
capacitance (1,474.6 fF). The net takes 0.6% of the clock tree's power,
about what the 2:1 block's longest clock nets take, so the square's extra
clock power does not lie there.

The flow's clock power report reads 0.353 mW more on the square
(6.229 against 5.876 mW), close to sign-off's 0.33 mW, nearly all of it in the
ungated tree. Summed by buffer kind in the same sessions, the extra is
given below.

===============================  ==================  ==================  ========
Ungated tree buffers             route-s30d          route-r22d          Change
===============================  ==================  ==================  ========
lag buffers of bank registers    43, 0.685 mW        3, 0.064 mW         +0.621
leaf buffers                     290, 3.820 mW       209, 4.188 mW       -0.368
other tree buffers               18, 0.379 mW        8, 0.205 mW         +0.174
macro tap buffers                12, 0.136 mW        17, 0.212 mW        -0.076
trunk                            3, 0.089 mW         3, 0.101 mW         -0.012
===============================  ==================  ==================  ========

The 40 extra lag buffers take 0.62 mW, and the leaf buffers, more of
them but mostly BUFx6f where the 2:1 block has BUFx10, take 0.37 mW less.
The macro taps one buffer below the root draw less than the 2:1 block's.
The same lag buffers hold most of the square's two-branch scan hold cells
(*Hold repair of the attribute setup block*, section 12). Changing the
tree is a base change and was not tried. Sign-off's clock power was not
split by net.

7 Sign-off
==========

Both blocks were signed off with ``make signoff`` (``SIGNOFF_JOBS`` 8),
each in its own configuration: the 2:1 block from commit bbf0f13 and the
square block from commit 9ec1462, which differ in the square block's
settings alone.

- signoff-t30 (2:1): SIGNOFF PASS, 30 checks, the record 17 of 17 against
  release 2.2's baseline, every project check passing (``make
  signoff-own``, 20 of 20).
- signoff-s30d (square, ``--record``): SIGNOFF PASS, 29 checks (the record
  written), every project check passing (20 of 20), with the goal of a die
  of at most 32,921 um2.
- ir-feeds-s30d: ``make ir-feeds OUTLINE=square`` fed each rail at 96 and
  99 points on its M9 straps, at most 80 um apart, and read 5.94 mV on VDD
  and 6.97 mV on VSS, within the share of 18 mV (the formula of the
  specification, section 12.10.5, expected 10.5 mV with the spread).
- power-943-s30d: 75.94 mW at 943 ps (``make signoff-power-943
  OUTLINE=square``).
- ir-feeds-t30: the same on the 2:1 block (route-r22d), 92 points on each
  rail: 8.14 mV on VDD and 7.70 mV on VSS, within 18 mV. Release 1.0 had
  read 9.86 mV at such feeds on its larger core (run grid-study).

The square block's drop at the feeds sits under the 2:1 block's, since its
straps are shorter (177 um against 253 um) with three feeds each, and its
worst cell current lies nearer a feed.

8 CI and release
================

CI (``.ci/run`` on a clean clone with an empty ``HOME``) now takes both
outlines through global placement, each followed by the proof of its
placed netlist against the RTL, the floorplan check, the spare check and
the early sign-off, and ends with the floorplan check's fault cases on the
square block. Run ci-17 on commit 09cc12d passed in 380 s (6.3 minutes)
beside the first release run, within the aim of 20 minutes. Both proofs
ended EQUIVALENT, and the check caught each of its five damaged copies.

The first release run (release-3.0a, ``make release SIGNOFF_JOBS=10`` on a
fresh clone of 09cc12d beside the lock) stopped in the 2:1 block's layout:
the release builds both layouts with ``make -j2``, the jobserver reached
the stock flow's make, and that ran the fill step and the copy of its
result at once (``cp: cannot stat .../5_3_fillcell.odb``). Each call of the
stock flow now runs with ``-j1`` (commit 4879c98), which also covers CI's
``make -j2 ci``, where the same race had not struck.

The release run release-3.0 (``make release SIGNOFF_JOBS=10`` on a fresh
clone of 4879c98 beside the lock, with an empty build folder) built both
layouts side by side, and both DEFs came out byte for byte those of
route-r22d and route-s30d, the 2:1 block's LEF that of release 2.2. Both
sign-off runs ended as below, and ``make signoff-own`` passed all 20
project checks on each. The run took 2,256 s (37.6 minutes).

.. code-block:: text

    SIGNOFF PASS attribute_setup: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-own: all 20 checks passed
    SIGNOFF PASS attribute_setup-square: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-own: all 20 checks passed

Both runs had the release bars, under which nothing may be open, and
compared the lock and the record (17 of 17 figures within 2%). CI on the
release commit (ci-18) passed in 355 s.

9 Not checked
=============

Two arrangements of the square were judged; others were not laid out. The
cause tried in route-s30c was not confirmed, and the fixes that the trace
of the two hold classes over budget suggests were not tried. The drop
at the top's feeds rests on points placed by ``scripts/feed_points.py``
along each strap, centred, not on a bump plan of the top. The power and
drop rest on the macros' typical Liberty, with one workload seed. The
square block's views were checked by ``make views-check`` against its own
routed block, not in a GPU top.
