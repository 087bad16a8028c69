==========================================
Sign-off runs of the attribute setup block
==========================================

1 Runs
======

The whole sign-off command was run on the routed block (``signoff run
signoff/attribute_setup.toml -D layout=FOLDER``, both modes, every group)
four times, each on a copy of the routed layout so that the flow could go on
beside it. The first two stopped on faults of the project, which were
mended before the next.

=============  =========  ================================================
Run            Commit     Outcome
=============  =========  ================================================
signoff-full1  a65d8b3    stopped: the final netlist could not be read
signoff-full2  a65d8b3    stopped after structure failed (unread inputs)
signoff-full3  0a3d8c9    28 checks passed, record failed (no baseline)
signoff-full4  0a3d8c9    SIGNOFF PASS, with --record
=============  =========  ================================================

2 Faults found
==============

In the first run the equiv, rtl, structure, crossings, power and ir checks
stopped on the netlist that the sign-off command writes from the DEF:

.. code-block:: text

   ERROR rtl  0 of 1 items passed, 45 s
     error run: yosys exited with 1: .../layout/final.v:321907: ERROR: Cannot
     add cell `\clock_trunk_0' because a signal with the same name was already
     created at .../layout/final.v:75690.7-75690.20!

The clock trunk buffers and the scan enable buffers had the names of the nets
that they drive. The buffers were renamed, and the layout was made again.

The second run failed the structure check on 37 unread inputs:

.. code-block:: text

   FAIL structure  5 of 6 items passed, 88 s
     fail unread_input: 37 unread inputs not listed under [[allow]]
     what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0],
     axi_awaddr[1], axi_wdata[10] and 32 more

These are the AXI4-Lite address bits 1:0, write data bits 31:2 and strobes
3:1, which the register map does not use (interface document, section 4).
They are listed under ``[[allow]]`` with that reason. The run was stopped, and
the scan chains were mended before the third (routing record, section 6).

3 Third run
===========

The third run took 40 minutes with twelve cores. Every check passed but the
record, which needs a committed baseline of the figures:

.. code-block:: text

   ERROR record  0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for attribute_setup: run once
     with --record, and commit it
   SIGNOFF FAIL attribute_setup (not signed off): 28 passed; failed: record;
     not applicable: frozen, antenna, rebuilt, levels, faults

Its main figures are given below.

=================================  ==============  ====================
Figure                             Limit           Measured
=================================  ==============  ====================
setup slack, SS / TT / FF (func)   0               +21.3 / +164.8 /
                                                   +235.2 ps
hold slack, SS / TT / FF           0               +7.0 / +4.4 / +2.1 ps
setup slack, shift, SS             0               +5,483 ps
clock latency, clk_core SS         350 ps          317.7 ps (mean)
clock skew                         80 ps           51.3 ps
clock pin slew at TT               60 ps           34.4 ps
port skew                          -               17.2 ps
static IR drop                     3%              0.49% (3.4 mV)
power, workload                    -               81.5 mW (54.2 mW in
                                                   the macros)
DRC markers beyond a stock block   0               0 (93,979 stock)
router violations                  0               0
coverage, lines / branches         90%             100% / 100%
mutants, all / control             85% / 70%       100% / 95%
placed cells                       -               105,944
utilization (sign-off's measure)   -               59.7%
die                                -               154.44 x 308.88 um
=================================  ==============  ====================

The clock latency here is the mean arrival at the registers. The project's
own clock report gives the latest sink, 346.3 ps on ``clk_core`` and 312.0 ps
on ``clk_axi`` at SS, within the limits of 350 and 420 ps.

The fourth run repeated the third on the same layout with ``--record``,
which wrote the baseline ``runs/signoff.csv``. It took 35 minutes with twelve
cores and ended:

.. code-block:: text

   SIGNOFF PASS attribute_setup: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

4 Notes of the run
==================

The command noted what it left out or estimated:

- paths that touch the fakeram macros are estimates, since their timing views
  are typical only (10% derate)
- LVS traced the GDS's metal and vias to the cells' pins and took the macros
  as black boxes by their LEF pins, since ASAP7 has no LVS deck
- the kit has no antenna rules, so the antenna check was not applicable
- equivalence compared the functional mode only (``scan_en`` held at 0,
  ``scan_out`` not compared); the shift mode is covered by the project's
  scan shift run
- the crossings check did not search the shift mode, which only shifts the
  chains
- four points of the adders are left out of coverage with the reason that
  they cannot be reached (``signoff/attribute_setup.toml``)

5 Rebuild from a clean checkout
===============================

A fresh clone of commit 0a3d8c9 with an empty build folder was taken from
synthesis through global placement (``make ci-layout``, 11.6 minutes,
equivalence and early sign-off passing) and then to GDS (``make
layout-route``, 11.0 minutes). Its final DEF and netlist are byte for byte
those of the signed layout (SHA-256 3a039ece... and 1d000514...). Its GDS has
the same length and differs in 1,320 bytes, starting with the library's time
stamp. The two streams were not compared shape by shape. ``make signoff``
chains these steps with the sign-off run and the project's own checks. It was
not run as one command from a clean checkout, but each of its parts was.

6 Sign-off from a clean checkout
================================

``make signoff`` was run as one command on a fresh clone of commit 9998099
with an empty build folder (run signoff-clean, with the layout of the flow
of commit b1a66b4). It took 90 minutes with four threads for the sign-off
run, from synthesis to the verdict. The layout it built was byte for byte
that of the working build (final DEF and netlist), the views it built passed
the rebuilt check, and the run ended:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 1435 s
           fail slew/func/SS: 1 pins over; worst load_slew32173/A 0.3849 ns (at most 0.32)
   FAIL  record       14 of 17 items passed, 0 s
           fail power_mw: 91.328, recorded as 81.474 (within 1.63)
           fail timed_endpoints: 1.2158e+05, recorded as 1.1344e+05 (within 2.27e+03)
           fail wire_length_um: 9.2858e+05, recorded as 7.9263e+05 (within 1.59e+04)
   SIGNOFF FAIL attribute_setup (not signed off): 28 passed; failed: electrical, record

The slew miss was on the input of a scan-enable buffer 166 um from its
driver, which the flow's own extraction read at 270 ps. The repair on
extracted routes now keeps a margin of 30% (commit 223b879), and an
``--only electrical`` run on the repaired layout passed 13 of 13 items. The
record failed because the baseline held the figures of the layout of commit
0a3d8c9. Power rose from 81.5 to 91.3 mW, 9.4 mW of it in the clock tree,
since the gate clones and the ungated tree that reaches them toggle in every
cycle (hold record, section 4). The wire grew with the chain order and the
endpoints with the clones' enable pins. The project's own checks did not run,
since ``make signoff`` stops at a failed verdict.

7 Continuous integration from a clean clone
===========================================

``.ci/run`` was run end to end on fresh clones with an empty build folder,
an empty HOME and a bare environment (only PATH kept), while a sign-off run
went on beside it. The runs are given below.

=====  =========  ===========  ====================================================
Run    Commit     Time         Outcome
=====  =========  ===========  ====================================================
ci-1   bdf2c43    19.2 min     failed: equivalence undecided on the gate clones
ci-2   7d3488b    13.8 min     failed: the floorplan check found no FLOW_HOME
ci-3   890c760    17.1 min     passed
=====  =========  ===========  ====================================================

The first failure led to the folding of the clones before the proof
(``tools/README.rst``, section 4), the second to FLOW_HOME being exported by
the flow's make include. In ci-3 the mutant check took 850 s of the function
half, and the layout half reached global placement,
proved the folded netlist EQUIVALENT and passed the early sign-off run.

8 Sign-off with the renewed baseline
====================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` was run as one
command on a fresh clone of commit 42351f1 with an empty build folder (run
signoff-record). It took 69 minutes from synthesis to the last project
check, with twelve threads for the sign-off run. Its layout is that of the
flow of commit 223b879 (run route-slew), byte for byte in DEF and netlist.
The run ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 834 s
   PASS  slack        36 of 36 items passed, 857 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS attribute_setup: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check after it passed (floorplan and scan targets, pin map,
views check and its damaged copies, SLVT share 20.1%, clock report, 13 of 13
setup stages, scan shift with 3,329 bits and 0 errors, reset with 3,768
checks and 0 errors). The baseline ``runs/signoff.csv`` of that run is
committed. Its main figures are given below.

