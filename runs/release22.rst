==============================================
Release 2.2: a 1.12 GHz speed grade
==============================================

1 Cause
=======

Release 2.2 is a faster grade of release 2.1 for the same place at the GPU
top: ``clk_core`` at 893 ps (1.12 GHz) at SS, 0.63 V and 100 C, and
``clk_axi`` at its divide by two (1,786 ps, 560 MHz). Function, ports,
cycle behaviour, outline, pins and macro places stay those of release 2.1.

Release 2.1's routed block was built again from commit 4a4ad63 (its flow
is unchanged to b64eba6, and the rebuilt DEF, netlist and stage report are
byte for byte those of route-r21n) and timed at 893 ps with its extracted
wiring at SS, nothing else changed (run meas-r21-893: ``make
layout-classes`` of commit f582ed8 on that build, with the design file's
period at 0.893). The stage report and its parts are given below, in ps.
Launch and capture are the clock arrivals at the launching and capturing
clock pins (late and early), clock to output is the macro's read or the
register's, and setup includes the 28 ps of uncertainty.

======  ======  ======  ======  =======  =====  =====  =====  =========  =====
Stage   Slack   Share   Launch  Capture  Clock  Cells  Wires  Setup and  Cells
                                         to                   uncer-     (SLVT)
                                         output               tainty
======  ======  ======  ======  =======  =====  =====  =====  =========  =====
A+1     +7.1    97.3%   193.7   211.9    239.8  625.3  3.7    35.4       22 (20)
A+2     -0.9    98.5%   193.7   207.8    239.8  629.0  10.6   28.6       19 (13)
A+3     -7.6    93.8%   245.5   211.7    57.4   776.6  4.0    28.8       27 (17)
A+4     +15.5   91.9%   248.0   212.4    83.3   734.3  2.9    21.3       25 (14)
A+5     +13.5   90.9%   247.2   208.7    71.5   722.5  18.2   28.9       21 (19)
A+7     -12.7   95.0%   245.7   213.3    63.9   775.1  9.6    24.7       28 (28)
A+8     -3.3    92.5%   244.9   209.4    60.1   756.9  9.1    34.8       31 (31)
A+9     -8.3    95.5%   245.2   220.8    58.6   782.3  12.2   23.7       23 (18)
A+10    +13.7   90.1%   259.1   214.6    80.5   712.8  10.9   30.4       24 (23)
A+13    -12.4   93.9%   258.8   214.2    69.5   760.3  8.5    22.5       29 (29)
A+14    +33.0   90.1%   244.2   212.7    62.0   736.5  6.5    23.5       27 (24)
A+15    -14.7   84.8%   248.5   167.0    81.7   668.2  7.3    69.0       23 (23)
======  ======  ======  ======  =======  =====  =====  =====  =========  =====

Seven stages fail: A+15, A+7, A+13, A+9, A+3, A+8 (by 3.3 ps) and A+2. Every worst path is cells: the
wires take 3 to 18 ps, and 13 to 31 of each path's cells are SLVT already
(all of them in A+7, A+8, A+13 and A+15). The worst paths and the room
beside each stage in the same unit are:

- A+1 and A+2 read the position macros (240 ps from the macro's clock pin
  to its data) and convert differences to FP32. They launch 52 ps before
  the registers, and A+2 is the next cycle's read, so neither has a
  neighbour with room.
- A+3 (determinant products) starts at the difference registers. A+4 has
  +15.5 ps, so the pair sums to +7.9 ps. The front stages A+3 to A+5 have
  the free cycle A+6 (cull test) after them.
- A+7 starts at ``u_lane_scheduler.frame_at[0]``, the frame-cycle register
  that selects the determinant or a vertex's w as the reciprocal's operand,
  through the select, the seed table and the first product. Every path into
  A+7 that fails starts at a select register: the paths from the operand
  registers have more than 60 ps. A+8 (second product, rounding) has no
  room, and the pair sums to -16.0 ps.
- A+9 starts at ``u_lane_scheduler.at_cycle[9]``, the select of the lane
  operands, through the partial products. Its worst path from an operand
  register has +3.8 ps. A+10 has +13.7 ps, and the pair sums to +5.4 ps.
