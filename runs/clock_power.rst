==================================================
Clock power of the position table (release 1.1)
==================================================

1 Run
=====

Release 1.0 (commit c8316f6) met its hold target by cloning every wide clock
gate once for each placement cluster of its flip-flops (``hold.rst``,
section 3). The clones and the ungated tree that reaches them toggle in every
cycle, and the sign-off power analysis of the workload read 14.4 mW in the
clock tree, of 91.3 mW in all. The runs below found the cause in the tree
and the power report, tried candidates at the clock tree, and took the chosen
one through routing and the whole sign-off run.

Each candidate was judged at the clock tree, before routing, by three
figures:

- the clock power under the sign-off workload's activity, from the flow's
  own estimate (``make layout-clock-power``, ``flow/clock_power.tcl``), which
  gives the power of the clock nets and cells by class;
- the hold misses before the tree step's hold repair, by link class
  (``4_cts_hold_links.rpt``, classes as in ``hold.rst``, section 1), and the
  hold cells that the repair added;
- the latest ``clk_core`` sink at SS and the skew (``make layout-clock``).

Every layout step ran with four threads, and two or three candidates ran
side by side.

2 Cause
=======

The estimate was first held against the sign-off power analysis, on the
routed block of release 1.0 (typical corner, the workload's activity read
from the sign-off run release-1.0):

=====================================  ===========  ===========
Class                                  Flow (mW)    Sign-off (mW)
=====================================  ===========  ===========
ungated trunk and tree buffers         11.60        11.41
gates and gate clones                  2.34         2.31
gated nets and their buffers           0.60         0.61
clock tree in all                      14.63        14.43
=====================================  ===========  ===========

The estimate reads 1.4% above the sign-off analysis. Its report by class,
quoted in the specification (section 12.3), confirmed the records' reading:

- 11.6 of the 14.6 mW are in the 797 buffers of the ungated tree, which
  reaches all 4,353 gates and clones, and every one of these nets toggles in
  every cycle;
- 4,096 of the clones belong to the 256 entry gates of the position table,
  16 clones of five flip-flops each, because the placer groups the table's
  flip-flops by bit for the read multiplexer and an entry's 80 flip-flops
  span the table;
- the table takes one write every 7.2 cycles, so an entry gate opens in one
  cycle of 1,844, and the gated nets below the clones hold only 0.6 mW.

The clock power is thus paid by the ungated tree that fans out to the
clones, not by the flip-flops' clock pins behind the gates.

3 Candidates
============

Two candidates were weighed.

- Entry tiles, each entry's flip-flops placed together and the read
  multiplexer built as a local level per group of tiles and a level across
  them. It was not tried: the position reads of setup cycles A+1 to A+3 had
  45 to 51 ps of slack, and a two-level multiplexer across tiles adds a
  level of wire on exactly those paths, while the ungated tree would still
  reach 256 entry gates spread over the table.
- A second level of gating, a group gate above each group of entry gates
  that opens only in a cycle that writes into its group. The ungated tree
  then ends at the group gates, and the tree below a group gate toggles only
  in a cycle that writes one of its entries. This was chosen. It changes the
  RTL after freeze; the change is recorded in the specification (sections
  11, 12.3 and 12.5) and in the design review (section 5).

The group gates were tried at 16, 64 and 128 groups (16, 4 and 2 entries a
group, ``GROUP_ENTRIES`` of the position table), and in several places in
the tree. The attempts are given below. The hold columns are those of
``hold.rst``, section 6; the routed figures are given for the attempts that
were routed. Power is the flow's estimate at the clock tree.

=====  ======  ===================================  ========  ========  ========  =======  ==================
Run    Groups  Group gates and chains               Latest    Skew SS   Clock     Hold     Routed: hold cells,
                                                    SS (ps)   (ps)      power     cells    latest SS, GR
                                                                        (mW)      at tree  overflow
=====  ======  ===================================  ========  ========  ========  =======  ==================
r10    none    release 1.0 flow                     309.5     27.5      14.58     1,614    2,770, 316.5 ps, 1
B1     16      sinks of the root tree, chains by    346.0     not       not       2,033    not routed
               place                                          read      read
B2     64      sinks of the root tree, chains       346.0     36.2      5.29      1,834    not routed
               dealt by group
X3     64      B2, tree built without balancing     346.0     36.2      5.29      1,834    not routed
B3     64      B2, own buffer beside the root       348.0     58.8      5.50      2,211    not routed
X1     64      B2, tree skew limit 30 ps            356.1     35.0      5.38      1,752    not routed
X4     64      B2, clones of at most 4              346.5     41.6      6.19      2,893    not routed
X5     128     sinks of the root tree               337.5     38.8      5.60      1,516    not routed
X7     128     own branch from trunk buffer 1       378.4     88.9      5.67      2,503    not routed
X6     64      in one block, own branch from        327.1     41.4      5.54      1,657    not routed
               trunk buffer 1
