=======================================
Release 2.1: gated macro clocks
=======================================

1 Cause
=======

Release 2.0 draws 91.0 mW under the sign-off workload (run signoff-r20b,
routed block route-r20a), against 82.6 mW for release 1.3. Its power record
(*Release 2.0: the position table in SRAM*, section 5) traced the rise to
the two position macros. Every macro's clock pin toggles in every cycle, and
the typical Liberty of both macro kinds charges 1.345 pJ on each clock edge,
enabled or not, which is 2.85 mW a macro at 1.06 GHz. The macro clocks of
release 2.0 are not gated.

The cycles in which each macro reads, writes or idles were counted in the
sign-off workload (test ``workload``, seed 1, 2,824 cycles) by the gate
check's counting bench in its measuring mode, run beside the locked
testbench on the RTL of release 2.0 (commit f0c69fc). The share of enabled
cycles equals the static probability of each ``ce_in`` pin that the sign-off
power run read on the routed netlist (0.5531 for the banks and position
macros, 0.5492 for the record macros). The power of each macro is split
below from ``power/instances.tsv`` of signoff-r20b, with the clock pin's part
taken as its toggle rate times 1.345 pJ. The saving is that of a gate that
opens in the enabled cycles alone, 2.852 mW times the idle share, with the
macro's other power unchanged. Reads, writes and idle cycles are counts,
the rest milliwatts.

=================  ====  =====  ====  =======  =====  =====  =====  =====  ======
Macro              Read  Write  Idle  Enabled  Clock  Other  Fixed  Total  Saving
                                               pin    pins
=================  ====  =====  ====  =======  =====  =====  =====  =====  ======
bank 0             1170  392    1260  55.3%    2.852  0.152  2.0    5.004  1.275
bank 1             1170  392    1260  55.3%    2.852  0.148  2.0    5.000  1.275
bank 2             1170  392    1260  55.3%    2.852  0.158  2.0    5.010  1.275
bank 3             1170  392    1260  55.3%    2.852  0.172  2.0    5.024  1.275
bank 4             1170  392    1260  55.3%    2.852  0.151  2.0    5.003  1.275
bank 5             1170  392    1260  55.3%    2.852  0.149  2.0    5.001  1.275
bank 6             1170  392    1260  55.3%    2.852  0.171  2.0    5.024  1.275
bank 7             1170  392    1260  55.3%    2.852  0.194  2.0    5.046  1.275
position 0         1170  392    1260  55.3%    2.852  0.187  2.0    5.039  1.275
position 1         1170  392    1260  55.3%    2.852  0.200  2.0    5.052  1.275
record, 256x256    1161  390    1271  54.9%    2.852  0.299  6.0    9.151  1.286
record, 256x64     1161  390    1271  54.9%    2.852  0.148  2.0    5.001  1.286
all twelve                                     34.23  2.13   28.0   64.36  15.32
=================  ====  =====  ====  =======  =====  =====  =====  =====  ======

The other pins' part holds the leakage (0.129 mW a macro) and the internal
and switching power of the data, address and enable pins. The two cycles
before the reset reaches the enable registers are in no column, and the
enabled share is taken over all 2,824 cycles. Reads include the cycles that read and write
nothing useful, such as the first position read of a triangle word that is
not accepted. The macro pin's own wire and the tap inverters (0.28 mW for
all twelve taps) are in the clock tree's figure, not in the macros'.

The enabled share depends on the workload. The two other long runs of the
testbench are given below (same counting, RTL of release 2.0).

==================  ===============  ===============  ===============
Run                 Banks            Position macros  Record macros
==================  ===============  ===============  ===============
workload, seed 1    55.3%            55.3%            54.9%
inorder, seed 2     34.2% to 34.5%   54.9%            52.1%
random, seed 3      34.4% to 36.7%   42.1%            49.5%
==================  ===============  ===============  ===============

The workload keeps the banks busier than either other run, since every quad
of it fetches from all eight banks, so the saving under the sign-off
workload is the smallest of the three.

2 Decision
==========

Every macro idles in about 45% of the workload's cycles, and the clock pin
is 2.85 of its 3.0 to 3.2 mW of modelled power, so all twelve macros are
gated. Each wrapper (``sram_256x64``, ``sram_256x256``) takes its macro's
clock through the project's ``clock_gate``, whose enable is the macro's chip
enable and whose SE pin is ``test_mode``. Every chip enable is already
formed from registers and the registered core reset (the bank registers,
the position reads' stage registers and held write, the record write stage
and the plane request register), so the gate needs no enable of its own and
opens in exactly the cycles in which its macro reads or writes. The chip
enable stays on the macro, so a gate that opens too often costs power but
no access.

