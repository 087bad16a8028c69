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
``scripts/grid_pitch.py``, whose output is the second table of the
specification's section 12.6.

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
