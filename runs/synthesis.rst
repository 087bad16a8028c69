======================================
Synthesis of the attribute setup block
======================================

1 Run
=====

The block was synthesized with 4 and with 5 lanes (``make synth-lanes``) from
the RTL of commit 6ee2236, against the functional constraints at 943 ps. The
cells are the SS corner's LVT and SLVT cells of ASAP7, and the ten fakeram
macros are read from their typical views. Both netlists were then proved
equal to the RTL (``make equiv-synth``, with ``LANES=5`` for the second).

The figures of both lane counts are given below. Cells are the standard cells
of the netlist, buffers and ties included and macros left out, and the SLVT
share is measured on them by ``scripts/slvt_share.py``. The area includes the
macros (8,943.6 um2). The estimated slack is the synthesis estimate of the
layout (wires, clock tree and port buffers), and the ideal slack is the worst
path with ideal clocks and wires by fan-out alone, before any repair.

=====  ======  =========  ==========  ==========  =========  =========  =====
LANES  Cells   Registers  Cell area   Area        Estimated  Ideal      SLVT
                          (um2)       (um2)       slack      slack
=====  ======  =========  ==========  ==========  =========  =========  =====
4      71,133  27,375     13,128.9    22,072.5    +3 ps      -94 ps     11.5%
5      73,462  27,466     13,392.6    22,336.2    +4 ps      -200 ps    13.3%
=====  ======  =========  ==========  ==========  =========  =========  =====

The lines of the synthesis log that give the estimate are:

.. code-block:: text

   LANES 4: 71143 cells, 27375 of them registers, area 22072.5; the clock of
            943 ps is met with 3 ps to spare
   LANES 5: 73472 cells, 27466 of them registers, area 22336.2; the clock of
            943 ps is met with 4 ps to spare

The 27,375 registers of the 4-lane netlist are all DFFHQN cells (27,209 of
them DFFHQNx1), which take 61% of the cell area. The position table alone
holds 20,480 of them. The 280 clock gates of the RTL's wrappers and the
divider gate are kept.

2 Choice of LANES
=================

Five lanes add 2,329 cells (3.3%) and 264 um2 for a 6-cycle frame in place of
7, which the throughput target does not need. Both counts are well above the
planned 52,000 cells, because the flip-flop position table is 29% of the
netlist. Four lanes are nearer the plan, so LANES stays at 4. Either count is
within the specification's limit for the synthesized netlist (156,000
cells).

3 Effort
========

The first runs at the default effort missed the clock by the estimate. The
latest path ran from the record-write step select in ``setup_back``
(``at_cycle[14]``) through the last adder into the data pins of the triangle
buffer macros, 37 cells deep. High effort rebuilt that path and met the
clock on the same RTL, for 0.5% more cells, and it is now the default of the
build. The figures below are from the RTL before commit 6ee2236.

=============  ======  ==========  =========  =====  ===========
Effort         Cells   Area (um2)  Estimated  SLVT   Run time
                                   slack
=============  ======  ==========  =========  =====  ===========
medium         72,353  22,118.3    -108 ps    18.1%  about 1 min
high           72,722  22,164.6    0 ps       14.4%  about 3 min
=============  ======  ==========  =========  =====  ===========

4 Checks
========

Each netlist was proved equal to the RTL by the equivalence checker in under
2 minutes, with ``scan_en`` held at 0 and without the ``scan_out`` port. The
layout flow was then run on the 4-lane netlist to global placement, and its
netlist there, with all 27,375 flip-flops swapped to SDFH and stitched into
16 chains, was proved equal to the RTL in the same way in 1 minute 43
seconds (``make equiv``).

The sign-off command's early run passed on the synthesized netlist and on a
DEF after global placement with the chains stitched. In both, the
constraints of the two modes meet the specification's limits, every endpoint
and port is constrained, and every exception has a reason and matches a
path. The lines of the second run are:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 684 s
   PASS  constrained  19 of 19 items passed, 686 s
   PASS  sdc          20 of 20 items passed, 688 s

The following was not checked. No layout of the 5-lane netlist was made. The
slacks are estimates before placement, and the macros' timing rests on their
typical views, so all timing figures here are estimates.
