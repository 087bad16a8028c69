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

4 Survivor 103
==============

The RTL of release 1.1 gives the mutant check a new draw. In run ci-5
(commit 4e46a8e) the mutation below is number 104 and the one survivor, 19
of the 20 control mutants are caught, and of the 32 others 30 are caught and
two are proved equivalent by the check. One of those two (11) holds the
write enable at 1 in an entry gate's enable, which the group gate above
already holds closed in a cycle without a write.

Survivor 103 loads ``rw1`` in every cycle except A+6, where the RTL loads it
only in A+6. Its one reader is lane 1 in A+9, which then sees ``read1_q`` as
it stood in A+8. That register loads only in a triangle's A+2 cycle, and the
next triangle's A+2 is A+9 at the earliest, because triangles are accepted
only in frame cycle 0 and a core reset clears every stage valid. The mutant
therefore changes no output, no test can catch it, and the sign-off
command's proof of the whole block ran out of its 20 seconds of CPU time.

It is settled by a proof of its own, ``make mutant-proof``. The proof compares
the original and the mutated copy of the triangle input, setup front and lane
scheduler, with every input of the three free in every cycle, from the
all-zero start of the sign-off command's check. The rest of the block is the
same in both designs and sees only the ports of the three, so equal outputs
there give equal block outputs. After signal correspondence, PDR found an
inductive invariant, so the outputs are equal in every reachable cycle with
no bound. With the select of ``rw1`` held at 0, the same proof finds outputs
that differ in frame 10 (``make mutant-proof-fault``), and a wall time of one
second ends it undecided, which fails.

.. code-block:: text

   miter : i/o =  502/    1  lat = 2376  and =  54725  lev = 99
   miter : i/o =  502/    1  lat =  591  and =  21160  lev =105
   Invariant F[20] : 359 clauses with 0 flops (out of 591) (cex = 0, ave = 5.62)
   Property proved.  Time =     1.62 sec
   PASS mutant-proof: outputs equal in every reachable state (inv)

The two proofs are compared below.

=========================  ==========================  ==========================
Item                       Sign-off mutant check       make mutant-proof
=========================  ==========================  ==========================
scope                      whole block, macros cut     three instances, inputs
                                                       free
mutant 103                 undecided in 20 s of CPU    proved, unbounded, 1.6 s
select of rw1 held at 0    not drawn                   outputs differ, frame 10
control mutants caught     95% (19 of 20)              unchanged, the check does
                                                       not read the proof
=========================  ==========================  ==========================

The sign-off command's check was also run with ``patience`` at 10 and 100 in
scratch copies of the configuration (``--only mutants``, 540 s each). Its
proof of mutant 103 kept the same 20 s CPU limit and stayed undecided. The
own proof starts from zeros, as the sign-off check does, and other power-up
states are not covered. A run with LANES 5 was also proved, by hand, outside
the target. Both proof targets run in continuous integration.

5 Setup latency of every triangle
=================================

The bench watches every accepted triangle until its record write is seen on
the plane port, between 8 and 20 cycles after the accept, and fails a run
where a triangle's latency differs from the specification's fixed 15 cycles
or where no write is seen. The bench of commit 6ee2236 only took the largest
latency. Run bench-lat (``--only lock,design,bench`` on the bench of this
change) passed 15 of 15 items with every latency at 15. A scratch copy whose
comparison used 16 cycles, with its message left printing the constant of
15, failed every one of the 12 runs, for example:

.. code-block:: text

   fail run/test=random,seed=11: BENCH FAIL (10 errors), after: ERROR cycle 33:
     setup latency 15 for the triangle accepted in 19, expected 15