The expected block power under the sign-off workload is 91.0 - 15.3 = 75.7
mW, plus the twelve gates, whose clock pins toggle in every cycle as the tap
inverters did (about 0.3 mW together). The goal of release 2.1 is 82.6 mW,
release 1.3's figure. The Liberty of both macros is typical only and
charges the clock pin's energy on every edge. A compiled SRAM that stops
its own clock when not enabled would draw less in idle cycles than this
model, so the saving is an estimate on the kit's model and would be smaller
on such a memory.

3 Design and flow
=================

The RTL change (commit 68d6f64) puts ``clock_gate`` in both macro wrappers,
with the chip enable as its enable and ``test_mode`` at its SE pin. The
flow (commit 2931071 and the settings after it) finds each macro clock pin
on the gated clock of a gate of its own, takes the gate's clock pin off the
clock net before the tree is built, and builds the macro's tap with the
gate as its last stage, resized to an ICGx8DC_SL beside the macro pin. Gate
cloning leaves the macro gates alone. The macro clock report
(``4_cts_sram_clock_*.rpt``, ``6_final_sram_clock_*.rpt``) gives each
macro's pin arrival, the mean arrival of the registers that launch into it,
the lead, and the gate's enable checks, and it stops on a macro whose clock
passes no gate, or whose gate has another enable than the chip enable or
another SE than ``test_mode``. It stopped on release 2.0's tree, which has
no macro gates.

The ICGx8DC is about 15 ps slower at FF than the tap inverter it replaces,
so the taps start at the root net or at the trunk net ahead of the root
buffer, with one or two buffers beside the tree. Release 2.0's taps, two
inverters one buffer below the root, came 32 ps late with the gate in them
at the tree step (worktree trial). Each macro must lead its launching
registers at FF by at least release 2.0's lead, and no macro may come so
early at SS that the skew over all sinks passes release 2.0's 70.4 ps. The
tree of release 2.1 clocks the banks' launching registers up to 8 ps
earlier than release 2.0's did, which left banks 3 and 4 no arrival that
met both. Those registers (address, data, enable and write of each bank,
which launch into nothing else) therefore take their clock through one
BUFx16f on each leaf net, and a lag comes out again where the leaf's latest
register would pass the latest flip-flop without a lag, less 1 ps. In
route-r21l 11 of the 43 leaf nets kept their lag. The spare plan keeps a
lattice point unless each of its registers has another group within 2 um,
because the setup repair after placement moved one register by 13 um, out
of the spare reach, in every layout up to route-r21j.
After the route repairs a scripted step (``vt_recover.tcl``) swaps SLVT
logic cells with 100 ps or more of setup slack at SS to their LVT twins
until the SLVT share is 30 %, since the repairs on these layouts left 31.7
to 35.9 % (section 4).

4 Layouts
=========

Every layout below ran from a commit on main with ``make layout-route``
(four threads, about 4 minutes each), and the figures come from its own
reports: the skew over all ``clk_core`` sinks and the earliest macro from
``make layout-clock`` at SS, the lead from ``6_final_sram_clock_fast.rpt``
against release 2.0's lead of each macro (route-r20a, same report), the
setup stages from ``6_final_stages.rpt`` and the hold cells from
``6_final_hold_cells.rpt``. Lead short gives the macros under release
2.0's lead, with the shortfall in ps.

==========  =======  =====  ========  ============================  =====  =====  =====
Run         Commit   Skew   Earliest  Lead short at FF              A+1    A+2    Hold
                     (ps)   macro                                   (ps)   (ps)   cells
==========  =======  =====  ========  ============================  =====  =====  =====
route-r21a  2931071  75.4   172.0     banks 3, 4 (0.3, 1.8)         +65.7  +45.8  616
route-r21b  561d6d8  81.2   164.7     six banks, up to 8.7          +59.2  +51.2  731
route-r21c  c962a33  100.6  176.2     position 1, record 256x64     +54.8  +38.5  858
                                      (0.6, 1.3)
route-r21d  3c2679b  81.5   170.7     none                          +70.4  +56.1  673
route-r21e  0646027  79.1   173.3     none                          +74.6  +64.2  816
route-r21f  8e6a657  76.5   174.1     banks 0 to 2, position        +58.7  +46.5  731
                                      macros, up to 3.8
