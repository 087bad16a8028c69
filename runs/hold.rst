==========================================
Hold repair of the attribute setup block
==========================================

1 Run
=====

The routed block of commit 0a3d8c9 carried 20,769 hold cells among its
105,944 standard cells. The runs below traced them to the clock tree of the
position table, tried candidates at the clock tree, and took the chosen one
through routing (flow of commit b1a66b4, RTL of commit 6ee2236). Every
layout step ran with four threads. The tree step reports hold misses by link
class before its hold repair (``4_cts_hold_links.rpt``), and the routed
block its hold cells by class (``6_final_hold_cells.rpt``). The link classes
are given below.

==============  =============================================================
Class           Clock paths of the two registers
==============  =============================================================
same leaf       one net of the tree drives both clock pins
same gate       one clock gate, different nets below it
one leaf        they part at one leaf net of the ungated tree, which drives
                both clock gates (or both registers)
two branches    they part higher in the tree
other           a port, a macro, or the ``clk_axi`` domain
==============  =============================================================

2 Cause
=======

Each entry of the position table has one clock gate for its 80 flip-flops,
and the placer spreads those flip-flops over the whole table, grouped by bit
for the read multiplexer. In the tree of commit 0a3d8c9 the flip-flops of one
entry spanned 51 x 169 um on average, and every gate drove a subtree of 7 to
15 buffers in three levels across that area. A scan link stitched by
location joins neighbours of different entries, whose clock paths then part
above the gates. At FF such a link has about 15 ps between the flip-flop's
clock-to-output time and its hold time with the 8 ps hold uncertainty, and
the skew and the 5% derates of two separate branches took more than that.
The first path below is one such link after the gates were cloned (section
3), before the chains were reordered.

.. code-block:: text

     12   17.97   13.98   18.26  135.52 ^ clkbuf_5_12__f_clock_root/Y (BUFx12f_ASAP7_75t_SL)
      6   12.18   20.54   21.95  157.47 ^ clkbuf_leaf_194_clock_root/Y (BUFx4_ASAP7_75t_SL)
      1    0.90    7.45   10.58  168.06 ^ u_position_table.g_entry[127].u_gate.u_cell_split8/GCLK
                                 184.93 ^ u_position_table.g_entry[127].value[8]$_DFF_P_/CLK
     ...
     12   26.30   18.48   23.28  156.66 ^ clkbuf_leaf_3_clock_root/Y (BUFx12f_ASAP7_75t_SL)
     12   32.15   32.71   25.26  181.93 ^ clkbuf_leaf_170_clock_root/Y (BUFx6f_ASAP7_75t_SL)
      1    0.70    6.64   14.33  196.25 ^ u_position_table.g_entry[111].u_gate.u_cell_split9/GCLK
                                 217.51 ^ u_position_table.g_entry[111].value[8]$_DFF_P_/CLK

3 Fix
=====

Two changes were made, both in the layout flow. After global placement each
clock gate with more than eight flip-flops is cloned once for every cluster
of them, found by halving the set at the median of its longer side, and each
clone is placed at the centre of its cluster (``flow/gate_split.tcl``). The
position table's gates become 4,096 gates of five flip-flops each, and the
other wide gates are split alike, 4,072 clones in all. The clones keep the
RTL, and the equivalence proof of the placed netlist covers them. Once the
tree is built, each chain is stitched again so that the flip-flops clocked
from one ungated leaf net follow each other, the leaves in the order in
which the chain first met them (``flow/scan_order.tcl``). Links between
leaves fell from 14,258 to 2,127, and the chain wire grew from 43,345 um to
157,755 um.

The candidates were judged at the clock tree. The misses before hold repair
at FF (the same in both modes, since the scan input is timed in both) and the
hold cells that the tree step's repair added are given below.

=====================================  ======  =====  =====  ========  =====  ======  =========
Attempt                                SI      SI     SI     SI        Other  Total   Hold
                                       same    same   one    two                      cells
                                       leaf    gate   leaf   branches
=====================================  ======  =====  =====  ========  =====  ======  =========
gates as synthesized (0a3d8c9)         0       0      186    6,745     1,004  7,935   16,185
clones of at most 8, chains by place   0       0      0      1,918     971    2,889   8,111
clones of at most 4, chains by place   --      --     --     --        --     2,800   8,242
clones of at most 8, tree skew 15 ps   --      --     --     --        --     2,812   7,794
clones of at most 8, tree without      --      --     --     --        --     3,543   8,241
timing
gates cloned by the tree builder       0       0      186    6,745     1,004  7,935   16,185
clones of at most 8, chains by leaf    0       0      0      83        928    1,011   1,614
=====================================  ======  =====  =====  ========  =====  ======  =========

A dash marks a run whose report had the earlier classes, without the one
leaf class. The tree builder's own gate cloning left the tree as it was, a
skew limit of 15 ps raised the latency to 333 ps for 3% fewer misses, and
a tree built without timing missed more. Clones of at most four flip-flops
gave the same misses as eight for twice the clones.

4 Result
========

The chosen flow was taken to GDS. Its hold cells by class, against the
routed block of commit 0a3d8c9, are given below. Hold cells on a scan input
are those on the wire between the launching flip-flop and that input.