=================================  ==============  ====================
Figure                             Limit           Measured
=================================  ==============  ====================
setup slack, SS / TT / FF (func)   0               +20.8 / +169.3 /
                                                   +235.5 ps
hold slack, SS / TT / FF           0               +23.9 / +12.3 / +6.3 ps
clock latency, clk_core SS         350 ps          306.5 ps (mean)
clock skew                         80 ps           35.3 ps
port skew                          -               19.5 ps
static IR drop                     3%              0.62% (4.3 mV)
power, workload                    -               91.3 mW (14.4 mW in
                                                   the clock tree, 54.2
                                                   mW in the macros)
DRC markers beyond a stock block   0               0 (99,324 stock)
router violations                  0               0
coverage, lines / branches         90%             100% / 100%
mutants, all / control             85% / 70%       100% / 95%
placed cells                       -               96,086
cell area                          -               18,020 um2
die                                -               154.44 x 308.88 um
=================================  ==============  ====================


9 Release run
=============

``make release SIGNOFF_JOBS=12`` (``make signoff`` with the sign-off
command's release bars, ``signoff run signoff/attribute_setup.toml -j 12
--release``) was run as one command on a fresh clone of commit c8316f6 with
an empty build folder (run release-1.0), on a machine with 15 cores. It
started at 02:24:12 and ended at 03:05:49 UTC on 2026-12-21, 42 minutes from
synthesis to the last project check; the sign-off command took 30 minutes
of it. The run ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 1700 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=91.327 period_ns=0.943 setup_slack_ns=0.020841
     hold_slack_ns=0.006309 ...
   SIGNOFF PASS attribute_setup: 29 passed; not applicable: lock, frozen,
     antenna, levels, faults

