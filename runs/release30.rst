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
*global placement, ideal clock*
worst stage                          -41.6 A+1   -145.7 A+5  -134.5 A+8
all of clk_core, TNS                 -659.7      -1,966.3    -9,099.7
premultiply operands                 -102.5      -9.2        +0.5
crowded place (router's check)       105%        93%         104%
chain ends traded, farthest end      25, 30.5    0, 28.9     -
                                     um          um
*after the tree step and global
route*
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
