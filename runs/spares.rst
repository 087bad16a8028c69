===========
Spare cells
===========

1 Run
=====

Release 1.2 puts groups of spare cells into the base layers of the routed
block of release 1.1, so that a late fix can be made on the metal and via
layers alone (specification, section 12.7). The groups are created and
placed by ``flow/spare_cells.tcl`` after global placement, before the clock
gates are split and the chains stitched, and checked on the routed DEF by
``make spare-check``. The layouts of this job are listed below. Every layout
step ran with four threads. Route-r12k is the layout of release 1.2.

==========  =====================================================================
Layout      Change from the one before
==========  =====================================================================
route-r12a  93 groups on the lattice, placed by legalisation
route-r12b  bank clock taps two levels above the leaf, repairs on routes to 5 ps
route-r12c  inverters and buffers of other names at the ports kept from repair
route-r12d  bank clock taps at depth 3 below ``clock_root``
route-r12e  groups placed legally at once and held (FIRM)
route-r12f  the bank taps' nets renamed
route-r12g  groups drawn and counted by clock
route-r12h  spare flops join the chain of the strip they stand in
route-r12j  spare flops dealt in balanced shares, inside the chains' loops
route-r12k  the bank taps' nets renamed again (the name fix of route-r12f had
            been lost in a revert)
==========  =====================================================================

2 Results
=========

The figures of the routed blocks are given below beside release 1.1. The
hold figures are the flow's own, one corner a session. The hold record
(``hold.rst``, section 7) gives the hold cells by class, and the sign-off
record (``signoff.rst``, section 12) the sign-off figures of route-r12k.

==================================  ===============  ===============  ===============
Figure                              route-final      route-r12e       route-r12k
                                    (release 1.1)
==================================  ===============  ===============  ===============
spare groups                        0                93               94
spare cells                         0                1,395 (1.45%)    1,410 (1.48%)
spare flops, ``clk_axi``            0                6                6
farthest register from its group    -                18.2 um (any     18.4 um
                                                     clock)           (``clk_core``),
                                                                      5.8 um
                                                                      (``clk_axi``)
largest spread of a group           -                1.6 um           1.6 um
standard cells                      94,899           96,166           95,243
hold cells                          2,383            1,737            1,709
setup at SS (flow)                  +9.6 ps          +20.0 ps         +24.0 ps
hold at FF (flow)                   +2.2 ps          +5.2 ps          +5.1 ps
chain ends from their pins          60.1 um          59.6 um          60.0 um
``clk_core`` latest sink at SS      320.2 ps         327.0 ps         318.9 ps
skew over all sinks at SS           42.8 ps          69.4 ps          73.5 ps
clock tree power (flow estimate)    5.48 mW          5.45 mW          5.43 mW
==================================  ===============  ===============  ===============

The spare check of route-r12k reads:

.. code-block:: text

   spare cells       1410 of 95243 standard cells (1.48%)
   spare flops       188 (6 on clk_axi, 182 on clk_core)
   group spread      1.6 um at most
   worst reach       18.4 um on clk_core (u_plane_port.pl_rsp_data[259]$_DFFE_PP_ to spare_g076)
   worst reach       5.8 um on clk_axi (u_axi_regs.axi_rdata[31]$_DFFE_PP_ to spare_g007)
   utilization       49.6% with spares, 49.1% without
   PASS spare-check: 94 groups, every register within 20.0 um of a spare flop on its clock

3 What failed on the way
========================

- The first lattice searched its cover distance below its pitch, so the
  lattice's own gaps were filled by 97 extra groups (186 in all). Pitch and
  cover are now equal (18 um), and lattice points that cover no register
  alone are dropped.
- On route-r12d one group's cells had been pushed 6.2 um from its centre by
  legalisation, and the check failed. Groups are now placed legally at once
  and held.
- On route-r12b a remap of the repairs took the inverter off port
  ``tri_data[5]``, and the sign-off electrical check failed on a port
  without a buffer. The flow now keeps such a port cell like the stock port
  buffers.
- The bank clock tap of route-r12c took one bank's clock 24 ps ahead of the
  others, and the skew over all sinks reached 83.5 ps (``hold.rst``,
  section 7).
- Sign-off on route-r12e stopped at reading the netlist: the bank taps'
  instances and nets had one name, which the netlist reader refuses.