and every project check after it passed: the floorplan and scan targets, the
pin map, the views check (1,105 pins equal, worst model difference 0.65 ps)
and its damaged copies, the SLVT share (20.1%), the clock report (latest
``clk_core`` sink 316.5 ps at SS), 13 of 13 setup stages, the scan shift
(16 chains, 3,329 bits, 0 errors) and the four-state reset (3,768 checks, 0
errors). The release bars left nothing open, and ``signoff/pending`` holds
no row. The record check compared the 17 figures of the run with the
baseline of run signoff-record and passed all of them.

The clone lay outside the project's workspace, so the sign-off command found
no lock to compare there, and its lock check did not apply (a line of the
excerpt above is left out). In the working checkout of
the same commit, ``signoff lock`` printed ``LOCK PASS`` (0 of 1 locked files
missing or changed) and ``signoff run signoff/attribute_setup.toml --only
lock`` passed 2 of 2 items. The release run was then repeated in full on a
fresh clone of c8316f6 beside the lock, with an empty build folder (run
release-1.0b, 03:07:37 to 03:50:52 UTC, 43 minutes). It ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS attribute_setup: 30 passed; not applicable: frozen, antenna,
     levels, faults

with the same figures line as release-1.0, and every project check after it
passed with the same figures. Its final DEF, netlist and every view but the
GDS are byte for byte those of release-1.0. The two GDS streams differ in
1,290 bytes; read record by record with the dates of the library and of its
structures left out, they hold the same 17,276,581 records (a short
comparison made for this record, not kept in the project).

The layout is that of signoff-record: the final DEF (97311c57643f) and the
final netlist (df9968d51c98) are the same byte for byte, as are the LEF,
netlist, Liberty, SPEF and SDC views. The GDS (f5b10856d419) differs in its
sum, since the stream holds its time stamps; it was not compared record by
record with the GDS of signoff-record, which no longer exists. The job's
deliverables of this run, the setup latency of every triangle and the routed
report of the setup stages, are given in *Job deliverables in the release
run*.

On the same machine, ``.ci/run`` on a fresh clone of commit c8316f6, with an
empty build folder, an empty HOME and only PATH in the environment, passed
in 10.4 minutes (run ci-4, 02:27:07 to 02:37:30 UTC, beside the release run's
layout steps). The mutant check took 582 s, the folded netlist was proved
EQUIVALENT and the early sign-off run passed.

10 Release 1.1 layout
=====================

Release 1.1 adds the position table's group gates (*Clock power of the
position table*). Its layouts were checked as given below before the last
whole run. Each run after route-missed mended the faults of the one before.

========================  =========  ==================================================
Run                       Commit     Outcome
========================  =========  ==================================================
route-missed              cc17632    ``--only slack,electrical,clocks``: slack passed,
                                     electrical failed on 23 clock gate SE pins
signoff-test-mode         3e4faef    ``--only slack,electrical,clocks``: all passed,
                                     setup at SS +35.5 ps, hold at FF +1.0 ps
signoff-1.1               1e8369c    ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF
                                     PASS, 29 checks; its baseline was committed as
                                     cbfa5a6