route-r21g  1521fc8  72.4   175.8     six banks, up to 6.0          +63.0  +53.0  617
route-r21h  f4e8ddc  71.5   174.4     banks 3, 6 (4.3, 0.2)         +72.6  +65.9  569
route-r21i  99c5a83  69.8   175.9     banks 2, 3, 6 (1.0, 4.9,      +53.6  +34.5  525
                                      1.5)
route-r21j  d5a39fd  70.1   174.6     none                          +69.2  +65.7  731
route-r21k  3c63775  70.3   175.4     bank 6 (0.1)                  +47.5  +46.9  487
route-r21l  23b940d  69.9   175.7     none                          +57.2  +49.1  484
route-r21m  6838344  69.9   175.7     none                          +57.1  +49.1  484
route-r21n  f4240a6  69.9   175.7     none                          +57.1  +49.1  498
==========  =======  =====  ========  ============================  =====  =====  =====

What each run changed and showed:

- route-r21a took the taps of the worktree trial. Banks 3 and 4 came short
  and the earliest bank, at 172.0 ps, took the skew to 75.4 ps.
- route-r21b moved the taps of the earliest and the short macros. The rows
  share the root and trunk nets, so every macro moved, by up to 20 ps.
  The two runs showed that this tree leaves a bank almost no arrival that
  meets both its lead and the skew.
- route-r21c lagged every bank register by a BUFx2, which delayed them by
  31.6 ps at SS and made them the latest sinks (276.8 ps).
- route-r21d and route-r21e lagged them by a BUFx6f and a BUFx12f. Every
  lead was met, but a lagged leaf that was late already set the latest
  sink (252 ps).
- route-r21f lagged banks 3, 4 and 7 only, and the others came short.
- route-r21g took a lag out where its leaf would pass a fixed 246 ps, which
  took out all 46, since the tree step's late arrivals lie above the routed
  means.
- route-r21h and route-r21i compared each leaf with the latest flip-flop
  without a lag in the same session. The BUFx8 lag read about 20 ps in the
  tree step's estimate, so only 6 lags stayed.
- route-r21j lags by a BUFx16f and kept 25. Every macro leads by at least
  release 2.0's lead, and the skew is 70.1 ps. Its sign-off run
  (signoff-r21a) ended SIGNOFF PASS at 75.6 mW, but the project's spare
  check failed: the setup repair after placement had moved one lane
  register by 13 um, 23.9 um from the farthest cell of its nearest group
  (reach 20 um). All runs up to route-r21j shared that placement.
- route-r21k keeps more spare lattice points (89 groups, 1,335 cells, worst
  reach 18.1 um). The new placement left bank 6 0.1 ps short.
- route-r21l takes a lag out only 1 ps under the latest flip-flop without a
  lag (11 of 43 stay). Every macro leads by at least release 2.0's lead and
  the skew is 69.9 ps. Its sign-off run (signoff-r21b) ended SIGNOFF PASS,
  but the project's SLVT check failed at 33.4 % of the logic cells, over
  the specification's 32 % (route-r21j 35.9 %, route-r21k 31.7 %, release
  2.0 27.7 %): the repairs size paths up in SLVT, and the tree with the
  gates left more repair to do.
- route-r21m adds a step after the route repairs that swaps SLVT cells with
  100 ps or more of setup slack to their LVT twins (same outline and pins)
  until the share is 30.0 % (1,625 cells swapped, 109 put back under a
  floor of 60 ps). The clock tree is untouched: every arrival, lead and
  skew equals route-r21l's, and the worst setup at SS stays at +35.3 ps.
  Its sign-off run (signoff-r21c) ended SIGNOFF PASS at 74.99 mW with
  every project check passing, but read +3.5 ps of hold at FF, 0.3 ps
  under release 2.0's, on a scan link into a spare flip-flop that the
  flow read at +5.1 ps or more.
- route-r21n lets the scripted hold repair at FF alone aim at 7 ps in place
  of 5 ps. It added 14 hold cells (498), the flow reads +7.1 ps at FF, and
  every clock figure equals route-r21m's. Its sign-off run (signoff-r21d)
  ended SIGNOFF PASS at 75.00 mW with hold at FF +5.2 ps. It is the layout
  of release 2.1.

5 Macro clocks
==============

The macro clock pins of route-r21n (equal to route-r21l's and route-r21m's) are given below beside those of release
2.0 (route-r20a), as the mean of early and late arrival in ps. The lead is
the mean arrival of the registers that launch into the macro less the
macro's own. Enable setup is the slack of the gate's clock gating check at
SS and enable hold that at FF, each with the gate's own clock arrival.

