=======================================
Release 2.0: the position table in SRAM
=======================================

1 Change and runs
=================

Release 2.0 keeps the position table of 256 vertex slots {x, y, 1/w} in two
``fakeram_256x64`` macros in place of release 1.3's 20,480 flip-flops, 272
clock gates and 80-bit read multiplexer, with the function and port
behaviour of release 1.3 (*Attribute setup block: specification*, sections
4.2, 4.4 and 4.6). The outline is derived again from the synthesized area,
and the floorplan, clock tree, grid, scan chains, spare cells and hold
structure are laid out for it. ECO 1 of release 1.3 is folded into the
sources first, since the specification's lock holds release 1.3's testbench
and model. The position table's 16 group gates and 256 entry gates retired
with its flip-flops, and with them the group gate check (``make
gating-check``) and its fault case; the clock gates of the lanes, the
parameter-write collection and the quad fetch path stay.

The runs of the change are given below. Every layout step ran with four
threads.

================  =======  ===============================================
Run               Commit   What it is
================  =======  ===============================================
fold-bench        eee0c40  locked testbench on the folded RTL of 1.3
synth-r20         f7627de  first synthesis of the new RTL, 4 and 5 lanes
func-r20          f7627de  testbench, coverage and mutants on the new RTL
s20a, s20b        eee0c40  layouts of the folded RTL on the 1.x outline for
                           the spare check (*Spare cells*, section 5)
flow attempts     none     working copies of the layout scripts, not kept
route-r20a        54f2d55  the layout of release 2.0, to GDS
signoff-r20a      fd697ba  sign-off on route-r20a, failed structure and
                           record
signoff-r20b      b21d53b  ``make signoff SIGNOFF_FLAGS=--record`` on
                           route-r20a, SIGNOFF PASS
================  =======  ===============================================

2 First synthesis
=================

The RTL of commit f7627de was synthesized at SS with every register kept by
name (``make synth-lanes``, under a minute each). The position table alone
took 34,990 cells of release 1.3's netlist, and the new one has 40,143.

=====  ===================  ===================  ================  ==========
LANES  Cells, 2.0 (1.3)     Registers, 2.0       Cell area, 2.0    SLVT share
                                                 (um2)
=====  ===================  ===================  ================  ==========
4      40,143 (71,133)      6,958 (27,375)       5,355.3           23.6%
5      41,884 (73,462)      7,049 (27,466)       5,564.4           23.0%
=====  ===================  ===================  ================  ==========

The twelve macros add 10,517.6 um2. Timed in OpenSTA at SS without wires,
the front stages from the macro read to the determinant (A+1 to A+5) took
838, 841, 823, 782 and 773 ps, and the reciprocal's two 843 and 842 ps, so
every stage of the new schedule used more than 60% of the period before
placement. The locked testbench passed on the first RTL (15 of 15 items),
and coverage (100% of lines and branches) and mutants (30 of 30, control 20
of 20) passed in func-r20. Release 1.x's surviving mutant, in the hold
select of rw1, left with the code it lived in.

3 Outline
=========

The floorplan reads 5,553.4 um2 of cells where synthesis reports 5,355.3
um2 (release 2.1 traced the difference to the macros taken at their LEF area
from a total with their Liberty area; synthesis reads 5,553.4 um2 too,
*Attribute setup block: specification*, section 12.2), and with the scan swap's 507.2 um2 and the macros the core needs
31,279.7 um2 at 53%. The 2:1 die comes to 128.52 x 257.04 um (33,034.8 um2),
with a core of 124.20 x 252.72 um, 52.8% used at the outline. The estimate
before synthesis was about 33,000 um2. Release 1.x had 154.44 x 308.88 um
(47,703.4 um2). The outline is fixed with the RTL freeze at f7627de
(*Attribute setup block: specification*, section 12.3), and the project's
sign-off configuration holds the die area to 33,035 um2.

Every macro and pin fits the 2:1 outline, so the outline is set by the
area. The east side of release 1.x, four banks under the 84 um record
macro, needs 262.8 um against 252.72 um of core, so the record macros moved
to the north edge.

4 Layouts
=========

The layouts that decided the floorplan and the clock were made in the
layout scripts' working copy before commit 54f2d55 and were not kept. What
each showed, as the flow reported it, is given below.

====================================  =========================================
Attempt                               Result and decision
====================================  =========================================
record macros stacked with the banks  the core was 10.1 um too short; the
on the east side (1.x rule)           256x256 macro went to the northwest and
                                      the 256x64 one above the east bank column
banks standing on the south edge      chain ends of the south pins below them
                                      51 um away, at the check's limit; the
                                      banks stand 15 um above the edge
place density 0.62 (release 1.x)      the south edge west of the banks stayed
                                      empty and chain ends lay up to 85 um
                                      from their pins; density 0.50