signoff-ends              3dcfaec    the same, stopped after electrical failed on one
                                     port without a buffer
signoff-ports             7c7cd29    the same, stopped after electrical failed on the
                                     ``test_mode`` net and rebuilt on the Liberty views,
                                     which had not been copied
signoff-final             6defad8    the same: SIGNOFF PASS, 29 checks; its
                                     baseline is committed as c1eaf03
========================  =========  ==================================================

The electrical check of route-missed failed on the slew of the ``test_mode``
net, which case analysis hides from the flow's repairs:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 448 s
     fail slew/func/SS: 23 pins over; worst
       u_position_table.g_entry[185].u_gate.u_cell_split6/SE 0.3379 ns (at most 0.32)

One ``INVx1`` that the setup repair after the tree had left drove 22 SE pins
over 29 um. Keeping the placer's tree out of the repairs made it worse (49
pins, up to 0.88 ns), so the scan stitch now builds the ``test_mode`` tree
by place, as it does the ``scan_en`` tree, and the electrical check passed
(signoff-test-mode). The pins were then fixed to the pin map of release 1.0,
and that layout passed the whole run (signoff-1.1).

A review of these late changes (*Attribute setup block: design review*,
section 5, rows G10 to G15) found the chain ends moved up to 263.0 um from
their fixed pins by the reorder after the tree. With the ends kept, the
electrical check failed on a port whose buffer a repair had rebuilt:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 412 s
     fail port_buffers: 1 ports meet logic with no buffer or pad between: tri_data[5]

Keeping every port net and its buffer from the repairs then left the
``test_mode`` pin driving the 12 upper buffers of its tree unbuffered
(signoff-ports):

.. code-block:: text

   fail slew/func/SS: 21 pins over; worst test_mode_buffer_1_11/A 0.6896 ns (at most 0.32)

Only the buffers that the stock flow puts at the ports, and the scan output
buffers, are now kept from the repairs (run route-final).

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran as one command in
the working checkout at commit 6defad8, on the layout of route-final, with
every layout step kept by content (run signoff-final, 17:34 to 18:02 UTC on
2026-12-21). It ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
     note: survivor 104 (control): rtl/setup_front.sv:220: ...
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=70890 die_area_um2=47703 core_area_um2=45721
     cell_area_um2=18087 wire_length_um=1.0067e+06 power_mw=82.511 period_ns=0.943
     setup_slack_ns=0.020571 hold_slack_ns=0.002405 timed_endpoints=1.4899e+05
     exceptions=3 excepted_endpoints=0
   SIGNOFF PASS attribute_setup: 29 passed; not applicable: frozen, antenna, levels,
     faults, record

and every project check after it passed: floorplan and scan targets, pin
map, views check with its four damaged copies, SLVT share 26.2%, clock
report, 13 of 13 setup stages, scan shift (16 chains, 3,329 bits, 0 errors),
four-state reset (3,768 checks, 0 errors) and the group gate check (20,456
cycles, 10,068 group clock edges, 0 errors). Its ``runs/signoff.csv`` is
committed as the baseline of release 1.1. The main figures are given below.

=================================  ==============  ==========================
Figure                             Limit           Measured
=================================  ==============  ==========================
setup slack, SS / TT / FF (func)   0               +20.6 / +162.1 / +231.2 ps
hold slack, SS / TT / FF           0               +16.7 / +7.8 / +2.4 ps
clock latency, clk_core SS         350 ps          297.0 ps (mean)
clock skew                         80 ps           40.7 ps
port skew                          -               24.0 ps
static IR drop                     3%              0.50% (3.5 mV)
power, workload                    -               82.5 mW (5.34 mW in the
                                                   clock tree, 54.2 mW in
                                                   the macros)
DRC markers beyond a stock block   0               0 (105,020 stock)
coverage, lines / branches         90%             100% / 100%
mutants, all / control             85% / 70%       100% / 95%
synthesized cells                  -               70,890
cell area                          -               18,087 um2
die                                -               154.44 x 308.88 um
=================================  ==============  ==========================

The figure ``exceptions`` fell from 4 to 3 with the one change of the
constraints, the case analysis on ``scan_en`` in shift mode, which was
taken out. The synthesized netlist of the release 1.1 RTL has 70,890 cells
by the sign-off command's count, against 71,133 for release 1.0. The SLVT
share rose from 20.8% in signoff-1.1 to 26.2%, under the limit of 32%.

11 Release run of release 1.1
=============================