==============================  ================  ================
Hold cells                      0a3d8c9           b1a66b4
==============================  ================  ================
scan input, one leaf            1,641             546
scan input, two branches        17,816            704
scan input, other               46                49
data inputs                     137               280
SRAM inputs                     989               898
on no traced wire               140               293
all                             20,769            2,770
share of standard cells         19.6%             2.9%
==============================  ================  ================

The SRAM inputs need about 50 ps of hold at every corner, so their cells are
kept. Every other figure of the routed block is given below, from the flow's
own extraction.

=================================  ================  ================
Figure                             0a3d8c9           b1a66b4
=================================  ================  ================
standard cells                     105,944           96,084
tree buffers and gate clones       3,269             9,213
global route wire                  999,150 um        1,147,332 um
global route overflow              8                 1
setup, SS (func)                   +14.2 ps          +14.5 ps
hold, FF (func and shift)          +3.7 ps           +5.9 ps
clk_core insertion, SS / FF        346.3 / 233.7 ps  316.5 / 220.2 ps
clk_core skew, SS / FF             49.0 / 32.2 ps    33.8 / 31.4 ps
clk_axi insertion, SS / FF         312.0 / 210.6 ps  294.6 / 196.4 ps
=================================  ================  ================

The clones cost clock power. Sign-off's power analysis of the workload
(signoff-full4 on the old layout, signoff-clean on the new one) read 5.0 mW
in the clock tree before and 14.4 mW after, of 81.5 and 91.3 mW in all,
because each clone and the ungated tree that reaches it toggle in every
cycle, where an idle entry's gate used to stop three levels of buffers.
Merging the clones of idle neighbours was not tried.

The latest ``clk_core`` sink at SS is now 33.5 ps inside the 350 ps limit,
because the three buffer levels below each gate became one. The scan shift
simulation passed on the routed netlist (16 chains, 3,329 bits compared, 0
errors), and the flow's chain check found all 16 chains intact.

5 Not checked
=============

The classes of the misses were not recorded for the three attempts marked
with dashes. The hold cells after routing were counted for the chosen flow
and for clones without the reorder (12,666 of 104,316 cells), and not for
the other attempts.

6 Release 1.1
=============

Release 1.1 put a group gate above every sixteen entry gates of the position
table (``clock_power.rst``), and the attempts of that job were judged with
the same classes. The group gates took the position table's clones off the
ungated tree, and the first placements of them moved the clones 30 to 40 ps
later than the other flip-flops, so more links came to part at the group
gates and their branch. The figures below are the misses before the tree
step's hold repair at FF, and the hold cells that the repair added. The
attempts are described in ``clock_power.rst``, section 3.

=====================================  ======  =====  =====  ========  =====  ======  =========
Attempt                                SI      SI     SI     SI        Other  Total   Hold
                                       same    same   one    two                      cells
                                       leaf    gate   leaf   branches
=====================================  ======  =====  =====  ========  =====  ======  =========
release 1.0 flow (r10)                 0       0      0      83        928    1,011   1,614
B1, 16 groups, chains by place         0       0      0      40        1,102  1,142   2,033
B2, 64 groups, chains by group         0       0      3      26        924    953     1,834
X3, B2 without balancing               0       0      3      26        924    953     1,834
B3, B2 with a buffer beside the root   0       0      5      32        907    944     2,211
X1, B2 with a skew limit of 30 ps      0       0      0      21        899    920     1,752
X4, B2 with clones of at most 4        0       0      263    32        950    1,245   2,893
X5, 128 groups                         0       0      4      17        921    942     1,516
X7, 128 groups, trunk buffer 1         0       0      4      42        1,283  1,329   2,503
X6, 64 in a block, trunk buffer 1      0       0      4      20        899    923     1,657
X8, 64 in a block, trunk buffer 0      0       0      2      15        918    935     1,562
X9, 64 at their clones                 0       0      1      12        929    942     2,049
X10, X8 with scan enable by place      0       0      1      10        947    958     1,911
X11, 64 on a grid                      0       0      3      11        911    925     1,891
X12, 16 on a grid (chosen)             0       0      4      8         1,170  1,182   1,704
X13, X12 with a buffer at the tap      0       0      1      18        978    997     1,777
X14, X12 with chains depth first       0       0      2      7         1,184  1,193   1,604
final (route-final)                    0       0      3      11        1,345  1,359   1,866
=====================================  ======  =====  =====  ========  =====  ======  =========

The scan links now miss hold only where they cross from one group's tree to
another's, and the chains dealt by group keep those crossings to a few
dozen. Most of the misses are on other pins: the data inputs of the response
registers, whose output budgets count from the mean clock arrival, which
the group gates moved, and the SRAM inputs, which need about 50 ps at every
corner.

The hold cells of the routed block are given below by the repair that added
them, from the step logs, for X12, for X17b (route-missed) and for the final
layout (route-final). A dash marks a repair that the flow of that run did not
have.

