========================================
Static drop of the attribute setup block
========================================

1 Run
=====

Run grid-study compared the layout flow's own static drop estimate with the
sign-off command's IR check on the signed layout of commit 0a3d8c9 (the
layout that signoff-full4 passed). Each factor that differs between the two
was changed alone, with the router's drop solver and with the open
``analyze_power_grid``, on the signed database. The runs took 10 s each in
the router and 2 to 4 minutes each in the open tool, with at most four
threads. The strap pitches were then derived from the trusted current with
``scripts/grid_pitch.py``, whose output was the table of shares in the
specification's section 12.6 for release 1.x (section 5 gives release 2.0).

2 Cause
=======

The flow's final report reads 51.8 mV (8.2%) on VDD and 54.4 mV (8.6%) on
VSS at 258.4 mW, SS and 0.63 V. Sign-off reads 2.60 mV (0.37%) on VDD and
3.45 mV (0.49%) on VSS at 81.5 mW, TT and 0.70 V. Per milliwatt the flow
reads 6.3 times more on VDD and 5.0 times more on VSS. The factors, each
measured by changing it alone from the flow's inputs towards sign-off's,
are given below.

=================================  =========================  =========================  ===========
Factor                             Flow                       Sign-off                   Effect
=================================  =========================  =========================  ===========
total power                        default activity, SS       workload at TT plus the    3.17
                                   (258.4 mW)                 macro adders (81.5 mW)
placement of the current           36% of the power in        macros 67%, worst 10 um    4.04
                                   80 x 40 um beside the      square of cells 0.41 mW
                                   record macros
supply                             0.63 V                     0.70 V                     1.11
M8 and M9 resistance               0.336, 0.356 ohm/sq        0.401 ohm/sq               0.99
solver at the banks                router                     open tool                  1.41
source points                      M9 pins, whole length      the same                   1.00
=================================  =========================  =========================  ===========

The product of the factors, 20.1, matches the measured ratio of 19.9 on VDD.
The lower layers and vias have the same resistances in both. Every supply
bar of every macro has its V4 vias to the M5 straps above it, and making
them ideal lowers the drop by 0.36 mV only. The two solvers agree within 3%
at the median pin and differ by up to 1.4 times on M5 over the banks. The
cause of that difference in the router's solver was not isolated.

3 Feeding the block
===================

Sign-off feeds each net over the whole length of its 14 M9 straps, so M9
itself takes no drop. With feed points along the straps, under the
sign-off current, the open tool read the figures below.

=================================  ===============  ===============
Feed                               VDD              VSS
=================================  ===============  ===============
whole M9 straps (sign-off)         2.60 mV (0.37%)  3.45 mV (0.49%)
points every 80 um on each strap   9.86 mV (1.41%)  8.45 mV (1.21%)
north and south strap ends only    48.7 mV (6.96%)  not run
=================================  ===============  ===============

The derivation in the specification's section 12.6 keeps the present grid
and asks the top to feed every M9 strap at most 80 um apart.

4 Not checked
=============

The top's bump or strap plan is not known, so the 80 um feed was not
confirmed. The derivation uses the current of one workload run (seed 1) and
leaves glitch power out, as sign-off does. VSS with feeds at the strap ends
only was not run. The statement in the placement record that about 11% of
each bank's pin metal takes no via holds for the placed block of that
record, and was not found on the signed layout.

5 Release 2.0
=============

5.1 Cause
---------

Release 2.0 puts the position table into two 256x64 macros, and the core
shrinks from 150.12 x 304.56 um to about 124.20 x 252.72 um (die 128.52 x
257.04 um, the working case until the first synthesis) at about the same
power. The mean density on M9 rises from 2.55 to 3.76 uA/um2 at 82.6 mW.
The densities of a square of cells and of a macro stay as they were, so the
rails and M5 to M8 keep their drops. On the grid of release 1.x, fed every
80 um, M9 alone grows from 5.51 to 8.14 mV against its share of 6 mV. The
script, run on that grid and the new outline, ends as below (exit status 1).

.. code-block:: text

    M9              0.251        80     none   3.25 mA      8.14       10.72      6  feeds 60 um apart, or pitch 6.0 um

    block drop 12.14 mV (1.73%), 16.32 mV with the spread, against its share of 18 mV (2.57%)
    left to the top up to the feed points: 3 mV (0.43%) of 21 mV
    FAIL: over the share on M9

The figures of section 3 show that the formula already read low on M9. Fed
every 80 um, the worst VDD drop of the signed layout rose by 7.26 mV over
the whole-strap feed, 1.32 times the formula's 5.51 mV, so M9 of release 1.0
passed its share in that study while the total of 9.86 mV stayed within
21 mV. The script now multiplies each drop by the spread that this run
found (1.32 on M9, 1.4 between solvers on the lower layers) before it holds
the drop to its share, and it exits with status 1 when a share is passed.

5.2 Fix
-------

The feed interval and the M9 pitch were both derived from the share. With
the spread, feeds at most 60 um apart hold M9 on its pitch of 10.8 um, and
at 80 um the pitch must come to 6.0 um or less. The pitch is halved to
5.4 um at the same width of 1.6 um, with 1.1 um between the straps of the
two nets, so that the interval given to the top stays 80 um. The lower
layers and every width are unchanged. The drops of the working case are
given below against release 1.x (``scripts/grid_pitch.py --power 82.6 --die
128.52 257.04 --pitch M9=5.4``, exit status 0).

===============================  ================  ================  ================
Drop (mV), with the spread       1.x (10.8 um)     2.0, M9 10.8 um   2.0, M9 5.4 um
===============================  ================  ================  ================
mean density                     2.55 uA/um2       3.76 uA/um2       3.76 uA/um2
rails and M2 to M5 vias (3)      0.35              0.35              0.35
M5 and V5 (3)                    1.77              1.77              1.77
M6 and V6 (2)                    1.22              1.22              1.22
M7 and V7 (2)                    1.64              1.64              1.64
M8 and V8 (2)                    0.62              0.62              0.17
M9, feeds 80 um apart (6)        7.26              10.72             5.36
block (18)                       12.85             16.32             10.51
===============================  ================  ================  ================

The share of each layer is given in parentheses. The block's own share is
the 18 mV of its layers, 2.57% of the rail from the feed points down, and
the top keeps 3 mV (0.43%) for its grid up to the feed points. Release 1.x
had held those 3 mV in reserve inside the block for the spread, which each
layer's figure now carries. M9 at 5.4 um holds its share up to about 92 mW
of block power.

The M9 line of the grid script (``flow/pdn.tcl``) must take the new pitch
and spacing, and the LEF's supply pins become about 22 straps of each net in
place of 14.

5.3 Not checked
---------------

No layout of release 2.0 exists, so the figures above are estimates. The
spread factors come from one layout of release 1.0 with one workload seed
and are taken to hold on the smaller core, where the macros cover a third
of the area in place of a fifth. The power of 82.6 mW and the outline are
the working case and will be replaced by the first synthesis. The sign-off
drop check and a grid study with feeds every 80 um on the first routed
layout must confirm the M9 figure, on VDD and VSS.