- A+13 adds the lane products (g1x + g2x, then g1y + g2y) into
  ``partial_sum``. A+14 (to ``gwx``) has +33.0 ps and A+15 (to the record
  macro's data) -14.7 ps, so the three sum to +5.9 ps. A+15 is captured by
  the 256x64 record macro, whose clock comes 81.5 ps before the launching
  register's, because each macro leads its launching registers for the
  50 ps of hold that its inputs need.

The other classes of paths are given below at SS (functional mode, setup,
``6_final_classes.rpt`` of meas-r21-893). Failing endpoints and TNS count
each endpoint once.

=======================================  ======  =======  ======
Class                                    Worst   Failing  TNS
=======================================  ======  =======  ======
west inputs (``vtx_valid`` first)        +16.7   0        0
west outputs                             +164.4  0        0
east inputs                              +48.2   0        0
east outputs                             +215.7  0        0
north (AXI) inputs                       +227.4  0        0
north (AXI) outputs                      +634.5  0        0
scan data                                +286.5  0        0
``clk_axi`` to ``clk_axi``               +227.4  0        0
``clk_core`` to ``clk_axi``              +127.2  0        0
``clk_axi`` to ``clk_core``              +119.6  0        0
quad fetch registers                     +85.2   0        0
parameter bank inputs                    +243.5  0        0
parameter write registers                +228.4  0        0
operand selects (``at_cycle``,           -12.7   15       -104.5
``frame_at``)
1/w and reciprocal results               +24.4   0        0
premultiply operands                     +7.6    0        0
clock gate enables                       +183.8  0        0
all of ``clk_core``                      -14.7   59       -338.0
=======================================  ======  =======  ======

The west inputs keep 425 ps of budget outside, so the block has 440 ps
from the registers' mean clock arrival less the uncertainty, and the
``vtx_valid`` path to the premultiply lane valid registers uses all but
16.7 ps of it. The port registers stand within 12.2 ps of the mean of all
7,076 ``clk_core`` registers at SS (231.5 ps) and 8.8 ps at FF (159.0 ps),
against a window of 5% of the period (44.7 ps)
(``6_final_port_arrivals_*.rpt``). Every class outside the stages passes
at 893 ps, and the quad fetch (arbiters, conflict stall and the crossbar
across the banks) keeps 85.2 ps.

Each lever was estimated as follows.

==============================  =====================================================
Lever                           Estimate
==============================  =====================================================
Sizing and threshold voltage    none on the routed block: the repair at 893 ps (with
on the routed block             the flow's settings, and again with more area allowed
                                for each picosecond) kept no move, WNS -14.70 to
                                -14.75 ps (meas-r21-893, scratch sessions)
Synthesis at 893 ps             the netlist of 893 ps has 40,484 cells (+2.5%), SLVT
                                23.2% (20.3% at 943 ps), and synthesis' estimate
                                meets 893 ps with 2 ps as it met 943 ps with 2 ps
                                (synth-893). Release 2.1's netlist then closed at
                                +35.3 ps after the repairs, so most of the 50 ps is
                                expected here
Clock, select registers         the 27 ``at_cycle`` and ``frame_at`` registers have
                                450 ps or more of setup at their inputs; clocking them
                                20 to 30 ps earlier gives A+7 that much (up to the
                                operand paths' 60 ps) and A+9 up to +3.8 ps, at some
                                hold on their loads
Floorplan and placement         small: wires are 3 to 18 ps of a stage, and the macro
                                places are fixed
Register boundary in a unit     lane: +5.4 ps for the pair; reciprocal: -16 ps, so the
                                select would move into A+6, which only the
                                determinant can use; adds: +5.9 ps, with A+15 bound by
                                the record macro's setup
Skew within its bar             the macros' leads at FF are bars, so the record
                                macro cannot come later for A+15
==============================  =====================================================

2 Decision
==========

The RTL stays frozen for the first layout. Synthesis and every repair run
at 893 ps from the design file, and the flow is otherwise that of release
2.1 with the macro taps and lags chosen by query (section 3). If A+7 or
A+9 stays short, the select registers are clocked earlier, within the
skew bar. A register boundary moves inside a unit only if both leave a
stage short, and then with the project's review before its RTL.

SLVT may be taken by synthesis, by the repairs and by the clock tree, as in
release 2.1. After the route repairs the scripted swap returns SLVT logic
cells with at least 11% of the period of setup slack at SS (100 ps at
893 ps) to LVT until the share is 30%, and puts a path's swapped cells back
where it falls under 6.7% of the period (60 ps). The expected share is
about 23% after synthesis, 35 to 38% after the repairs, and 30% after the
swap, under the bar of 32%.

Release 2.1 draws 74.99 mW (signoff-r21d): clock tree 5.38, sequential
9.66, combinational 11.06 and macros 48.89 mW. Of this, 28.0 mW of macro
power and about 2.3 mW of leakage do not scale with frequency. The rest
scales by 943 / 893, which gives about 77.5 mW at 1.12 GHz, and about 78
mW with the larger netlist, under the goal of 82.6 mW. The clock tree is
expected at about 5.7 mW, under its bar of 6.3 mW.

3 Design and flow
=================

The RTL is that of release 2.1 (commit 68d6f64 on the freeze of release
2.0). The period of ``clk_core`` is set once, in the design file, and the
functional SDC reads it from there (commit b64eba6), so that the clock,
``clk_axi`` (twice the period), the scan budget (40% of the period), the
testbench's clock and the sign-off configuration cannot disagree. At 943
ps the netlist and the routed DEF of that commit are byte for byte those
of route-r21n. Synthesis reads its constraints in a closed interpreter
that turns a failing line into a warning, so its script checks the clock
against the design file and stops on a mismatch (it stopped on a design
file without a period). Commit c24f491 sets the period to 893 ps and gives
the sign-off configuration a goal of ``period_ns`` at most 0.893.

The SLVT swap after the route repairs takes its slack bounds as shares of
the period (11.2% and 6.72%, 100 and 60 ps at 893 ps), and ``make
layout-slvt`` reports the share after synthesis and after each layout step
that resizes cells. ``make layout-classes`` writes the stage parts, the path
classes and the port registers' clock arrivals of section 1 for any routed
block.

4 Layouts
=========

Every layout below ran from a commit on main with ``make layout-route``
(four threads, about 5 minutes), and its figures come from its own reports:
the setup stages from ``6_final_stages.rpt``, the hold cells from
``6_final_hold_cells.rpt``, the leads from ``6_final_sram_clock_fast.rpt``
against release 2.0's lead of each macro, and the skew from ``make
layout-clock`` at SS.

- route-r22a (commit c24f491) is the first layout at 893 ps, with the
  netlist of synthesis at 893 ps (40,484 cells, SLVT 23.2%). Every stage
  closed after routing, the worst at +13.8 ps (A+15), with A+1 and A+2 at
  +45.5 and +44.7 ps (``make layout-classes``). The flow stopped at its
  scan check: the stitch had left chain ends up to 59.9 um from their pins
  (reach 51.4 um), because four strips of this placement have no register
  near the south edge.
- route-r22b (commit bb0b21a) trades an end beyond 46 um for the nearest
  register inside another chain (18 ends traded, ends at most 46.0 um). All
  12 stages close, the worst at +32.8 ps (A+15), A+1 and A+2 at +55.3 and
  +50.5 ps, hold at FF +7.1 ps in the flow, skew 70.2 ps over all sinks,
  SLVT 30.0% after the swap. The hand-set taps of release 2.1 left banks 3
  and 4 2.8 and 1.7 ps under their leads at FF (34.8 and 36.7 ps against
  37.6 and 38.4 ps). Hold cells were 738 (1.48%), of which 369 on data
  inputs, over that class's budget of 300.
- signoff-r22a (the sign-off command on a copy of route-r22b, configuration
  of commit 4409e17) passed every check but two: the rebuilt views, which
  were those of 943 ps, and the record, whose figures moved. It read setup
  +39.2 ps at SS, hold +6.6 ps at FF and 77.97 mW, of which the clock tree
  5.69 mW. ``make signoff-power-943`` on the same layout read 75.42 mW at
  943 ps (power-943-r22b).
- The macro taps and the bank registers' lags are then chosen by the flow
  (section 5). Its settings were found in trial layouts of the change
  (taps-a to taps-h), which ran from the work that became commits 810b79e
  and d93c482 of its branch, some with edits between them, so they are
  trials and not layouts of main. Their figures are in the comments of
  ``flow/config.mk`` (section "Clock tree").
- route-r22c (commit 9b955f3, the merge) stopped at the tree step: bank 6
  had no tap row within both windows. Its latest row that met its lead at
  FF came 1.5 ps earlier at SS than the skew window of 72 ps less 3 ps.
- route-r22d (commit 64a2268) widens the skew window to 75 ps, 5 ps under
  the bar of 80 ps. Every macro found a row, every stage closes (worst
  +22.9 ps at A+15), A+1 and A+2 keep +48.3 and +43.6 ps, every macro leads
  its launching registers at FF by at least release 2.0's lead (by 2.3 to
  8.4 ps), the skew over all sinks is 72.9 ps at SS, hold at FF reads +7.1
  ps in the flow and the hold cells are 674 (1.36%). It is the layout of
  release 2.2.

5 Macro clocks
==============

After the tree is built the flow times every candidate tap row for every
macro on the placement estimate, with the arrivals of each corner read in
its own scene, and gives each macro the row with the least lead at FF that
still meets its need plus 1.5 ps, within a skew window at SS of the latest
sink less 75 ps less 3 ps. The rows share the root and trunk nets, so the
choice is timed again with every row in place, for up to eight rounds.
The registers that launch only into the banks or the position macros take
a BUFx16f on their leaf net where it raises their mean arrival at FF and
keeps the leaf 1 ps under the latest other register at SS. The choice is
reported in ``4_cts_sram_taps.rpt``, and the step stops on a macro with no
row. The rows chosen for route-r22d, and the routed pins and leads (``6_final_sram_clock_*.rpt``), are
given below in ps, as the mean of early and late arrival.

================  ====================  =====  =====  =====  =====  =====
Macro             Tap row               SS     SS     FF     FF     Need
                                        pin    lead   pin    lead   (2.0)
================  ====================  =====  =====  =====  =====  =====
bank 0            trunk, BUFx4, BUFx5   179.1  48.0   120.0  37.4   33.5
bank 1            root, BUFx16f         169.4  55.7   116.2  38.9   32.9
bank 2            root, BUFx16f         169.3  54.6   116.3  38.3   33.1
bank 3            trunk, BUFx4, BUFx16f 175.5  51.6   119.0  39.9   37.6
bank 4            trunk, BUFx4, BUFx16f 168.3  62.0   115.1  44.7   38.4
bank 5            root, BUFx4           182.8  50.0   122.3  39.3   31.7
bank 6            root, BUFx6f          167.5  58.6   113.4  41.3   35.7
bank 7            root, BUFx8           185.2  47.1   126.8  35.9   31.8
position 0        root, BUFx12f         175.4  51.5   121.7  35.7   28.4
position 1        root, BUFx6f          172.1  54.6   116.4  40.7   35.9
record, 256x64    trunk, BUFx5, BUFx6f  182.8  42.6   123.3  35.0   29.2
record, 256x256   trunk, BUFx5, BUFx6f  180.6  44.6   122.4  35.6   27.2
================  ====================  =====  =====  =====  =====  =====

Every routed lead at FF is at least its need, by 2.3 ps (bank 3) to 8.4
ps. The macro pins span 167.5 to 185.2 ps at SS, and the skew over all
``clk_core`` sinks is 72.9 ps at SS and 54.4 ps at FF (``make
layout-clock``), under the bar of 80 ps and 3.0 ps over release 2.1's
69.9 ps. The worst enable path of the twelve gates keeps 188.3 ps of setup
at SS and 103.6 ps of hold at FF.

6 Before and after
==================

Release 2.2 (route-r22d, sign-off run signoff-r22b) is compared below with
release 2.1 (route-r21n, signoff-r21d). The stages at 893 ps of release
2.1 are those of meas-r21-893, and the stages at 943 ps of release 2.2
come from ``make layout-classes`` on route-r22d with the design file at
0.943. The power at 943 ps of release 2.2 is that of ``make
signoff-power-943`` on route-r22d (run power-943-r22d).

========================================  ==================  ==================
Figure                                    Release 2.1         Release 2.2
========================================  ==================  ==================
``clk_core`` period                       943 ps              893 ps
Worst stage at 943 ps (A+1, A+2)          +35.3 (+57.1,       +72.9 (+98.3,
                                          +49.1) ps           +93.6) ps
Worst stage at 893 ps (A+1, A+2)          -14.7 (+7.1, -0.9)  +22.9 (+48.3,
                                          ps, 7 of 12 fail    +43.6) ps
Share of the period, stages               80.3 to 93.3%       81.4 to 93.9%
Setup at SS, sign-off, and TNS            +45.5 ps, 0         +29.2 ps, 0
Hold at FF, sign-off                      +5.2 ps             +6.7 ps
Power at its own clock                    75.00 mW            77.98 mW
  clock tree                              5.38 mW             5.73 mW
  sequential                              9.66 mW             10.22 mW
  combinational                           11.06 mW            12.06 mW
  macros                                  48.89 mW            49.96 mW
Power at 943 ps                           75.00 mW            75.42 mW
  (clock, sequential, combinational,      (5.38, 9.66,        (5.43, 9.68,
  macros)                                 11.06, 48.89)       11.43, 48.88)
SLVT after synthesis, repairs, swap       20.3, 33.4, 30.0%   23.2, 33.7, 30.0%
Synthesized cells                         39,502              40,472
Routed standard cells                     47,928              49,619
Cell area                                 6,865.0 um2         7,030.4 um2
Hold cells (1 / 2 / other scan, data,     498 (1, 27, 62,     674 (1, 26, 73,
SRAM, untraced)                           190, 22, 196)       312, 19, 243)
Insertion at SS, clk_core / clk_axi       245.5 / 234.1 ps    240.5 / 228.7 ps
Skew at SS, all sinks / registers         69.9 / 28.5 ps      72.9 / 25.8 ps
Macro lead at FF over release 2.0's       +1.1 to +9.3 ps     +2.3 to +8.4 ps
Static IR drop, worst rail                0.92% (VSS)         0.61% (VSS)
DRC and router violations                 0, 0                0, 0
========================================  ==================  ==================

The block draws 77.98 mW at 1.12 GHz against the expected 78 mW and the
goal of 82.6 mW, and its clock tree 5.73 mW against 6.3 mW. At 943 ps the
same layout draws 75.42 mW, 0.42 mW over release 2.1, for its larger
netlist. The skew is 3.0 ps over release 2.1's and 7.1 ps inside its bar.

With ``LANES`` 5, synthesis at 893 ps (``make synth-lanes`` on commit
546865e) gives 42,222 cells with an SLVT share of 25.7%, and its estimate
meets 893 ps with 1 ps to spare. That configuration was not laid out, as
in the earlier releases.

7 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit 3c9f877
(run signoff-r22b) rebuilt nothing of the layout, built the views, ran the
sign-off command and the project's checks, and recorded the figures in
``runs/signoff.csv`` (commit 3b1f5af):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 120 s
   PASS  power        3 of 3 items passed, 355 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS attribute_setup: 29 passed; not applicable: frozen, antenna,
     levels, faults, record
   signoff-own: all 20 checks passed

Its figures: setup +29.2 ps at SS, hold +6.7 ps at FF, ``period_ns`` 0.893
(goal at most 0.893), 77.98 mW (goal 82.6 mW), static drop 0.61% (4.24
mV, VSS), 0 DRC and router violations. The project's checks include the
SLVT share (30.0%), the routed stage report (12 of 12), the clock report,
scan shift, the reset and gate checks with their fault cases, and the
views check.
