=====================================
Routing of the attribute setup block
=====================================

1 Run
=====

The placed 4-lane block was taken through the clock tree, global and
detailed routing with their repairs, fill, the final step and the GDS merge
(``make layout-route``), with four threads, both corners loaded in every
repair, and the functional and shift modes from the clock tree on. The steps
after placement take about ten minutes. The figures of the final run (the
flow of commit 0a3d8c9, RTL of commit 6ee2236) are given below. Slacks are
from the flow's own extraction, one corner a session.

==================================  ===================================
Figure                              Value
==================================  ===================================
setup, SS, func / shift             +14.2 ps / +5,448 ps, TNS 0
setup, FF, func / shift             +227.9 ps / +5,684 ps
hold, SS, func and shift            +8.6 ps, 0 failing endpoints
hold, FF, func and shift            +3.7 ps, 0 failing endpoints
clk_core insertion, SS / FF         346.3 ps / 233.7 ps (limit 350)
clk_axi insertion, SS / FF          312.0 ps / 210.6 ps (limit 420)
clk_core skew, SS / FF              49.0 ps / 32.2 ps (limit 80)
detailed route violations           0
antenna violations                  0 (the kit has no rules)
standard cells (no taps, fill)      105,944
SLVT share                          13.0%
vias                                1,090,325
setup stages at SS                  13 of 13 positive, 85.3% to 92.6%
                                    of the period used
==================================  ===================================

The picture ``route.png`` shows the routed block with the supply wiring left
out. It now shows the block of release 1.1 (run route-final), drawn again
from that layout.

2 Clock tree
============

The first tree used the stock LVT buffers below a trunk of four LVT
``BUFx24``. It reached 359 to 381 ps at SS on estimated wires, over the
limit, because the trunk alone took 151 ps to the root and the position
table's gated branches another 230 ps:

.. code-block:: text

     5   36.36   35.55   41.52  151.08 ^ clock_trunk_3/Y (BUFx24_ASAP7_75t_L)
     1    1.21   18.74   20.19  242.82 ^ u_position_table.g_entry[250].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
    15   19.92   32.44   48.52  378.45 ^ clkbuf_leaf_5__028467_/Y (BUFx12_ASAP7_75t_L)

Three trunk buffers instead of four gave 369 ps, and an SLVT trunk and tree
322 ps, on estimated wires. The routed tree reads 346.9 ps at SS, so the
limit is met with 3 ps to spare. The latest sinks are position-table
registers behind their clock gates, whose branches run at slews of 44 to
63 ps between the gate and the leaves. Routed clock wires add about 30 ps to
the estimate of the tree step. The 440 um of the plan's estimate is about right
(pin to root 229 um, root to the farthest sink 214 um).

Building the tree on the root net and on every clock gate's output
(``-clk_nets``) left each gated branch as a tree of its own, 50 to 170 ps
behind the rest, so the tree builder is given the clock port and keeps the
fixed trunk instead.

3 Hold
======

Both modes are repaired at both corners. Without the shift mode the flow
would leave the scan shift paths untimed. Those paths dominate: a chain link
between two position-table entries crosses two gated branches and carries
their skew and the OCV derates of both, for example:

.. code-block:: text

                        -21.77  235.02   clock reconvergence pessimism
                          6.89  241.90   library hold time
                                 -4.57   slack (VIOLATED)

The results of the attempts are given below (endpoints that miss hold in
either mode at either corner after the tree, before repair, and the cells
that hold repair added at the tree).

===================================  ==========  ==========  ===============
Attempt                              Endpoints   Hold cells  Scan wire (um)
===================================  ==========  ==========  ===============
LVT tree, buffers                    11,642      18,542 *    41,229
SLVT tree, buffers                   9,002       18,613 *    41,229
SLVT tree, chains reordered by leaf  2,395       9,017       326,352
SLVT tree, delay cells freed         8,893       18,313      41,229
===================================  ==========  ==========  ===============

An asterisk marks a repair that stopped at its buffer limit with hold still
missed (-23 ps at an AXI input). Reordering each chain so that the
flip-flops of one leaf follow each other cut the misses by three quarters,
but the chain wire grew eightfold and the global route overflowed on 29,818
gcell edges, so it was dropped. A reorder within a window of 16 places kept
the wire at +38% but removed only a fifth of the misses. The flow keeps the
chains as stitched and frees the delay cells for hold repair, which then
closes hold. Repair on global routes added 2,299 hold cells and the repair
on extracted wires 2,245, for 68 and 27 endpoints, because the repair also
pads ends that meet hold narrowly.