- An independent review of route-r12e (``doc/design_review.rst``, section
  6) found the AXI unit's 256 ``clk_core`` counters up to 37.3 um from a
  ``clk_core`` spare flop, and five damaged layouts that the check passed.
  Groups are now drawn and counted by clock, and the check traces clocks,
  chains and tie nets.
- With the spare flops in the cut of the chains, one chain of route-r12g
  ended 64.7 um from its pin (reach 61.8 um). Joined to the chain of the
  strip they stand in once the strips were cut (route-r12h), they left the
  core chains 1,822 to 1,845 long, and the floorplan and scan check, which
  holds them within one, failed. Dealt by x in balanced shares, a spare at
  the south edge became a chain's end 76.6 um from its pin (stopped at
  global placement). The spares now go inside each chain's loop where they
  add the least wire, never at an end: 1,833 or 1,834 flops a chain, ends
  at most 60.0 um from their pins.
- Route-r12j was laid out after a revert that also lost the bank taps' net
  names, and its sign-off stopped at reading the netlist again.
- A tap rule by arrival (the net nearest 40 ps ahead of the leaf) was run as
  route-r12i. It chose the same taps as route-r12h and gave 1,993 hold cells
  and +27.2 ps of setup at SS in the flow, but was not taken, since it
  chose no other tap on that tree and route-r12h was then in sign-off.

4 Not checked
=============

The spare check measures reach to a group's centre. The farthest cell of a
register's nearest group lay 19.7 um from it on route-r12e, measured once
outside the check. A gated clock on a spare flop and ``clk_axi`` spares far
from their registers fail the check's clock and reach rules, but have no
damaged copy of their own. Whether the groups hold what a given late fix
needs is shown only for ECO 1 (``eco1.rst``).

5 Reach to every cell and the AXI corner
========================================

From release 2.0 the spare check measures the reach from a register to each
cell of its nearest group, which is the group with a flip-flop on the
register's clock whose farthest cell is nearest. A group's cells lie up to
1.6 um from its centre, and a group stood up to 0.8 um off its anchor, so
with pitch and cover of 18 um a register at the edge of its cover could lie
20.4 um from a cell before it moved at all. Between global placement and the
routed block the registers moved 0.5 um at the median, 2.0 um at the 99th
percentile and 23 um at most. Pitch and cover are now 16 um, which leaves
about 2 um.

ECO 1 took 36 of its 38 cells beside the ``clk_axi`` registers (record of
ECO 1, section 2), where the AXI unit's three groups held too few inverters,
NOR2 and XOR2. Its take is given below by kind. The check now requires at least
these in the ``clk_axi`` groups that lie wholly within reach of a
``clk_axi`` register, and the AXI unit has five groups.

=========================  ==========  =====
Cell                       Check name  Count
=========================  ==========  =====
INVx2                      inv         9
BUFx2                      buf         2
BUFx4f                     bufx4       2
NAND2x1                    nand        1
NOR2x1                     nor         4
AOI21x1                    aoi21       2
OAI21x1                    oai21       2
AOI22x1                    aoi22       2
OAI22x1                    oai22       2
XOR2x1                     xor         4
AO22x1                     mux         2
SDFHx1 on ``clk_axi``      flop        4
all                                    36
=========================  ==========  =====

A spare flip-flop behind any clock gate but the divider gate now fails on a
rule of its own. The fault run has three more damaged copies: a spare
flip-flop clocked from a lane's clock gate, every ``clk_axi`` group moved
half the die's height away, and one ``clk_axi`` group's flip-flops put on
``clk_core``. Each fails on its own message, as the four older ones do.

Two layouts were routed. Route-s20a has the settings of release 1.3 and
route-s20b the new ones, run again from global placement. Their figures are
given below.

=========================================  ====================  ====================
Figure                                     route-s20a            route-s20b
=========================================  ====================  ====================
spare groups                               90 (70 lattice, 12    110 (93 lattice, 14
                                           dense, 8 cover)       dense, 3 cover)
spare cells                                1,350 of 96,518       1,650 of 98,333
                                           (1.40%)               (1.68%)
spare flops on ``clk_axi``                 6                     10
largest offset of a group from its anchor  0.8 um                1.3 um
farthest cell of the nearest group         19.8 um               17.9 um
(``clk_core``)
farthest cell of the nearest group         9.7 um                9.5 um
(``clk_axi``)
nearest group's centre (``clk_core``)      18.7 um               16.7 um
inverters, NOR2, XOR2 in the AXI corner    6, 3, 3               10, 5, 5
setup at SS (flow, final report)           +27.4 ps              -3.3 ps
spare check                                fails (AXI corner)    passes
=========================================  ====================  ====================