================  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======
Macro             2.0    2.1    2.0    2.1    2.0    2.1    2.0    2.1    Enable  Enable
                  SS     SS     SS     SS     FF     FF     FF     FF     setup   hold
                  pin    pin    lead   lead   pin    pin    lead   lead   (SS)    (FF)
================  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======
bank 0            186.3  180.2   48.6   54.4  126.4  120.9   33.5   42.8   259.6   135.7
bank 1            182.8  181.7   49.9   49.3  125.0  122.3   32.9   36.1   342.3   109.1
bank 2            188.4  182.6   50.3   54.0  128.0  123.1   33.1   37.1   455.4   101.9
bank 3            183.9  187.4   55.3   50.4  125.9  124.8   37.6   38.7   462.2   100.3
bank 4            182.3  185.1   54.8   49.5  123.4  123.4   38.4   40.1   241.9   166.1
bank 5            185.9  182.4   48.4   50.5  127.2  122.7   31.7   38.1   328.0   114.3
bank 6            184.5  179.3   55.1   52.6  124.8  121.2   35.7   38.0   439.8   111.2
bank 7            195.0  177.2   46.2   52.4  133.2  122.9   31.8   34.9   446.5   110.0
position 0        196.4  180.5   43.4   48.3  134.3  125.2   28.4   32.8   249.3   149.6
position 1        187.5  175.7   52.9   52.8  127.2  118.9   35.9   39.0   261.3   143.1
record, 256x64    193.9  179.8   46.7   49.8  134.0  123.6   29.2   34.1   235.0   158.8
record, 256x256   196.0  184.1   43.0   45.7  135.7  126.4   27.2   31.6   233.8   160.3
================  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======

No macro pin comes later than in release 2.0 at FF. At SS banks 3 and 4
come 3.5 and 2.8 ps later, which their read paths into the bank data
registers absorb (setup of the block at sign-off in section 7). Every lead
at FF is at least release 2.0's (by 1.1 to 9.3 ps). At SS five macros lead
by less than in release 2.0, by up to 5.3 ps (bank 4).
The worst enable path of the twelve gates has 233.8 ps of setup at SS (the
256x256 record macro) and 100.3 ps of hold at FF (bank 3). Stages A+1 and
A+2, which launch at the position macros, close at +57.1 and +49.1 ps,
against +29.4 and +31.4 ps in release 2.0, since the position macros are
clocked 12 to 16 ps earlier at SS.

6 Checks
========

The locked testbench passes the gated RTL in all twelve runs (func-r21,
commit 68d6f64, with coverage and mutants), and the project's checks of the
gates are below, each seen to fail on its fault case.

======================================  ==========================================
Check                                   Result
======================================  ==========================================
``make gate-check`` (workload)          12 macros, 0 cycles apart, bank enables
                                        0 cycles against the write and grants
``make gate-check-fault``               the 256x256 macro's gate held open: 2,822
                                        edges for 1,551 enabled cycles, fails
``make gate-check-mutant``              survivor 110 of the mutant check: the
                                        testbench passes, the gate check fails
``make bench-faults`` late_gate         the 256x256 macro's gate one cycle late:
                                        4 of 4 named runs fail (plane response
                                        data)
``make bench-faults`` write_gate        its gate closed in write cycles: 4 of 4
                                        named runs fail
``make reset-check``                    twelve gate enables known from cycle
                                        R + 3 of power-up through both resets,
                                        8,038 checks, 0 errors
``make reset-check-gate-fault``         a gate enable kept unknown after reset,
                                        36 errors, fails
``make equiv`` (placed netlist)         equivalent; the twelve macro gates are
                                        not cloned and pair by name, the 232
                                        clones of the other gates are folded as
                                        before
======================================  ==========================================

The sign-off mutant check (func-r21) caught 30 of 30 mutants and 19 of 20
control mutants. Survivor 110 (``rtl/quad_fetch.sv`` line 210) adds a
stuck-at-1 term to the multiplexer that forms bank 0's ``grant_valid``, so
bank 0 reads address 0 in almost every idle cycle (2,810 enabled cycles of
2,824 in the workload against 1,562). It widens the chip enable and the
gate together, so no access changes and the edge count passes. A
miter of the original and mutated parameter write, parameter buffer and
quad fetch, with free inputs from the all-zero state, found a difference
at the bank 0 chip enable in the second cycle, so the mutant is not
equivalent. The gate check now holds each bank's enable to the parameter
write and the per-read grants of the quad fetch, which fails on the mutant
while the testbench still passes it (``make gate-check-mutant``). That
miter was run once to settle the question and is not kept as a check.