macro taps at depth 3 (release 1.2)   the tree has three levels, so the taps
                                      came as late as the leaves and the
                                      macros missed hold on up to 300 inputs
                                      each; taps one buffer below the root
one buffer at each macro pin          skew over all sinks 81 to 89 ps; a tap
                                      of two inverters
repairs aiming at 0 ps of setup       the position reads closed at 10 ps of
                                      slack after routing; the repairs aim at
                                      20 ps, about 1,000 cells more
====================================  =========================================

route-r20a ran the committed scripts from the synthesized netlist to GDS
in 3 minutes 10 seconds, and its DEF equals, byte for byte, that of the
working copy's last run from an empty build folder (SHA-256 beginning
46cdc2f5a4b6). The flow's own reports read as below.

.. code-block:: text

   Timing of 6_final at slow, extracted wires
   mode    setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
   func         24.7          0.0        0       19.2          0.0        0

   Timing of 6_final at fast, extracted wires
   func        244.5          0.0        0        5.1          0.0        0

   cycle  step                                     ends     slack     used  share  result
   A+1    s0 and s1 read, differences to FP32       114      29.4    887.6  94.1%  ok
   A+2    s2 read, differences to FP32              178      31.4    885.0  93.8%  ok
   A+3    determinant products                       98      39.6    846.7  89.8%  ok
   A+4    determinant sum, zero test                 51      55.5    835.8  88.6%  ok
   A+5    determinant to FP32                        32      62.5    809.5  85.8%  ok
   A+15   add partial sum + h0y, record write       320      49.3    758.9  80.5%  ok
   12 stages, 0 missing the slack or the floor

The stage report names the position macros as the launch points of A+1 and
A+2 (*Setup stages*, section 2 gives the report's form).

5 Power
=======

The sign-off command's power of the workload run at TT is given below for
signoff-r20b beside release 1.3, whose base figures are those of release
1.2 (signoff-r12k).

=======================  ===========  ===========  ==========
Part                     1.3 (mW)     2.0 (mW)     Change
=======================  ===========  ===========  ==========
clock tree               5.29         5.23         -0.06
sequential               11.02        9.85         -1.17
combinational            12.02        11.60        -0.42
macros                   54.25        64.36        +10.11
block                    82.57        91.03        +8.46
=======================  ===========  ===========  ==========

The two macros' reads and writes cost more than the flip-flops and
multiplexer that they replace. The table's flip-flops stood behind group and
entry gates that opened only in a write, and its multiplexer switched only
in the three read cycles of a triangle, so the cell parts fell by only
1.65 mW. Each position macro takes about 5.06 mW, like a parameter bank: the
specification's 2 mW a macro, which the sign-off command adds, and the
kit's energy of 1.345 pJ on each edge of its clock pin, 2.85 mW at 1.06 GHz,
which the typical Liberty charges in every cycle whether the macro is
enabled or not, and a little on its other pins. The macros' clocks are not
gated. By the same Liberty a gate that stopped a position macro's clock in
the three frame cycles with no read or write would save about 1.2 mW a
macro; that was not tried.

6 Before and after
==================

The figures of release 2.0 come from route-r20a and signoff-r20b, those of
release 1.3 from route-r12k and signoff-r12k, whose base layers ECO 1 kept.

=====================================  ===================  ===================
Figure                                 1.3                  2.0
=====================================  ===================  ===================
synthesized cells                      70,890               40,143
routed standard cells                  95,243               49,016
cell area, routed (um2)                18,164.3             6,955.0
die area (um2)                         47,703.4             33,034.8
block power (mW)                       82.57                91.03
clock tree power (mW)                  5.29                 5.23
setup at SS, sign-off (ps)             +31.1                +30.8
hold at FF, sign-off (ps)              +4.9                 +3.8
hold cells                             1,709 (1.8%)         666 (1.36%)
clk_core latest sink, SS (ps)          318.9                252.7
skew, all sinks / registers, SS (ps)   73.5 / 41.0          70.4 / 23.7
static IR drop, worst rail             0.51%                0.89% (VSS)
DRC beyond a stock block, router       0, 0                 0, 0
SLVT share of routed cells             26.3%                27.7%
setup stages                           13 of 13             12 of 12
=====================================  ===================  ===================

The worst drop lies at the macro clock taps' inverters near the root, at
(53.2, 144.7) um. The sign-off drop analysis holds every M9 strap at the
supply over its whole length.

7 Not checked
=============

The attempts of section 4 were made in a working copy and are not
reproducible from a commit. The side-by-side run of the review is not a make
target. The block's power rests on the macros' typical Liberty and the
specification's 2 mW a macro, and glitch power is left out. The
integration at the GPU top, with the new LEF and the 80 um feed interval,
has not been built.