``make release SIGNOFF_JOBS=12`` was run as one command on a fresh clone of
commit c1eaf03, beside the specification's lock, with an empty build folder
(run release-1.1), on a machine with 15 cores. It started at 18:04:51 and
ended at 18:40:20 UTC on 2026-12-21, 36 minutes from synthesis to the last
project check. The run ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 425 s
   PASS  mutants      2 of 2 items passed, 1083 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=82.511 period_ns=0.943 setup_slack_ns=0.020571
     hold_slack_ns=0.002405 ...
   SIGNOFF PASS attribute_setup: 30 passed; not applicable: frozen, antenna,
     levels, faults

and every project check after it passed: the floorplan and scan targets, the
pin map, the views check and its four damaged copies, the SLVT share
(26.2%), the clock report, 13 of 13 setup stages, the scan shift (16
chains, 3,329 bits, 0 errors), the four-state reset (3,768 checks, 0
errors) and the group gate check (0 errors). The release bars left nothing
open, and ``signoff/pending`` holds no row. The record check compared the
17 figures of the run with the baseline of run signoff-final and passed all
of them.

The layout is that of signoff-final: the final DEF (22e482310c17) and the
final netlist (50dca75020e3) are the same byte for byte, as are the LEF,
netlist, Liberty, SPEF and SDC views. The GDS (2caf4b89bd68) differs in its
sum from that of signoff-final (dda8414e597c), since the stream holds its
time stamps; the two were not compared record by record.

On the same machine, ``.ci/run`` on a fresh clone of commit c1eaf03, with an
empty build folder, an empty HOME and only PATH in the environment, passed
in 7.7 minutes (run ci-7, 18:04:53 to 18:12:35 UTC, beside the release run's
layout steps). The folded netlist was proved EQUIVALENT, and the group gate
check and its fault case passed. An earlier run on commit 4e46a8e (ci-5,
9.0 minutes) and one on commit cbfa5a6 (ci-6, 7.7 minutes) passed as well.

12 Release 1.2
==============

Release 1.2 adds the spare cells and the bank clock taps
(``spares.rst``, ``hold.rst`` section 7) to the layout of release 1.1. Its
sign-off runs are given below. Each ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in the working checkout.