X8     64      in one block, own branch from        310.1     39.8      5.59      1,562    4,244, 346.9 ps,
               trunk buffer 0, scan enable by                                              3,212
               chain
X9     64      at their clones' centre, tree        370.8     39.4      5.34      2,049    5,508, 421.5 ps,
               builder's net, scan enable by                                               372
               place
X10    64      X8, scan enable by place             312.2     39.3      5.20      1,911    5,993, 344.3 ps,
                                                                                           3,142
X11    64      on an 8 um grid at their clones'     317.8     34.8      5.36      1,891    5,655, 357.1 ps,
               centre, own branch from trunk                                               2,334
               buffer 0
X12    16      X11 with 16 groups (chosen)          300.9     31.5      5.44      1,704    4,126, 320.2 ps,
                                                                                           27
X13    16      X12, a buffer at the branch's tap    326.8     42.5      5.44      1,777    3,670, 344.2 ps,
                                                                                           17
X14    16      X12, chains depth first by gate      301.3     31.8      5.44      1,604    4,049, 317.2 ps,
                                                                                           26
X15    16      X12, delay cells freed for the       300.9     31.5      5.44      1,704    4,128, not read,
               repair on extracted wires                                                   27
X16    16      X12, delay cells freed for hold      300.9     31.5      5.44      1,704    stopped at global
               in both repairs on routes                                                   route, 2,597 there
X17a   16      X12, failing hold ends only on       300.9     31.5      5.44      1,704    1,871, 319.0 ps,
               routes, to 0 ps                                                             27
X17b   16      X12, failing hold ends only on       300.9     31.5      5.44      1,704    2,013, 324.2 ps,
               routes, to 2 ps (route-missed)                                              27
final  16      X17b, test_mode tree by place, FF    308.4     37.2      5.50      1,866    2,383, 320.2 ps,
               hold ECO, pins fixed, chain ends                                            36
               kept, port buffers (route-final)
=====  ======  ===================================  ========  ========  ========  =======  ==================

What each attempt showed:

- Every placement of group gates brought the estimate from 14.6 to 5.2 to
  6.2 mW, so the power target was met by the structure; the attempts differ
  in latency and hold.
- As sinks of the root tree (B1, B2, X3, X5), the group gates were balanced
  against the flip-flops, and the clones below them came 30 to 40 ps later:
  346 ps at the tree, with routed wires adding about 20 ps, over the 330 ps
  target. Balancing off, a skew limit of 30 ps and clones of four flip-flops
  each made it no better (X3, X1, X4); X4 also added 1,000 hold cells and
  0.9 mW of clock power.
- A branch of their own from the first trunk buffer, which ends earlier
  than the root's tree, took the latency back to 300 to 327 ps (X6, X8,
  X11, X12). From the second trunk buffer it came too late (X7).
- Group gates packed in one block (X8, X10) or at their clones' centres as
  the tree builder placed them (X9) overflowed the global route by thousands
  of gcell edges or gave 421 ps once routed, because 64 gate outputs each
  ran a tree across the table. On an 8 um grid at their clones' centre, each
  group gate's tree is local to its region (X11, X12).
- With 16 groups (X12) the branch has a quarter of the gates, the global
  route overflowed on 27 edges, and the routed latency was 320.2 ps; the
  hold cells were 4,126 against 2,770 in release 1.0.
- X13 to X17b tried to bring the hold cells under 3% (``hold.rst``,
  section 6). A buffer at the branch's tap (X13) saved 456 hold cells but
  gave 344.2 ps. Chains ordered depth first by gate (X14) changed little.
  The router's hold repair on the global routes added 2,219 buffers for 50
  failing ends, because it also pads every end that meets hold narrowly.
  Freeing the delay cells there (X16) made it 2,597, and repairing only the
  failing ends (X17a, X17b) took it to 96 and 158. X17b keeps 2 ps of hold
  in hand at the ends that it repairs, and was taken.
