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
