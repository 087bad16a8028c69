=========================================
Release 3.2: a stage in every cycle
=========================================

1 Cause
=======

The requirements ask for a routed stage report in which every setup stage
has positive slack at SS and uses at least 60% of the period (536 ps at
893 ps). Since release 2.0 the determinant was rounded to FP32 at A+5, and
the reciprocal takes it in frame cycle 0, A+7. In A+6 only the cull
register loaded, and the stage report left A+6 out, as it left out A and
named the lanes' stages by their first cycle only.

The stage report with rows for A and A+6 was run on release 3.1's ECO
layouts (runs present-t31 and present-s31, the layouts of commit d0f5f77
rebuilt byte for byte, with a copy of the report whose A+3 to A+6 rows name
release 3.1's registers). A+6 is short on both blocks:

.. code-block:: text

   2:1 block (eco2-t31c)
   A+5    determinant to FP32          32      54.0    778.3  87.2%  ok
   A+6    cull test                     1     454.2    364.8  40.8%  short
   square block (eco2-s31d)
   A+5    determinant to FP32          32      53.1    784.2  87.8%  ok
   A+6    cull test                     1     547.9    257.5  28.8%  short

Every other cycle from A to A+15 holds work: A the accept, A+10 to A+13
the lanes, whose two stages load in three cycles of each triangle. No other
cycle waits.

2 Change
========

Each determinant product is split at bit 12 of its second factor, so that
four partial products fill A+3 and their sum with the zero test fills A+4.
A+5 takes the magnitude and the leading one, and A+6 normalizes and rounds
to FP32 beside the cull test, which still samples the facing fields at the
edge that closes A+6 (*Attribute setup block: specification*, sections 4.2
and 6). ``det_fp32`` is loaded one edge later and read at A+7 as before.
SETUP_LATENCY, the record and every port are unchanged. The locked
testbench passes the new RTL with coverage and mutants (func-a6a: bench 15
of 15 items, coverage 5 of 5, mutants 2 of 2, the one survivor the known
number 110 in ``quad_fetch``, which ``make gate-check-mutant`` kills). The
ECO 2 patch is rebased on the new ``setup_front`` and applies with no other
change.

The synthesized netlist was timed with ideal wires by the stage report
before and after the change (the determinant's stages only):

=======  ====================  =========  ====================  =========
Cycle    Before (release 3.1)  Used (ps)  After                 Used (ps)
=======  ====================  =========  ====================  =========
A+3      products              771.8      partial products      764.3
A+4      sum, zero test        781.8      sum, zero test        763.8
A+5      to FP32               744.0      magnitude, leading    718.7
                                          one
A+6      cull test             136.7      to FP32, cull test    731.6
=======  ====================  =========  ====================  =========

Synthesis gave 40,165 cells with 7,067 registers, against 40,484 and 6,958.

3 Stage report
==============

``scripts/stage_report.tcl`` now has a row for every cycle from A to
A + SETUP_LATENCY: A (the triangle registers, from the ports), A+1 to A+8,
the lanes' first stage for A+9, A+11 and A+12 and their second for A+10,
A+12 and A+13, and A+13 to A+15. The box test's registers of ECO 2 join A+3
and A+4. ``make setup-stages-fault`` runs the report on the routed block
with A+6 cut to the cull register and must see A+6 short; it is one of the
project's checks of both the base and the ECO layouts, and passed on
eco2-s32a (A+6 269.0 ps used, short).

The review of the change (*Attribute setup block: design review*, section
13) found that row A counted the clock arrival at the input delays'
reference register as time used, so that it read 920.2 ps (103%) on
route-s32a. The row now counts from that register's clock, as a register
start counts from its own clock pin, and reads 671.8 ps on eco2-s32a.

4 Layouts
=========

Both base layouts are built again from the new RTL, and ECO 2 is made on
them as in release 3.1 (*ECO 2 on both blocks*). The square block routed
at the first attempt. The 2:1 block stopped three times in the tree step's
tap choice, whose windows depend on where the registers lie.

==========  ===========  ================================================  ============================
Run         Commit       Outcome                                           Change that followed
==========  ===========  ================================================  ============================
route-t32a  3269e0b      tree step stopped: record_high 9.3 ps short of    needs derived from hold alone
                         its floor within the skew window, bank 6 and      (the floors only kept release
                         position 1 2.6 and 4.9 ps early on their latest   2.2's layout)
                         rows that met their leads
route-t32b  379c7fb      tree step stopped: bank 6 and position 1 had no   rows one buffer below the
                         row within the skew window at all                 root, as on the square block
route-t32c  uncommitted  tree step stopped: most macros took the rows      trunk rows of three buffers in
                         below the root, the root net lost their loads,    place of them, between the
                         and bank 4 fell between its rows (4.8 ps short,   two
                         1.4 ps early)
route-t32d  6689e6c      routed, every stage positive (+26.1 ps), hold     floors of release 2.0's leads
                         +5.8 ps at FF, but 135 hold cells on the bank     on the banks alone
                         inputs against their 50 and 33 on the record
                         inputs against 25
route-t32e  4953c5d      routed: +32.9 ps at SS, +7.1 ps at FF, leads      the release's start
                         2.3 to 26.0 ps over their needs, 763 hold cells
                         with banks 9 and records 19
==========  ===========  ================================================  ============================

A first call of route-t32e stopped at once on a setting: a list of floors
must name every macro, so the position and record macros take a floor of 0.
The derived need counts inputs, while a bank input short of its lead takes
a chain of delay cells, which is why the floors stay on the banks.

The square block's route-s32a routed every stage positive (+39.4 ps) with
+7.1 ps of hold at FF.

5 ECO 2 on the new layouts
==========================

The ECO steps are those of release 3.1, with each start held to its new
DEF by hash and each configuration's list of removed cells taken from the
layout step's ``eco_removed.txt``. signoff-t32e failed one check on
eco2-t32e: the new flip-flop ``box_x2_q[17]`` drove three ECO gates and its
chain link to ``u_setup_back.g2x[28]`` over a long wire, and sign-off read
368.2 ps of slew at SS against 320 ps. The ECO's repair looked only at
setup and hold. It now repairs slew and capacitance on the nets that the
ECO's cells drive, with every other net held, at the route repair's margin
of 30%. That added one buffer on the 2:1 block (eco2-t32f) and none on the
square block, whose DEF and GDS stayed those of signoff-s32a byte for
byte.

The ECO layouts against release 3.1's are given below (flow reports at SS
with extracted wires, and ``make signoff-own-eco``).

============================  ============  ============  ============  ============
Figure                        eco2-t31c     eco2-t32f     eco2-s31d     eco2-s32a
============================  ============  ============  ============  ============
cells added / removed         992 / 17      1,018 / 19    971 / 13      985 / 13
flip-flops, leaf nets joined  51, 14        51, 17        51, 18        51, 13
worst stage slack             +22.0 ps      +28.5 ps      +34.5 ps      +38.7 ps
least share of the period     81.4%         77.9% (A)     79.5%         75.2% (A)
A+6 used                      364.8 ps      718.1 ps      257.5 ps      732.9 ps
A+1, A+2 slack                +43.3, +38.2  +45.3, +43.2  +43.8, +46.8  +41.5, +44.6
sample test path              +50.3 ps      +28.5 ps      +21.3 ps      +100.5 ps
hold cells                    698           806           819           768
latest sink, skew at SS       240.7, 73.2   252.7, 73.3   250.9, 70.6   249.8, 71.0
============================  ============  ============  ============  ============

Release 3.1's A and least-share figures are those of its own report, which
had no row A.

6 Sign-off
==========

signoff-t32f (commit 50bf414) and signoff-s32a (commit 5d305a8, on a layout
that 50bf414 rebuilds byte for byte) ended SIGNOFF PASS with ``--record``,
30 checks each, and every one of the 20 project checks passed on each,
``setup-stages`` and ``setup-stages-fault`` among them.

============================  ============  ============  ============  ============
Figure                        signoff-t31c  signoff-t32f  signoff-s31d  signoff-s32a
============================  ============  ============  ============  ============
setup at SS                   +28.9 ps      +40.6 ps      +21.1 ps      +47.3 ps
hold at FF                    +6.7 ps       +6.3 ps       +6.7 ps       +6.0 ps
power at 1.12 GHz, TT         78.17 mW      78.59 mW      78.72 mW      78.93 mW
clock tree power              5.77 mW       6.15 mW       6.11 mW       5.96 mW
power at 1.06 GHz             75.60 mW      76.00 mW      76.12 mW      76.32 mW
IR drop, whole straps         0.61%         0.95%         0.47%         0.47%
drop at 80 um feeds, VDD/VSS  8.14/7.70 mV  9.70/9.58 mV  5.94/6.97 mV  6.14/6.58 mV
SLVT share                    30.0%         29.9%         30.1%         29.9%
nets rerouted                 1,718         1,753         1,864         1,767
============================  ============  ============  ============  ============

The square block's rows of ``runs/signoff.csv`` were written by
signoff-s32a; a checkout of the file undid them once before they were
committed, and they were put back from the values that the run had
written. The 2:1 block's larger drop sits at a buffer of the trunk rows
(``clock_sram_tap_2_0``) at 9.70 mV; it was not traced further.

7 Not run or open
=================

- The hold classes over their budgets (cells on no traced wire on both
  blocks, scan inputs of two branches on the square block) were not traced
  register by register on the new layouts.
- The rise of the 2:1 block's clock tree power by 0.38 mW and of its drop
  at the feeds by 1.56 mV were not traced to their cells.
- The tap choice of the 2:1 block is tuned to this placement (bank floors,
  trunk rows of three buffers); route-t32c ran with a setting that was not
  committed.
- The stage report holds the cycles of LANES 4 and stops for another lane
  count; no five-lane layout was built.
- The reviewer's side-by-side simulation of the setup front was run by hand
  and is not a make target.

8 CI and release
================

ci-20 ran ``.ci/run`` on a clean clone of commit 2a5e88c with a bare
environment and passed in 13.8 minutes, beside the release run.
release-3.2 ran ``make release SIGNOFF_JOBS=8`` on a fresh clone of the
same commit beside the specification's lock, with an empty build folder. It
rebuilt route-t32e, route-s32a, eco2-t32f and eco2-s32a byte for byte
(equal DEF hashes), and both ECO configurations ended SIGNOFF PASS with the
release bars: 31 checks each, lock 2 of 2 and record 17 of 17 among them.
All 20 project checks passed on each, and the run took 41 minutes.

.. code-block:: text

   SIGNOFF PASS attribute_setup-eco2: 31 passed; not applicable: antenna, levels, faults
   signoff-own-eco: all 20 checks passed
   SIGNOFF PASS attribute_setup-square-eco2: 31 passed; not applicable: antenna, levels, faults
   signoff-own-eco: all 20 checks passed
