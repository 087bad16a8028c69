=====================================
Spare cells of release 1.2
=====================================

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