- The final run adds five fixes found on the way to sign-off: the
  ``test_mode`` tree built by place (sign-off's electrical check found 23
  clock gate SE pins at up to 0.34 ns of slew, limit 0.32 ns, on X17b), a
  hold repair at FF alone on the routed database, the pins fixed where the
  release 1.0 LEF draws them (the placer had moved 1,057 of 1,105), the
  chain ends kept through the reorder after the tree (a review found one
  263.0 um from its pin), and the stock port buffers kept out of the
  repairs (the sign-off electrical check of route-ends failed on one port
  whose buffer a repair had rebuilt into logic, and that of route-ports,
  which kept every port net, on the unbuffered ``test_mode`` net). The
  figures of the tree in its row are those of the final run's own tree.

4 Result
========

The final layout (run route-final, layout flow of commit 6defad8) was taken
through the whole sign-off run with ``--record`` (run signoff-final), which
ended SIGNOFF PASS with 29 checks passed, and through the release run
(release-1.1, ``signoff.rst``, section 11). The targets of the release are
given below against release 1.0.

======================================  ====================  ====================  ==============
Figure                                  release-1.0           release 1.1           Target
======================================  ====================  ====================  ==============
clock tree power, sign-off workload     14.4 mW               5.34 mW               6.0 mW at most
flow estimate of the same               14.63 mW              5.48 mW               --
block power, sign-off workload          91.3 mW               82.5 mW               with its parts
  clock tree                            14.4 mW               5.34 mW
  sequential cells                      10.7 mW               10.74 mW
  combinational cells                   11.9 mW               12.19 mW
  ten macros (stated powers)            54.2 mW               54.24 mW
hold cells, share of routed cells       2,770 of 96,086,      2,383 of 94,899,      3% at most
                                        2.9%                  2.5%
clk_core latest sink at SS              316.5 ps              320.2 ps              330 ps at most
skew, sign-off measure                  35.3 ps               40.7 ps               80 ps at most
skew, project report, clk_core SS/FF    33.8 / 31.4 ps        42.8 / 37.3 ps        80 ps at most
skew, project report, clk_axi SS/FF     6.9 / 4.4 ps          1.7 / 1.5 ps          80 ps at most
setup stages, routed, SS                13 of 13, 85.7% to    13 of 13, 83.3% to    positive, none
                                        90.9%                 90.4%                 under 60%
setup slack, SS (sign-off)              +20.8 ps              +20.6 ps              0
hold slack, FF (sign-off)               +6.3 ps               +2.4 ps               0
whole sign-off run, release bars        SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
======================================  ====================  ====================  ==============

The sign-off figures of release 1.1 are those of signoff-final, and the flow
figures those of route-final. The sign-off power analysis splits the block
by cell class, so its clock tree figure holds the trunk, the tree buffers
and the gates with their clones. The flow's estimate by net class of the
same layout is given below (``make layout-clock-power``, typical corner).

.. code-block:: text

   class                                 cells  internal mW switching mW     total mW
   trunk                                     3        0.057        0.052        0.109
   ungated tree buffers                    340        1.413        2.829        4.250
   group gates                              16        0.008        0.000        0.008
   entry and other gates, clones          4353        0.295        0.061        0.368
   gated tree buffers                     5110        0.295        0.295        0.744
   register clock pins                   27375        7.761        0.000        7.841
   clock tree power 5.479 mW (trunk, tree buffers and gates)

The ungated tree fell from 797 buffers and 11.6 mW to 340 buffers and
4.3 mW, and the clones from 2.3 to 0.37 mW, since they now switch only in a
cycle that writes their group. The flip-flops' clock pins are counted with
the sequential cells by the sign-off analysis and are about the same in
both releases. The outline, the die area, the macro places, the pin map and
the LEF are those of release 1.0 (the rebuilt LEF is the kept one, SHA-256
094e476e57d8).

The worst hold slack at sign-off fell from +6.3 to +2.4 ps (FF, the scan
link from ``u_position_table.g_entry[66].value[7]`` to
``g_entry[64].value[3]``). The repairs on routes now keep 2 ps in hand at
the ends they mend and pad no others, where the padding of release 1.0 had
left more on most ends. The hold cells varied between 1,941 and 2,383 over
the last three layouts (``hold.rst``, section 6).

5 Not checked
=============

- Entry tiles, the first candidate of section 3, were not tried.
- The attempts other than the final one ran on variants of the flow in
  scratch copies, which were not committed. Their figures come from their
  own reports, and B1 wrote no clock power or skew.
- The flow's power estimate was held against the sign-off analysis on three
  layouts only: release 1.0 (14.63 against 14.43 mW), route-pins (5.21
  against 5.07 mW) and the final one (5.48 against 5.34 mW).
- Why the SRAM inputs took 567 more hold cells than in release 1.0 was not
  studied (``hold.rst``, section 6).
- The group gates' clock branch was judged by the project's clock report
  and the sign-off clocks check, not by a simulation of the tree.