The spare check of route-s20b reads:

.. code-block:: text

   spare cells       1650 of 98333 standard cells (1.68%)
   spare flops       220 (10 on clk_axi, 210 on clk_core)
   worst reach       17.9 um on clk_core (u_position_table.g_entry[57].value[36]$_DFF_P_ to spare_g087_tie)
   worst reach       9.5 um on clk_axi (u_axi_regs.axi_rdata[1]$_DFFE_PP_ to spare_g009_xor0)
   AXI corner        5 clk_axi groups, inv 10 of 9, buf 5 of 2, bufx4 5 of 2, nand 5 of 1, nor 5 of 4, ...
   PASS spare-check: 110 groups, every register within 20.0 um of each cell of a group with a spare flop on its clock

Both layouts stopped at the scan check of the routed block, with 15 faults
each (chain ends up to 95.4 and 95.9 um from their pins, reach 61.8 um), so
the flow's own timing reports of the routed block were not written, and the
setup figures above come from the final report. The path of route-s20b
that misses by 3.3 ps runs from port ``vtx_valid`` through two hold buffers
to ``u_axi_regs.counter[2][28]``. The outline of release 2.0 (about 128 x
257 um) was not laid out, since the present macro placement does not fit
it. Scaled by the area outside the macros, it would hold about 57 lattice
groups at 16 um, some 75 groups (1,100 cells) in all. ECO 1 was not run on
the new groups, because it is now part of the sources.

6 Clock wires of an ECO with new flops
======================================

An all-layer ECO adds flops whose clock pins join existing leaf nets of the
clock tree, with no tree cell added, moved or resized. The ECO's layout step
lists those nets in ``eco_clock_nets.txt`` (one name a line), and ``make
clock-wires`` passes the list to the check. A listed net must keep every
start pin and start shape, gain at least one pin and one shape, and take new
pins only as inputs of instances that the base DEF lacks. Every other clock
net must stay exactly equal. With ``CLOCK_SINK_NETS=`` the check is the
exact one of ECO 1.

No ECO layout existed yet, so the check was run on a copy of the routed
square block's ``6_final.def`` made by
``tests/clock_wires/grow.py``. The copy holds one new ``SDFHx1_ASAP7_75t_L``
(``eco_sink_flop0``, 1.08 um beside ``u_axi_regs.axi_awready$_SDFF_PP0_``),
its CLK pin on ``clknet_leaf_0__07921_``, and one new M2 segment on that
net. The cases below were run with ``OUTLINE=square`` and ``ECO_RESULTS``
set to the copy's folder.

==============================  ======  ==========================================
Case                            Result  Message
==============================  ======  ==========================================
list names the grown net        pass    1 grown by new sinks alone
no list                         fails   pins differ, 1 shapes differ
list names another leaf net     fails   gained no pin, gained no shape, and pins
                                        differ on the grown net
base DEF against itself, list   fails   gained no pin, gained no shape
list names a data net           fails   listed, but not a clock net of both DEFs
new pin is the flop's QN        fails   is not an input of SDFHx1_ASAP7_75t_L
new pin of an old register      fails   on an instance of the reference DEF
list file missing, or a line    fails   no such file, not one net name
of two words
==============================  ======  ==========================================

The passing run reads:

.. code-block:: text

   clock nets        896 from clk_core, 48063 routed shapes
   grown net         clknet_leaf_0__07921_, new pins 1, new shapes 1
     pin    eco_sink_flop0 CLK
     shape  M2 ( 51813 178857 ) ( 52893 * )
   PASS clock-wires: 896 clock nets, 1 grown by new sinks alone, every other shape equal

``make clock-wires-fault`` damages the ECO's DEF with
``tests/clock_wires/damage.py``. It moved the first segment of the first
unlisted leaf net (``clknet_leaf_0__07928__split13``) by one site, which
failed with "2 shapes differ", and took one start shape (an M3 segment) off
the first listed net, which failed with "lost 1 of 59 start shapes". The
target also failed when a copy was expected to fail for another reason and
when the list file was missing. The tall block was not run, and the
check has not yet seen a real ECO layout or a list written by the layout
step.
