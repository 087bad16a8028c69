==========================================
SRAM lead needs and the routed lead check
==========================================

1 Change
========

Each SRAM macro's tap is chosen at the tree step on the placement
estimate, against a need that was a constant per macro, release 2.0's
measured lead. Two things were open. A need of that kind has no meaning on
a new outline, and a routed lead met its need only through the spare of
its row, since the tree step's margin of 1.5 ps is less than the loss of
up to 2.7 ps that earlier trials saw after routing.

The tree step now derives each macro's need from the hold at its inputs at
FF against the SRAM input classes' budget (banks 50, position macros 25,
record macros 25 cells), and keeps release 2.0's lead as a floor on the
2:1 outline (``flow/sram_taps.tcl``). A step at the end of the route stage
(``flow/sram_leads.tcl``) times every routed lead at FF, moves the tap of a
short macro to a row that leads further, routes its clock nets again and
stops the flow on a macro that stays short. The rule and the step are
described in the flow's README (*Attribute setup block: layout flow*,
sections 8.1 and 9). Every run below used four threads.

2 Layout of the 2:1 block
=========================

Route-leads-a is ``make layout-route`` from commit 61b0860 in a build
folder that held synthesis and placement of the same commit. The tree step
and everything after it ran again. Its ``6_final.def`` is equal to that of
route-r22d byte for byte (``cmp`` found no difference), and so are its
``4_cts.odb`` and ``5_2_route.odb``. The tree step chose the rows of
route-r22d in the same rounds. The derived needs came to 4.2 to 31.1 ps,
under every floor but that of the 256x256 record macro (27.9 ps against
27.2 ps), and that need still left the macro's row as it was. No macro was
short after routing, so the new step left the database as routed.

The loss of every macro in ``5_route_sram_leads.rpt`` is given below in ps.
A negative loss is a routed lead over the estimate.

=========================  ======  =======  =====  ========  ======  =====  =====
Macro                      Need    Derived  Floor  Estimate  Routed  Loss   Spare
=========================  ======  =======  =====  ========  ======  =====  =====
bank 0                     33.5    26.6     33.5   37.9      37.4    0.5    3.9
bank 1                     32.9    26.1     32.9   35.2      38.9    -3.7   6.0
bank 2                     33.1    27.6     33.1   35.4      38.3    -2.9   5.2
bank 3                     37.6    28.6     37.6   42.7      39.9    2.8    2.3
bank 4                     38.4    24.8     38.4   43.9      44.7    -0.7   6.3
bank 5                     31.7    27.4     31.7   35.3      39.3    -4.0   7.6
bank 6                     35.7    27.2     35.7   38.1      41.2    -3.1   5.5
bank 7                     31.8    31.1     31.8   33.9      35.9    -2.0   4.1
position 0                 28.4    4.2      28.4   31.5      35.6    -4.1   7.2
position 1                 35.9    15.8     35.9   37.7      40.7    -3.0   4.8
record 256x64              29.2    10.8     29.2   36.4      35.0    1.4    5.8
record 256x256             27.9    27.9     27.2   33.7      35.6    -1.9   7.7
=========================  ======  =======  =====  ========  ======  =====  =====

The worst loss is bank 3's 2.8 ps, 1.3 ps over the tree step's margin, and
its routed lead still meets the need by 2.3 ps. The worst hold slack at FF
reads 7.1 ps in the step.

3 Correction and stop
=====================

Both tests ran the step alone on a copy of route-r22d's ``5_2_route.odb``,
with the tree step's ``sram_taps.txt`` of route-leads-a, whose tree is that
of route-r22d. The needs of bank 5 were raised in the environment:

.. code-block:: text

   SRAM_LEAD_TEST_RAISE='u_param_buffer.g_bank??5*:10' \
     FLOW_WORK=$PWD/build/leads-test make layout-sram-leads
   SRAM_LEAD_TEST_RAISE='u_param_buffer.g_bank??5*:30' \
     FLOW_WORK=$PWD/build/leads-test make layout-sram-leads

With 10 ps added, bank 5 needed 41.7 ps and led by 39.3 ps. The step moved
its tap from the root's ``BUFx4`` to the root's ``BUFx12``, routed the
touched nets again with no routing fault, and wrote the database. It took
9 seconds.

.. code-block:: text

   [INFO FLW-0919] u_param_buffer.g_bank\[5\].u_bank.u_macro leads 39.3 ps at FF
     against its need of 41.7 ps: tap 0:BUFx4_ASAP7_75t_SL+gate moved to
     0:BUFx12_ASAP7_75t_SL+gate
   u_param_buffer.g_bank[5].u_bank.u_macro  41.7  27.4  31.7  35.3  43.2  -4.0  1.5
     0:BUFx4+gate to 0:BUFx12+gate (39.3) (need raised 10.0)
   Worst hold at FF: 7.1 ps before, 7.1 ps after.

The corrected copy was then timed by ``make layout-clock`` and ``make
layout-sram-clock`` on that database. The figures before and after are
given below.

===============================================  ==========  ==========
Figure                                           route-r22d  corrected
===============================================  ==========  ==========
bank 5 lead at FF (ps)                           39.3        43.2
bank 5 pin at SS (ps)                            182.8       174.5
earliest and latest SRAM pin at SS (ps)          167.5,      167.9,
                                                 185.2       185.6
skew over all ``clk_core`` sinks at SS (ps)      72.9        72.9
worst hold slack at FF in the step (ps)          7.1         7.1
least spare of the other macros at FF (ps)       2.3         2.5
===============================================  ==========  ==========

With 30 ps added, bank 5 needed 61.7 ps. The step moved it to the row of
greatest estimated lead within the skew window (trunk, ``BUFx4``,
``BUFx4``), found it 14.7 ps short, and stopped without writing the
database:

.. code-block:: text

   [ERROR FLW-0929] SRAM leads at FF after routing:
     u_param_buffer.g_bank[5].u_bank.u_macro leads 47.0 ps against its need
     of 61.7 ps, and no row within the skew window leads further than
     -1:BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL+gate.

4 Not checked
=============

The step reads the skew window at FF alone, and relies on the tree step's
figures at SS when it picks a row. The SS skew of the corrected copy was
read separately above, but not by the step. No sign-off run was made on
the corrected copy, and the square outline, which has no floor, was not
laid out here.