==============================  ================  ================  ================
Repair                          X12               route-missed      route-final
==============================  ================  ================  ================
placement (setup repair)        40                40                64
clock tree                      1,704             1,704             1,866
global routes                   2,219             158               399
extracted wires                 163               111               13
ECO at FF alone                 --                --                42
routed block (report)           4,126             2,013             2,383
share of standard cells         4.2% of 97,793    2.1% of 95,678    2.5% of 94,899
==============================  ================  ================  ================

On the global routes the router's repair found 50 ends that missed hold in
X12, but it also padded every end that met hold narrowly, as a guard against
crosstalk that no limit of the block asks for. Its log in a run that
repaired setup and hold in separate calls (X16) reads:

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 2365 endpoints meet hold too narrowly for coupling and
   variation. They are padded for up to 0.6 % of the area ...
   [INFO RSZ-0032] Inserted 2507 hold buffers.

Both repairs on routes now mend only the ends that miss a hold slack of
2 ps (``flow/hold_repair.tcl``; the tool's option is named in ``tools/``).
The final layout's hold cells by class are given below, beside those of
release 1.0 (section 4).

==============================  ================  ================
Hold cells                      b1a66b4           route-final
==============================  ================  ================
scan input, one leaf            546               25
scan input, two branches        704               151
scan input, other               49                49
data inputs                     280               339
SRAM inputs                     898               1,465
on no traced wire               293               354
all                             2,770             2,383
share of standard cells         2.9%              2.5%
==============================  ================  ================

The SRAM inputs took 567 more hold cells than in release 1.0. Why was not
studied. The hold cells of the last layouts varied from 1,941 to 2,383 with
small changes of the flow (route-ports and route-final differ only in which
port nets the repairs may touch), most of it in the repair on the global
routes (39 and 399).

The flow's own timing of the final layout, one corner a session, reads hold
at FF of +2.2 ps in both modes, and the sign-off run's worst hold is given in
``clock_power.rst``, section 4.

7 Release 1.2
=============

7.1 Cause
---------

Every input of both SRAM macros has a hold time of 50 ps in its view at FF,
flat over the slew range, and a launching register gives about 32 ps from
clock to output, so almost every macro input needs added delay. The tree
step hung each macro's clock pin on the ungated leaf whose driver lay
nearest, whatever that leaf's arrival. In route-final the macros were
clocked 10.1 ps after the registers that launch into them on average,
against 4.1 ps in X17b, a layout of the same clock structure, and the mean
miss per input deepened from -22.3 to -31.5 ps. That took 429 more SRAM hold
cells at the tree step and 74 more on the global routes. The 567 extra SRAM
cells of release 1.1 therefore came from the leaf that each macro happened
to meet, not from the group gates. These figures were read on the release
1.1 databases (route-final and X17b) by the tree step's timing and repair
on scratch copies. The release 1.0 database was not on hand, so its part
rests on the records of section 4.

The spread between layouts of one structure lies mostly in the repair on
the global routes (39 cells in route-ports, 399 in route-final). In
route-final 232 ends fell under the repair's 2 ps on the global routes, 192
of them fed from input ports, whose paths lost 11.4 ps on average between
the tree step's estimate and the global routes, against 4.0 ps in X17b.

7.2 Fix
-------

Each parameter bank's clock pin now gets a buffer of its own
(``SRAM_LEAF_CELL``) beside the pin, fed from the net three buffers below
``clock_root`` on the way to its nearest leaf (``flow/cts_repair.tcl``,
``SRAM_TAP_DEPTH``). The banks are then clocked at one depth of the tree,
ahead of the registers that launch into them. The two record macros stay
on their leaf, since their inputs have only 8 to 38 ps of setup at SS. A
first form took the net two levels above each leaf (route-r12c). One bank's
leaf hung a level higher than the others, so its tap came 24 ps ahead of
them and the skew over all sinks reached 83.5 ps at SS. The fixed depth of
route-r12d, route-r12e and route-r12k keeps it at 63.8, 69.4 and 73.5 ps.

The repairs on routes now aim at 5 ps rather than 2 ps
(``ROUTE_HOLD_MARGIN``). On route-r12a, the first layout with spare cells
and the 2 ps aim, sign-off read one scan link (position table to a bank
write data register) at -1.6 ps at FF where the flow read +2.1 ps.

The port-fed part of the spread was not changed. A tree-step estimate
closer to the routed wires would be the first thing to try, and it was not
measured.

7.3 Results
-----------

The hold cells of the routed block by class are given below for the layouts
of this job, all with the spare cells of ``spares.rst``. Route-r12a has the
leaf of release 1.1, route-r12b and route-r12c the tap two levels above the
leaf, and route-r12d, route-r12e and route-r12k the tap at depth 3.
Route-r12b differs from route-r12c only in that a remap of the repairs took
the inverter off port ``tri_data[5]``, which the flow now keeps. Route-r12e
and route-r12k differ in the placement of the spare groups and the chains
(``spares.rst``). Route-r12k is the layout of release 1.2.

==============================  ======  ======  ======  ======  ======  ======
Hold cells                      r12a    r12b    r12c    r12d    r12e    r12k
==============================  ======  ======  ======  ======  ======  ======
scan input, one leaf            54      105     93      86      87      121
scan input, two branches        159     175     131     127     118     124
scan input, other               39      46      35      51      41      53
data inputs                     222     342     154     330     253     299
SRAM inputs                     1,488   1,008   823     904     1,019   732
on no traced wire               247     356     271     327     219     380
all                             2,209   2,032   1,507   1,825   1,737   1,709
share of standard cells         2.3%    2.1%    1.6%    1.9%    1.8%    1.8%
==============================  ======  ======  ======  ======  ======  ======

The same hold cells by the repair that added them, from the step logs, are
given below. Route-r12b and route-r12d started at the tree step and keep the
61 cells of route-r12a's placement.

==============================  ======  ======  ======  ======  ======  ======
Repair                          r12a    r12b    r12c    r12d    r12e    r12k
==============================  ======  ======  ======  ======  ======  ======
placement (setup repair)        61      61      61      61      61      61
clock tree, setup repair        71      107     60      69      92      101
clock tree, hold repair         1,941   1,457   1,253   1,352   1,407   1,169
global routes                   72      218     98      86      138     151
extracted wires                 7       52      35      60      39      31
ECO at FF alone                 57      138     0       197     0       196
routed block (report)           2,209   2,032   1,507   1,825   1,737   1,709
==============================  ======  ======  ======  ======  ======  ======

The SRAM inputs took 340 to 756 fewer cells than in route-r12a, in which the
macros hang on their nearest leaf. The cells still vary by several hundred
between layouts of one structure (1,507 to 2,107 over the layouts with the
tap, route-r12h among them with 2,107 and 1,148 on the SRAM inputs), now in
the data inputs, the SRAM inputs, the repair on the global routes and the
ECO at FF, which follow the port budgets and the repairs' 5 ps aim. A tap
chosen by arrival, the net nearest 40 ps ahead of the leaf (route-r12i, not
taken), chose the same taps as route-r12h on that tree and gave 1,993 cells.
The worst FF hold at sign-off and the other figures of route-r12k are in
``signoff.rst``, section 12.

8 Release 2.0 budget
====================

8.1 Cap
-------

Release 2.0 keeps the position table in two 256x64 macros, clocked like the
parameter banks, and its 20,480 flip-flops, 256 gates and read multiplexer
leave the netlist. No layout of it exists yet, so the hold cells are
budgeted by class from the layouts of release 1.2 before the first one is
made. The routed block of route-r12k holds 1.34 standard cells for each
cell of its synthesized netlist (95,243 for 70,890). Without the table's
34,990 cells the netlist comes to about 35,900 cells and the routed block to
about 48,200, so the cap of 3% is about 1,450 hold cells. The cap moves with
the first synthesis as 3% of 1.34 times its cell count. The table's clones
and their leaf buffers made its part of the block costlier than the rest,
so the routed count, and the cap with it, may come out lower.

8.2 Budget by class
-------------------

The expected hold cells of release 2.0 and the budget of each class are
given below, beside route-r12k and the range over the release 1.2 layouts
of section 7.3 (route-r12a to route-r12k).

==============================  ======  ============  ========  ======  ==========================
Hold cells                      r12k    r12a to r12k  Expected  Budget  Estimate from
==============================  ======  ============  ========  ======  ==========================
scan input, one leaf            121     54 to 121     31        35      r12k times 0.26
scan input, two branches        124     118 to 175    32        45      r12k times 0.26, budget
                                                                        from the largest
scan input, other               53      35 to 53      53        55      r12k, unchanged
data inputs                     299     154 to 342    299       340     r12k, budget from the
                                                                        largest
SRAM inputs                     732     732 to 1,488  848       595     r12k per input, times
                                                                        1,080 inputs
on no traced wire               380     219 to 380    380       380     r12k, unchanged
all                             1,709   1,507 to      1,643     1,450
                                        2,209
share of standard cells         1.8%    1.6% to 2.3%  3.4%      3.0%    of about 48,200
==============================  ======  ============  ========  ======  ==========================

The scan classes follow the links between flip-flops. About 7,200 scan
flip-flops remain of route-r12k's 27,563 (the registers outside the table,
the position table's write register and the spares), 0.26 of them, and the
crossings between group trees that made most of the two-branch links leave
with the table. The scan links at ports and into the ``clk_axi`` chain stay.
The data-input cells were mostly on the response registers, whose port
budgets count from the mean clock arrival (section 6), and the untraced
cells stand on wires that reach their pin through a logic gate. Neither class can be split by unit from the reports of release 1.2,
so both keep route-r12k's count as the expectation. Cells ahead of the
multiplexers that choose the position macros' address and write data count
as untraced.

The macros of release 2.0 have 1,080 inputs against 932, since each 256x64
macro has 8 address, 64 data, ``ce`` and ``we`` inputs (74) and the 256x256
macro 266. The two position macros add 148 pins on about 100 nets, because x,
y, ``ce`` and ``we`` reach both of them. At route-r12k's 0.79 cells for each
input, with the position macros on taps of their own like the banks, the
class comes to 848. On the nearest leaf, as every macro of route-r12a (1.60
for each input), the two position macros alone would take about 240. The
expected total of 1,643 passes the cap by about 190, and the other classes
leave 595 cells to the SRAM inputs, 0.55 for each input. The SRAM inputs
are therefore budgeted below their count of route-r12k, and the clock
arrivals of section 8.3, not delay cells, must take the difference.

8.3 SRAM inputs
---------------

Every macro input needs 50 ps of hold at FF, and a launching register gives
about 32 ps from clock to output (section 7.1), so with the 8 ps of hold
uncertainty an input on a short wire misses by about 20 to 26 ps when the
macro and its launching register are clocked together. Route-final read a
mean miss of -31.5 ps with the macros 10.1 ps behind their launching
registers, and X17b -22.3 ps at 4.1 ps behind. Each picosecond by which the
macro's clock leads that of its launching registers takes a picosecond off
the miss, at the price of a picosecond of setup at the macro's inputs. The
fix is therefore made on the two clock arrivals, as follows.

- Each position macro is clocked from a buffer of its own, fed from the
  tree at the depth of the banks' taps (section 7.2). The macros that take
  a tap (``SRAM_TAP_MACROS``) are the banks and the position macros, 10 of
  the 12.
- The lead of each tapped macro is measured at FF at the tree step, as the
  mean clock arrival of the registers that launch into it less the
  macro's own, and must be at least 25 ps. A fixed depth gave the banks
  their lead in release 1.2 without a figure for it. The lead costs about
  1.5 times as much setup at SS (about 37 ps) at the macro's inputs, and it
  counts in the skew over all sinks. That skew was 73.5 ps in route-r12k
  against the limit of 80 ps, with 41.0 ps over the registers alone.
- The record macros stay on their leaf, since their inputs have only 8 to
  38 ps of setup at SS. The registers that launch only into their address,
  ``ce`` and ``we`` inputs, on short paths with setup to spare, are
  clocked from a buffer of their own below that leaf, so that they launch
  at least 25 ps at FF after the macro's clock. The same lag takes hold
  from the paths into those registers, which count as data inputs.

Delay cells then remain on the record macros' data inputs and on inputs
whose launching registers also drive paths without setup to spare. The
split of route-r12k's 732 SRAM cells by macro was not recorded. If the
record macros, which stayed on their leaf, kept route-r12a's 1.60 cells for
each of their 340 inputs, they held about 540 of them, and the banks about
190 (0.32 for each input). The record macros would then hold most of the
class, and the lag of their launching registers is the larger part of the
fix.

The first layout is judged by the class report of the routed block
(``6_final_hold_cells.rpt``) against the budget above. That report counts
the SRAM inputs as one class, and for this budget it must give them by
macro group (banks, position macros, record macros), beside the lead or
lag of each macro at FF from the tree step.

8.4 Not checked before the first layout
---------------------------------------

The budget above was made before any layout of release 2.0. The routed count
and the cap rest on the ratio of routed to synthesized cells of route-r12k.
The scan classes are scaled by the number of flip-flops, and the
data-input and untraced classes are taken unchanged, although some of their
cells may have served the table. The split of the SRAM class by macro is
inferred from route-r12a and route-r12k, which also differ in the hold aim
of the repairs on routes (2 and 5 ps).

8.5 Result of the first release 2.0 layout
------------------------------------------

Every macro of release 2.0 takes its clock from a tap of two inverters fed
one buffer below the root (*Attribute setup block: specification*, section
12.5), so that the macros are clocked 17 to 48 ps ahead of the registers
that launch into them at FF. The record macros therefore lead their
launching registers as the banks do, in place of the later clock for their
launching registers that section 8.3 had planned. The tree has three levels below the root, so the
depth of three that release 1.2 used reached the leaves. The attempts before
it, in the flow's working copy, are given below with what the flow read.

======================================  ==========================================
Tap                                     Result
======================================  ==========================================
depth 3, one buffer (release 1.2's)     the taps came as late as the leaves; 0 to
                                        300 failing macro input pins a macro
                                        before repair, the 256x256 macro 300 at
                                        -11 ps
earlier tap, one buffer at the pin      skew over all sinks 81 to 89 ps
two buffers, the first beside the tree  the 256x256 macro clocked too late
one below the root, two inverters       kept (route-r20a)
======================================  ==========================================

The hold cells of route-r20a by class are given below against the budget
(``6_final_hold_cells.rpt``). The report still gives the SRAM inputs as one
class, and with 30 cells on it the split by macro group that section 8.3
asked for was not needed.

==============================  ======  ======  ==========
Hold cells                      Budget  r20a    r12k (1.2)
==============================  ======  ======  ==========
scan input, one leaf            35      1       121
scan input, two branches        45      48      124
scan input, other               55      56      53
data inputs                     340     348     299
SRAM inputs                     595     30      732
on no traced wire               380     183     380
all                             1,450   666     1,709
share of standard cells         3.0%    1.36%   1.8%
==============================  ======  ======  ==========

The SRAM class fell from 732 to 30 at its cause, the clock arrival, and the
block holds 666 hold cells, 1.36% of its 49,016 routed cells. The data
inputs kept release 1.2's count and passed their budget by 8 cells, and the
two-branch scan links by 3, inside the total. The hold slack at FF is
+5.1 ps in the flow's own timing, the aim of the repairs on routes.

9 Release 2.1 budget
====================

Release 2.1 puts a clock gate in each macro's tap and changes nothing else
that hold repair sees, so the budget is written from route-r20a before the
first layout of release 2.1. The cap stays at 3% of the routed cells, about
1,470 of route-r20a's 49,016. Each gate (an ICGx8DC) is slower than the
tap inverter it replaces by about 15 ps at FF, so the taps must start
earlier in the tree for the gate's delay to leave the macro's lead at FF at
least that of release 2.0 (*Attribute setup block: specification*, section
12.5). At the tree step the chosen taps gave every macro a lead at FF of
27.6 to 38.3 ps, against 25.6 to 36.7 ps at release 2.0's tree step (the
macro clock report, ``4_cts_sram_clock_fast.rpt``). With that lead the
SRAM inputs keep release 2.0's count. If a macro's lead fell short by d ps,
its inputs that launch from registers on short wires would take one delay
cell for each 10 to 15 ps of it, and the budget by group allows for about
5 ps on every macro.

==============================  ======  ======  ==================================
Hold cells                      r20a    Budget  Reason
==============================  ======  ======  ==================================
scan input, one leaf            1       10      r20a, with room for a changed
                                                chain order
scan input, two branches        48      60      r20a plus a quarter
scan input, other               56      65      r20a plus a sixth
data inputs                     348     380     r20a plus a tenth
SRAM inputs, banks              not     50      r20a's 30 for the class, plus
                                split           5 ps of lead on every macro
SRAM inputs, position macros    not     25
                                split
SRAM inputs, record macros      not     25
                                split
on no traced wire               183     250     r20a plus a third (route repairs)
all                             666     865
share of standard cells         1.36%   1.8%    of about 49,000
==============================  ======  ======  ==================================

The routed block is judged by ``6_final_hold_cells.rpt``, which now gives
the SRAM inputs by macro group, beside each macro's lead at FF on the
routed block (``6_final_sram_clock_fast.rpt``). Release 2.0's split of its
30 SRAM cells by group was not recorded, since its report counted the class
as one.

9.1 Result
----------

The hold cells of route-r21n, the layout of release 2.1, are given below by
class against the budget (``6_final_hold_cells.rpt``), beside route-r20a.

==============================  ======  ======  ======
Hold cells                      Budget  r21n    r20a
==============================  ======  ======  ======
scan input, one leaf            10      1       1
scan input, two branches        60      27      48
scan input, other               65      62      56
data inputs                     380     190     348
SRAM inputs, banks              50      14      30 (all
SRAM inputs, position macros    25      0       groups)
SRAM inputs, record macros      25      8
on no traced wire               250     196     183
all                             865     498     666
share of standard cells         1.8%    1.04%   1.36%
==============================  ======  ======  ======

Every class is within its budget, and every macro leads its launching
registers at FF by at least its lead of release 2.0 (*Release 2.1: gated
macro clocks*, section 5). The data-input class fell from 348 to 190
cells. The banks' launching registers, which now take a lag on 11 of their
43 leaf nets, are part of it, but the fall was not traced register by
register. The hold cells of the layouts before route-r21l ranged from 484
to 858 (same record, section 4), most of it in the data-input and untraced
classes; route-r21n's repair at FF to 7 ps added 14 to route-r21m's 484.

10 Release 2.2 budget
=====================

Release 2.2 runs at 893 ps with the RTL of release 2.1, and its taps and
lags are chosen by the flow against each macro's lead at FF of release
2.0. Hold does not depend on the period, but synthesis and the repairs at
893 ps make faster logic, so short paths between registers lose some of
their own delay, and a tap chosen at the edge of its window leaves each
macro's lead near its need. The budget below is written from route-r21n
before the first layout of release 2.2. The cap stays at 3% of the routed
cells, about 1,450.

==============================  ======  ======  ==================================
Hold cells                      r21n    Budget  Reason
==============================  ======  ======  ==================================
scan input, one leaf            1       10      r21n, with room for a changed
                                                chain order
scan input, two branches        27      40      r21n plus a half
scan input, other               62      80      r21n plus a quarter
data inputs                     190     300     r21n plus a half, for faster
                                                logic at 893 ps
SRAM inputs, banks              14      50      release 2.1's budget
SRAM inputs, position macros    0       25      release 2.1's budget
SRAM inputs, record macros      8       25      release 2.1's budget
on no traced wire               196     300     r21n plus a half (route repairs)
all                             498     830
share of standard cells         1.04%   1.7%    of about 49,000
==============================  ======  ======  ==================================

The routed block is judged by ``6_final_hold_cells.rpt``.

10.1 Result
-----------

The hold cells of route-r22d, the layout of release 2.2, are given below
by class against the budget (``6_final_hold_cells.rpt``), beside
route-r22b (hand-set taps of release 2.1 at 893 ps) and route-r21n.

==============================  ======  ======  ======  ======
Hold cells                      Budget  r22d    r22b    r21n
==============================  ======  ======  ======  ======
scan input, one leaf            10      1       2       1
scan input, two branches        40      26      35      27
scan input, other               80      73      72      62
data inputs                     300     312     369     190
SRAM inputs, banks              50      11      0       14
SRAM inputs, position macros    25      0       0       0
SRAM inputs, record macros      25      8       9       8
on no traced wire               300     243     251     196
all                             830     674     738     498
share of standard cells         1.7%    1.36%   1.48%   1.04%
==============================  ======  ======  ======  ======

The block stays under the cap of 3% and under the total of the budget, but
the data-input class took 312 cells against its budget of 300, and
route-r22b 369. Both layouts of 893 ps have the netlist of synthesis at
893 ps, whose faster logic leaves short register-to-register paths less
delay of their own. The rise was not traced register by register, and
the class's budget is recorded as missed by 12 cells.

11 Data-input hold cells at 893 ps
==================================

The data-input class of route-r22d was traced pin by pin with ``make
layout-hold-pairs`` (``flow/hold_pairs.tcl``) on copies of the routed
databases of route-r22d and route-r21n, at FF in both modes with extracted
wires, route-r21n with its design file of 943 ps. For every data input the
script takes the worst hold path and gives the launching register or port,
the path's own delay from the launching clock with the hold cells and the
wires that they drive taken out, the skew of the capturing clock after the
launching one less the reconvergence credit, the hold time with the 8 ps
of uncertainty, and the slack without the cells. The data inputs with hold
cells are found by the walk of the class report, so both runs count
exactly the cells of ``6_final_hold_cells.rpt`` (312 and 190). Route-r22d
was run against route-r21n's pin file, and each change of cells on a pin
was given the largest of its changes of own delay, skew and hold time.

11.1 Cause
----------

No register pair needs a hold cell in either layout. Every data input is
given below by what launches its worst hold path
(``6_final_hold_pairs.rpt``). A port's launch is its data arrival at the
pin, and its skew is taken against that.

==========  ======  =====  =======  ======  ==========  =======
Launch      Inputs         Cells            Mean skew
----------  -------------  ---------------  -------------------
\           r22d    r21n   r22d     r21n    r22d        r21n
==========  ======  =====  =======  ======  ==========  =======
register    5,408   5,295  4        0       6.0 ps      6.1 ps
port        1,037   1,150  308      190     20.1 ps     16.6 ps
macro       512     512    0        0       50.6 ps     47.5 ps
==========  ======  =====  =======  ======  ==========  =======

The least slack without cells of a register pair is 10.5 ps in route-r22d
and 10.6 ps in route-r21n, above the 7 ps aim of the repair at FF, with a
mean own delay of 70.9 and 70.6 ps. The four register-pair cells of
route-r22d stand on the links from ``u_quad_fetch.tag_d3[1][*]`` to
``u_quad_fetch.g_response[1].tag_reg[*]``, which meet hold by 10.5 to
11.4 ps without them on the extracted wires, so they serve no miss of the
routed block. No hold cell on a data input drives a scan input in
either layout. The faster register-to-register paths, the skew between
register pairs and the chain order therefore add no cell to the class.

Every other cell is on a path from an input port. A port's minimum delay is
0 at the register whose clock arrival lies nearest the mean of all
registers, and no reconvergence credit applies between that reference pin
and the capturing register, so the port path sees the capturing register's
late arrival against the reference's early one. The 5% derates on a clock
path of about 160 ps take about 16 ps of that at FF, and with 8 ps of
uncertainty and about 6 ps of hold time an input needs about 34 ps of its
own, and 7 ps more for the aim of the repair. An input buffer and one or
two gates give 20 to 40 ps. The worst such path of route-r22d reads as
follows.

.. code-block:: text

   149.60 ^ u_vertex_input.entry_varyings[0][106]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   149.60 v input external delay
   150.89 v vtx_data[123] (in)
   163.41 v input265/Y (BUFx2_ASAP7_75t_L)
   175.80 v _66373_/Y (AO32x1_ASAP7_75t_L)
   ...
   178.98 ^ u_vertex_input.entry_varyings[0][507]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     8.00   clock uncertainty
     0.00   clock reconvergence pessimism
     6.60   library hold time

On the 944 port-fed inputs timed from a port in both layouts, the skew grew
by 3.8 ps on average in route-r22d, the capturing registers 1.9 ps later
and the port arrivals 1.9 ps earlier, since the reference pin moved from
``u_param_buffer.g_bank[4].bank_rdata_reg[42]`` to
``u_vertex_input.entry_varyings[0][106]`` (1.3 ps earlier at FF) and the
port drivers' delays changed with their loads. The port registers' clock
report agrees: the west input registers stand at 159.8 ps against 158.4
ps, the latest of them at 166.8 ps against 163.7 ps, with the mean of all
registers at 159.5 against 159.0 ps (``6_final_port_arrivals_fast.rpt`` of
route-r22d and of the kept measurement of route-r21n). The own delay of
those paths fell by 1.5 ps on average. It fell by more than 3 ps on 423 of
them and rose by more than 3 ps on 233, as synthesis at 893 ps rebuilt the
logic behind the input buffers.

The number of port-fed inputs that need delay barely changed, but their
need deepened. The table below counts the inputs whose worst port path
misses the aim with every hold cell of the path taken out, and sums what
they miss by. Most of these inputs share cells that stand ahead of a logic
gate, which the class report counts as on no traced wire, and route-r22d
put more of its cells at the pin itself.

==========================================  ============  ============
Port-fed inputs at FF                       route-r22d    route-r21n
==========================================  ============  ============
under the aim without cells                 810           790
of them with cells at the pin               195           112
under 0 ps without cells                    601           491
under -10 ps without cells                  197           91
mean slack without cells                    -4.8 ps       -2.5 ps
sum missed under the aim                    9,574 ps      7,509 ps
hold cells at data inputs (class report)    312           190
hold cells on no traced wire                243           196
==========================================  ============  ============

11.2 Change by unit and cause
-----------------------------

The change of 122 cells is given below by capturing unit and cause, in
cells (``6_final_hold_pairs.rpt`` of route-r22d against route-r21n). The
netlist column sums the pins whose own delay changed most (61 cells gained
on faster logic, 34 lost on slower), the tree column those whose skew did
(64 gained on later capture, 6 lost on earlier). The extracted column
holds cells that meet hold by the aim without them on the routed wires,
and the spread column cells that moved against the pin's own slack,
with two cells of higher hold time.

==================  =====  =======  ====  =========  ======  ======  =====
Capturing unit      r21n   Netlist  Tree  Extracted  Spread  Change  r22d
==================  =====  =======  ====  =========  ======  ======  =====
u_axi_regs          28     +3       +3    0          +1      +7      35
u_clock_reset       4      -4       0     0          0       -4      0
u_plane_port        16     0        +13   0          0       +13     29
u_quad_fetch        68     +16      +21   +15        +1      +53     121
u_triangle_input    23     +3       +3    +4         +10     +20     43
u_vertex_input      51     +9       +18   +12        -6      +33     84
all                 190    +27      +58   +31        +6      +122    312
==================  =====  =======  ====  =========  ======  ======  =====

The causes of the report read as follows.

.. code-block:: text

   cause              pins  cells
   ------------------------------
   earlier capture       6     -6
   faster logic         50    +61
   higher hold           1     +2
   later capture        49    +64
   met without          31    +31
   repair spread        50     +4
   slower logic         22    -34
   Base cells 190, change +122, now 312

The port registers' later clock against the reference pin took about half
of the rise, and the rebuilt input logic less than a quarter. Cells that
the extracted wires no longer need took a quarter. Of the 209 inputs whose
cells changed, 23 changed their launch between the layouts, for a net of 3
cells, and were compared by their worst paths.

11.3 Restated budget
--------------------

The class is set by the port budgets, whose minimum delay of 0 at the mean
clock arrival the specification keeps in picoseconds as the neighbours'
own paths (*Attribute setup block: specification*, section 12.5), and by
how late the port registers are clocked against the reference pin. Neither
is a fault of the flow. From route-r21n to route-r22d the port-fed inputs
that need delay lost 2.3 ps of slack without cells on average, and the
class gained 122 cells, about 50 cells for each picosecond.

A fix at the cause would clock the registers fed from input ports a few
picoseconds earlier at the tree step, in the way the flow lags the bank
registers, for about 50 cells less for each picosecond. No setting of the
flow does that now. It would take setup from the west inputs, whose
``vtx_valid`` path keeps 32.5 ps at SS in route-r22d
(``6_final_classes.rpt``), and it would change the layout of the 2:1
block. The budget of the class is
therefore restated, and the earlier clock for port registers is left as the
fix to try on the next layout.

The data-input budget of the 2:1 block is 380 cells, route-r22d's 312 with
room for about 1.3 ps more port skew at 50 cells a picosecond. It also
covers route-r22b's 369. The total budget becomes 910 cells, 1.8% of
route-r22d's 49,619 routed cells, under the cap of 3%. Register pairs are
expected to need no cell, and ``6_final_hold_pairs.rpt`` shows which cells
stand on them.

A square derivative of the same netlist keeps the input ports and the
registers that they feed, and shorter register distances do not change the
need of those paths. Its register pairs lose some wire delay, and the 12
pairs of route-r22d within 8 ps above the aim could each take a cell, so 20
cells are allowed for them. The
derivative is budgeted at 380 data-input cells until its first layout, and
its class is then restated from its own trace. Since about 16 ps of the port
skew is the derates on the clock path, a shorter insertion at FF should
lower the port part, at about 50 cells for each picosecond, but this was
not measured.

11.4 Failures and what was not checked
--------------------------------------

The target was seen to fail on four bad inputs, each stopping with an error
and leaving no report: a base pin file that does not exist, the report given
as the base (no pin table header), a base file cut after 100 lines with a
short line added, and a results folder without ``6_final.odb``.

The own delay without cells takes out the hold cells of the worst path and
the wires that they drive, the wire from the driver to the pin is not
extracted again, and the worst path without the cells may be another one.
Cells ahead of a logic gate on the same path are taken out too, although
the class report counts them as on no traced wire. The repair step that
added each cell was not traced, since the step logs of the kept layouts are
not on hand. Route-r22b was not traced, the ``clk_axi`` ports' reference pin
was not compared between the layouts, and sign-off's timing of these ends
was not read.