- On route-r12a, ``--only slack,electrical,clocks`` read hold at FF of -1.6
  ps on one scan link (position table to a bank's write data register),
  where the flow read +2.1 ps. The repairs on routes now aim at 5 ps.
- On route-r12b the electrical check failed on port ``tri_data[5]``, which a
  remap had left on an AO22 input. Lone port cells are now kept.
- On route-r12e and route-r12j the equivalence, structure, crossings and
  RTL checks stopped at reading the netlist, since the bank taps' buffer
  and net had one name.
- Signoff-r12h on route-r12h ended SIGNOFF PASS (29 checks, setup +19.6 ps,
  hold +4.6 ps), but the project's floorplan and scan check then failed on
  core chains of unequal length (1,822 to 1,845), and the layout was
  replaced.
- Signoff-r12k on route-r12k (flow of commit 523156d) ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 338 s
   PASS  slack        36 of 36 items passed, 342 s
   PASS  power        3 of 3 items passed, 657 s
   PASS  clocks       16 of 16 items passed, 1108 s
   figures: ... power_mw=82.566 period_ns=0.943 setup_slack_ns=0.031081
     hold_slack_ns=0.004943 ...
   SIGNOFF PASS attribute_setup: 29 passed; not applicable: frozen, antenna,
     levels, faults, record

and every project check after it passed: the floorplan and scan targets,
the pin map, the spare check and its four damaged copies, the views check
and its four damaged copies, the SLVT share (26.3%), the clock report, 13 of
13 setup stages, the scan shift (16 chains, 3,333 bits, 0 errors), the
four-state reset (3,768 checks, 0 errors) and the group gate check (0
errors). The record check wrote the run's 15 figures to ``signoff.csv`` as
the new baseline. The run took 22 minutes.

The figures of release 1.1 and 1.2 are given below.

=====================================  ================  ================
Figure                                 signoff-final     signoff-r12k
=====================================  ================  ================
setup at SS                            +20.6 ps          +31.1 ps
hold at FF                             +2.4 ps           +4.9 ps
power, sign-off workload               82.5 mW           82.6 mW
clock / sequential / combinational     5.34 / 10.74 /    5.29 / 11.02 /
                                       12.19 mW          12.02 mW
cell area                              18,087 um2        18,164 um2
static IR drop, worst rail             0.50%             0.51%
=====================================  ================  ================

``make release SIGNOFF_JOBS=12`` was run as one command on a fresh clone of
commit c338eb3, the release commit of release 1.2, beside the
specification's lock, with an empty build folder (run release-1.2). It
started at 23:49:15 and ended at 00:16:55 UTC on 2026-12-21/22, 28 minutes
from synthesis to the last project check. The run ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=82.566 period_ns=0.943 setup_slack_ns=0.031081
     hold_slack_ns=0.004943 ...
   SIGNOFF PASS attribute_setup: 30 passed; not applicable: frozen, antenna,
     levels, faults

and every project check after it passed, as in signoff-r12k. The release
bars left nothing open, and ``signoff/pending`` holds no row. Its final DEF
(b3f3d5b90dd5) and netlist (15dc65f4c294) are those of route-r12k byte for
byte. A first attempt (release-1.2a), started beside the ECO's first
sign-off run, was stopped by the machine's memory limit during its own
sign-off and is not counted.

``.ci/run`` on a fresh clone of commit c338eb3 (run ci-12) failed at the
spare check on the placed DEF, where a register still stood over a bank
macro 22.1 um from a group. The check at global placement now leaves the
reach to the routed block (commit b65b89f), and ``.ci/run`` on a fresh clone
of commit 5c1faba, with an empty build folder, an empty HOME and only PATH in
the environment, passed in 7.2 minutes (run ci-13, 23:59:42 to 00:06:52
UTC).

13 Release 1.3
==============

Release 1.3 is ECO 1 on the routed block of release 1.2 (``eco1.rst``). Its
configuration ``signoff/attribute_setup_eco.toml`` includes the same locked
limits, freezes the start (release 1.2's DEF) and sets the ECO's goals. Its
sign-off runs while the change was made are given in ``eco1.rst``, section
4.

``make release SIGNOFF_JOBS=12`` was run as one command on a fresh clone of
commit 5c1faba, the release commit of release 1.3, beside the
specification's lock, with an empty build folder (run release-1.3). It
rebuilt release 1.2 from synthesis to GDS, signed it off with the release
bars and ran the project's checks, then made the ECO, built its views and
signed off the ECO's configuration with the release bars, with the
project's checks of the change. It started at 00:18:14 and ended at
01:07:57 UTC on 2026-12-22, 50 minutes. The two sign-off runs ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS attribute_setup: 30 passed; not applicable: frozen, antenna,
     levels, faults

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       10 of 10 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=71004 ... power_mw=82.569 period_ns=0.943
     setup_slack_ns=0.031057 hold_slack_ns=0.004943 ...
   SIGNOFF PASS attribute_setup_eco: 31 passed; not applicable: antenna,
     levels, faults

Every project check passed on both: for release 1.2 the floorplan and scan
targets, the pin map, the spare check and its four damaged copies, the
views check and its damaged copies, the SLVT share (26.3%), the clock
report, 13 of 13 setup stages, the scan shift (3,333 bits, 0 errors), the
four-state reset and the group gate check; for the ECO the clock wires
(9,738 clock nets, every shape equal) and their fault case, the pin map, the
views check, the SLVT share (26.3%), the clock report, 13 of 13 setup
stages, the scan shift on the ECO's netlist (3,333 bits, 0 errors), the
four-state reset on the patched RTL (4,414 checks, 0 errors) and its fault
case, and the group gate check. The release bars left nothing open in
either configuration, and ``signoff/pending`` holds no row.

The layouts are those of route-r12k and eco1-r12k byte for byte: release
1.2's final DEF b3f3d5b90dd5, the ECO's final DEF 20cd934e0271 and final
netlist 672a7992d09a.

14 Release 2.0
==============

Release 2.0 keeps the position table in two SRAM macros on an outline
derived again (``release20.rst``). Its sign-off runs used the layout of
route-r20a (layout scripts of commit 54f2d55, RTL of commit f7627de).

signoff-r20a (``signoff run`` with 12 jobs, commit fd697ba) ended SIGNOFF
FAIL with 28 checks passed and two failed. The structure check found two
names of the unread-input allowance that match no finding, since
``axi_wdata[3:2]`` are read from release 1.3 on; they left the list. The
record check failed on every figure that the change moves, against the
baseline of release 1.2:

.. code-block:: text

   fail listed: 2 [[allow]] names that match no finding: unread_input
     axi_wdata[2], unread_input axi_wdata[3]
   fail die_area_um2: 33035, recorded as 47703 (within 954)
   fail power_mw: 91.034, recorded as 82.566 (within 1.65)
   fail synth_cells: 40143, recorded as 70890 (within 1.42e+03)

signoff-r20b (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``,
commit b21d53b, with the allowance fixed) ended SIGNOFF PASS, and its figures
became the baseline in ``signoff.csv``, from which the rows of ECO 1's
retired configuration were taken out:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=40143 die_area_um2=33035 core_area_um2=31388
     cell_area_um2=6955 wire_length_um=4.2584e+05 power_mw=91.034
     setup_slack_ns=0.030799 hold_slack_ns=0.003838 timed_endpoints=39448 ...
   SIGNOFF PASS attribute_setup: 29 passed; not applicable: frozen, antenna,
     levels, faults, record

Every project check of ``make signoff-own`` passed in the same run: the
floorplan and scan targets, the pin map, the spare check (79 groups, 17.4 um
worst reach) and its seven damaged copies, the views check and its four
damaged copies, the SLVT share (27.7%), the clock report, 12 of 12 setup
stages, the scan shift (16 chains, 1,956 bits, 0 errors), the four-state
reset and its two fault cases, the position check at four and five lanes
and its fault case, and the testbench's two fault cases. The views damage
case had first stopped on the new Liberty, whose ``tri_valid`` setup values
gain a digit when raised; the script was fixed in commit 71b8f62.

``.ci/run`` was run on a fresh clone of commit d2d20f2 with a bare
environment and no HOME (run ci-14). It passed in 5 minutes 40 seconds:
the function checks with coverage and mutants, the late-sampling fault, the
reset and position checks, the layout to global placement, the equivalence
proof of the placed netlist (EQUIVALENT) and its fault case, the floorplan
and spare checks and the early sign-off. The clone did not stand beside the
specification's lock, so the lock check was not applicable there.

``make release SIGNOFF_JOBS=12`` was run as one command on a fresh clone of
commit 080fb57, the release commit of release 2.0, beside the
specification's lock, with an empty build folder (run release-2.0). It
synthesized the RTL, made the layout to GDS, built the views, ran the
sign-off command with the release bars and then the project's checks. It
started at 05:13:22 and ended at 05:31:41 UTC on 2026-12-22, 18 minutes.
The sign-off run ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=40143 die_area_um2=33035 ... power_mw=91.034
     period_ns=0.943 setup_slack_ns=0.030799 hold_slack_ns=0.003838 ...
   SIGNOFF PASS attribute_setup: 30 passed; not applicable: frozen, antenna,
     levels, faults

Every project check passed after it, as in signoff-r20b: the spare check
and its seven damaged copies, the views check and its four, the SLVT share
(27.7%), 12 of 12 setup stages, the scan shift (1,956 bits, 0 errors), the
reset check and its two fault cases, the position check at four and five
lanes and its fault case, and the testbench's two fault cases (late: 1 of 1
runs fail; without facing: 4 of 4). The release bars left nothing open, and
``signoff/pending`` holds no row. The final DEF (46cdc2f5a4b6), netlist
(f87a6b5e6e4c), LEF (d0f1af546f4a) and both Liberty files (f19cac03a571 SS,
49ffd913088b FF) equal those of route-r20a and signoff-r20b; the GDS
differs in its dates only, as in earlier releases. Commits after 080fb57
change documents and records only.

15 Release 2.1
==============

Release 2.1 gates the twelve macro clocks (``release21.rst``). The power
goal of 82.6 mW stands in ``signoff/attribute_setup.toml``.

signoff-r21a (layout route-r21j, commit d5a39fd) ended SIGNOFF PASS at
75.57 mW, and ``make signoff-own`` failed at the spare check: one lane
register lay 23.9 um from the farthest cell of its nearest group.
signoff-r21b (route-r21l, commit 23b940d) ended SIGNOFF PASS, and
``make signoff-own`` failed at the SLVT share, 33.4 % of the logic cells.

signoff-r21c (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on
route-r21m, commit 6838344, after ``make views-update``) ended SIGNOFF PASS
with every project check of ``make signoff-own`` passing, and its figures
became the baseline in ``signoff.csv``:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  power        3 of 3 items passed, 769 s
   figures: ... synth_cells=39502 die_area_um2=33035 core_area_um2=31388
     cell_area_um2=6863.9 wire_length_um=4.2012e+05 power_mw=74.995
     setup_slack_ns=0.045487 hold_slack_ns=0.003516 timed_endpoints=39532 ...
   SIGNOFF PASS attribute_setup: 29 passed; not applicable: frozen, antenna,
     levels, faults, record
   PASS spare-check: 89 groups, every register within 20.0 um of each cell
     of a group with a spare flop on its clock
   slvt_share   30.0 %  (limit 32 %)
   PASS reset-check: 310 cycles, 8038 checks, 0 errors
   PASS gate-check: 12 macros, every clock edge on an enabled cycle

Its hold at FF, +3.5 ps on a scan link into a spare flip-flop, lies 0.3 ps
under release 2.0's +3.8 ps.

signoff-r21d (the same command on route-r21n, commit f4240a6, after
``make views-update``) ended SIGNOFF PASS, and its figures replaced the
baseline; the run was stopped during ``make signoff-own``, whose checks
were not run on this layout:

.. code-block:: text

   figures: ... synth_cells=39502 die_area_um2=33035 core_area_um2=31388
     cell_area_um2=6865 wire_length_um=4.2012e+05 power_mw=74.996
     setup_slack_ns=0.045487 hold_slack_ns=0.005218 timed_endpoints=39532 ...
   SIGNOFF PASS attribute_setup: 29 passed; not applicable: frozen, antenna,
     levels, faults, record

``.ci/run`` was run on a fresh clone of commit 3a8da33 with a bare
environment (run ci-15), beside a sign-off run on the same machine. It
passed in 13.0 minutes (780 s).

``make release SIGNOFF_JOBS=12`` was run as one command on a fresh clone of
commit 4a4ad63 beside the specification's lock, with an empty build folder
(run release-2.1). It synthesized the RTL, made the layout to GDS, built
the views and ran the sign-off command with the release bars, which ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=74.996 period_ns=0.943 setup_slack_ns=0.045487
     hold_slack_ns=0.005218 timed_endpoints=39532 ...
   SIGNOFF PASS attribute_setup: 30 passed; not applicable: frozen, antenna,
     levels, faults

The project checks that follow in the same command all passed: the spare
check (89 groups) and its seven damaged copies, the views check and its
four damaged copies, the SLVT share (30.0 %), the scan shift (16 chains,
1,952 bits, 0 errors), the reset check and its three fault cases, the gate
check, its fault case and its mutant case, the position check at four and
five lanes and its fault case, and the testbench's four fault cases. The
command ended with exit 0 after 34.6 minutes (2,074 s).

16 Release 2.2
==============

Release 2.2 is the 1.12 GHz grade (``release22.rst``). The goal of
``period_ns`` at most 0.893 stands beside the power goal in
``signoff/attribute_setup.toml``.

signoff-r22a (the sign-off command on a copy of route-r22b, configuration
of commit 4409e17) passed every check but the rebuilt views, which were
still those of 943 ps, and the record, whose figures had moved.

signoff-r22b (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on
route-r22d, commit 3c9f877, after ``make views-update``) ended SIGNOFF
PASS with every project check of ``make signoff-own`` passing, and its
figures became the baseline in ``signoff.csv`` (commit 3b1f5af).
``make signoff-power-943`` on the same layout (power-943-r22d) read 75.42
mW at 943 ps.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  power        3 of 3 items passed, 355 s
   SIGNOFF PASS attribute_setup: 29 passed; not applicable: frozen, antenna,
     levels, faults, record
   signoff-own: all 20 checks passed

``.ci/run`` was run on a fresh clone of commit 3b1f5af with a bare
environment (run ci-16), beside the release run on the same machine. It
passed in 5.4 minutes (327 s).

``make release SIGNOFF_JOBS=12`` was run as one command on a fresh clone of
commit 3b1f5af beside the specification's lock, with an empty build folder
(run release-2.2). It synthesized the RTL, made the layout to GDS, built
the views and ran the sign-off command with the release bars, which ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=40472 die_area_um2=33035 core_area_um2=31388
     cell_area_um2=7030.4 wire_length_um=4.2646e+05 power_mw=77.979
     period_ns=0.893 setup_slack_ns=0.02924 hold_slack_ns=0.006728 ...
   SIGNOFF PASS attribute_setup: 30 passed; not applicable: frozen, antenna,
     levels, faults
   signoff-own: all 20 checks passed

The rebuilt DEF and netlist are byte for byte those of route-r22d. The run
took 21.8 minutes.
