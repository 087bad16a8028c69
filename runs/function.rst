=============================================
Function checks of the attribute setup block
=============================================

1 Runs
======

The sign-off command's function checks were run on the RTL of commit 6ee2236
with the bench and model of commit c208ec4: ``--only lock,design,bench``
(``build/signoff-bench``, 2 min) and ``--only mutants,coverage``
(``build/signoff-mutants``, 7.5 min). Both ended SIGNOFF PARTIAL with every
check that they ran passing.

====================================  ==========  ==========
Figure                                Bar         Measured
====================================  ==========  ==========
bench runs passing                    12 of 12    12 of 12
bench_triangle_interval_cycles        at most 7   7
bench_max_setup_latency_cycles        at most 32  15
bench_max_quad_latency_cycles         at most 7   5
lines covered                         90%         99.4%
branches covered                      90%         98.6%
mutants caught, all modules           85%         90% (27 of 30)
mutants caught, control logic         70%         95% (19 of 20)
====================================  ==========  ==========

2 Survivors
===========

The four survivors, as the check printed them:

.. code-block:: text

   survivor 11 (all): rtl/position_table.sv:24: u_position_table.wr_en stuck
     at 1 in 'wr_en && wr_addr == 8'(i)', in the logic of
     u_position_table.g_entry[52].u_gate.enable
   survivor 16 (all): rtl/clock_reset.sv:46: u_clock_reset.core_reset_early
     stuck at 0
   survivor 28 (all): rtl/fp_add.sv:232: bit 1 of the value after
     'near_leading = 5'(23 - position);' stuck at 0, in the logic of
     u_setup_back.u_final_add.near_leading
   survivor 103 (control): rtl/setup_front.sv:220:
     u_setup_front.stage_valid_q[6] inverted as the condition of
     'if (stage_valid_q[6]) begin', in the logic of u_setup_front.rw1

The first three are weaknesses of the bench. Survivor 11 loads one
position-table entry whenever the write address points at it, which shows
only when the vertex stream pauses after a vertex of that slot while the
reciprocal keeps running. Survivor 16 keeps the readies high for one cycle
into a core reset, a boundary cycle that the bench does not judge. Survivor
28 breaks the near path of the last adder, which random triangles reach too
rarely, since their 1/w gradient sums seldom cancel. Survivor 103 changes
the rw1 output register only after its one use in cycle A+9, so it appears
to change nothing, but its proof did not finish within its minute.

3 Coverage
==========

The uncovered branches are all in the adders of the setup back end: the far
path's carry and overflow and the near path's underflow. Each needs
gradients near the ends of the FP32 range, which the special-value run does
not yet reach through the adders.