7 Before and after
==================

Release 2.1's figures come from route-r21n and its sign-off run
signoff-r21d (``make signoff`` with ``--record``, commit f4240a6), release
2.0's from route-r20a and signoff-r20b, release 1.3's from route-r12k and
signoff-r12k (*Release 2.0: the position table in SRAM*, section 6). Power
is the sign-off command's figure at TT under the sign-off workload, with
the specification's fixed macro power.

=====================================  ============  ============  ============
Figure                                 1.3           2.0           2.1
=====================================  ============  ============  ============
block power (mW)                       82.57         91.03         75.00
  clock tree                           5.29          5.23          5.38
  sequential                           11.02         9.85          9.66
  combinational                        12.02         11.60         11.06
  macros                               54.25         64.36         48.89
synthesized cells                      70,890        40,143        39,502
routed standard cells                  95,243        49,016        47,928
cell area, routed (um2)                18,164.3      6,955.0       6,865.0
die area (um2)                         47,703.4      33,034.8      33,034.8
setup at SS, sign-off (ps)             +31.1         +30.8         +45.5
hold at FF, sign-off (ps)              +4.9          +3.8          +5.2
hold cells                             1,709 (1.8%)  666 (1.36%)   498 (1.04%)
clk_core latest sink, SS (ps)          318.9         252.7         245.5
clk_axi latest sink, SS (ps)           -             223.1         234.1
skew, all sinks / registers, SS (ps)   73.5 / 41.0   70.4 / 23.7   69.9 / 28.5
static IR drop, worst rail             0.51%         0.89% (VSS)   0.92% (VSS)
DRC, sign-off deck and router          0, 0          0, 0          0, 0
SLVT share of routed cells             26.3%         27.7%         30.0%
setup stages                           13 of 13      12 of 12      12 of 12
=====================================  ============  ============  ============

The hold cells of route-r21n by class are in *Hold repair*, section 9.1.
The per-macro power is below, in mW with the fixed part included (2.0 from
section 1, 2.1 from ``power/instances.tsv`` of signoff-r21d). Each gate
takes 0.012 mW, 0.14 mW for the twelve, inside the clock tree's figure.

=================  =====  =====
Macro              2.0    2.1
=================  =====  =====
bank 0             5.004  3.726
bank 1             5.000  3.723
bank 2             5.010  3.729
bank 3             5.024  3.741
bank 4             5.003  3.725
bank 5             5.001  3.723
bank 6             5.024  3.741
bank 7             5.046  3.758
position 0         5.039  3.752
position 1         5.052  3.758
record, 256x64     5.001  3.709
record, 256x256    9.151  7.806
all twelve         64.36  48.89
=================  =====  =====

The macros gained 15.47 mW, close to the 15.32 mW that section 1
expected, and the block draws 16.04 mW less than release 2.0 and 7.57 mW
less than release 1.3. The cell parts fell by 0.7 mW with the SLVT cells
swapped to LVT and the fewer hold cells; the clock tree rose by 0.15 mW,
about the twelve gates' own power.

Hold at FF reads +5.2 ps at sign-off on route-r21n, 1.4 ps over release
2.0's +3.8 ps, on the write data of the 256x256 record macro. On route-r21m
it read +3.5 ps, on a scan link into a spare flip-flop that the flow read
at +5.1 ps or more, which the repair at FF aimed at 7 ps mended. The skew
over all sinks, 69.9 ps, is within release 2.0's 70.4 ps.

8 Not checked
=============

- The saving rests on the macros' typical Liberty, which charges the clock
  pin's energy on every edge. A compiled SRAM that stops its own clock when
  not enabled would gain less. Glitch power is left out by the sign-off
  power run.
- The taps and the bank registers' lag are tuned to this tree: a change of
  the placement moved macros by up to 20 ps (route-r21b), and the leads at
  FF stand 1.1 to 9.3 ps above release 2.0's. A new placement needs the
  macro clock report read again.
- The miter that showed survivor 110 not equivalent was run once and is not
  kept as a check.
- The fall of the data-input hold class from 348 to 190 cells was not
  traced register by register, and 196 hold cells lie on no traced wire.
- The integration at the GPU top with the new views has not been built.