4 Routing
=========

The first routed block had six shorts and six spacing faults at the seams of
the stacked parameter banks, and the final step's extraction stopped on
them:

.. code-block:: text

   violation type: Short
       srcs: net:_027760_ net:VSS
       bbox = (120.5760, 44.2080) - (120.6010, 44.2320) on Layer M4
   [ERROR RCX-0577] 3 faults of the layout; no parasitics are kept.

The net is ``rd_out[0]`` of the upper bank, whose pin lies 24 nm beside the
bank's lowest ground bar and was reached through the bank below. The banks
of a column now stand 2.16 um apart, as the lowest bank stands from the core
edge, and the route is clean. The repair on extracted wires changed the
timing as given below.

===================  ==========  ==========  ==========  ==========
Extracted            Setup SS    Hold SS     Setup FF    Hold FF
===================  ==========  ==========  ==========  ==========
after routing        +15.3 ps    +4.0 ps     +227.2 ps   -4.7 ps
after the repair     +15.3 ps    +9.6 ps     +227.2 ps   +2.0 ps
===================  ==========  ==========  ==========  ==========

5 Checks
========

The sign-off command's slack, electrical and clocks checks were run on the
previous run's block, whose tree differed only in the size of the SRAM leaf
drivers (``--only slack,electrical,clocks``). Slack and electrical
passed: worst setup +29.9 ps at SS and worst hold +2.6 ps at FF in both
modes, 36 of 36 and 13 of 13 items, where the flow's own extraction read
+21.0 and +2.1 ps. The clocks check failed 2 of 16 items, the clock pin slew
at TT:

.. code-block:: text

   fail slew/func/TT: 61.234 ps (at most 60), u_param_buffer.g_bank[5].bank_wdata[60]$_DFFE_PP_/CLK; 6 of 27375 pins over

Those six registers share the leaf on which bank 5's clock pin was hung, a
``BUFx6f`` driving 28 pins over 42 um of wire. The leaf drivers that take an
SRAM clock pin are now raised to ``BUFx12f``, the same pin reads 52.8 ps at
SS in the flow's extraction, and the clocks check passed on the final block
(16 of 16 items, ``--only clocks``).

The scan check on the final database found all 16 chains intact through the
hold cells, all 27,375 flip-flops on exactly one chain and ``scan_en`` at every
SE pin. It was seen failing once, with 54,658 faults, when it read the
escaped names of ``scan_chains.txt`` as a Tcl list. The clock report passed
at SS and FF on the tree and on the routed block. The setup stage report on
the routed block at SS has all 13 stages with positive slack (+15.0 ps at
A+4 to +58.2 ps at A+6), but its used-time column reads 120% to 127% of the
period there, because the path's source clock latency that it subtracts does
not hold the tree's latency in this tool, so the floor of 60% is not judged
on the routed block.

The stage report's used-time column then read 120% to 127% of the period on
the routed block, because the path's source latency that it subtracted left
out the propagated tree. It now reads the clock's arrival at the launching
register's clock pin, and the routed stages use 85.3% to 92.6%.

6 Scan chain ends
=================

Setting both corners for the whole flow changed the placement, and the
floorplan check then faulted chains 0 to 3, which started and ended about
290 um from their pins. Their end flip-flops (counters of the register block)
had been stitched in the south after the first global placement, which
ignores the pins, and moved north in the final one. The chains are now
stitched after the global placement with pins, every pin is placed again so
that the scan pins follow the chain ends, and each row band of a chain is
halved at its own median, so that a chain beside a bank column also ends in
the south. The figures are given below.

=============================  ==========================  ======================
Stitch                         Chain ends from their pins  Floorplan check
=============================  ==========================  ======================
after the first placement      up to 292 um (4 chains)     4 faults
after global placement         up to 148 um (10 chains)    10 faults (pins placed
                                                           before the chains)
with pins placed again         up to 179.5 um (chain 12)   1 fault
with bands halved at median    up to 43.4 um               passes
=============================  ==========================  ======================

The chain of the clk_axi registers is held to its sideways offset only, since
those registers sit with the AXI block in the northwest.

7 Not run
=========

The insertion delay at SS has 3.7 ps of margin, and sign-off's extraction
may read it a few picoseconds higher. The equivalence proof of the routed
netlist is left to the sign-off command's equiv and rtl checks. The figures
of the whole sign-off run are in ``signoff.rst``.
