=========================================
Attribute setup block: design review
=========================================

1 Scope
=======

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan with its sign-off limits. They worked concrete cases
through it in three classes: ordinary operation (O), limits, errors and mode
changes (E), and budgets (B). A second reading of the plan and the
requirements added three cases (R1 to R3). Each row gives the failing case,
its severity, the fix or the reason for none, and the test or run that covers
it. Bench runs are named by their ``+test=`` plusarg.

2 Findings that changed the design
==================================

The findings below changed the plan or the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - A snapshot of all accepted vertices made every triangle wait for the
       newest vertex and its parameter write, so a strip with one new vertex
       per triangle ran at 10.5 to 21 cycles per triangle.
     - A pending-slot table, so a triangle waits only for its own slots
       (specification, section 4.4).
     - ``workload`` and ``inorder`` print triangle_interval_cycles, goal 7.
       Every run checks that a fetch accepted with the first visible plane
       read returns the new varyings.
   * - O2
     - moderate
     - A conflict-free fetch accepted one cycle before a parameter write
       waited a cycle in arbitration, giving 6 cycles, or 8 with two repeater
       stages.
     - Both quad readies are low in the one request cycle whose fetch would
       meet the write (section 7.5). The figure counts every fetch not stalled
       by a bank conflict.
     - ``collide``: conflict-free fetches on both ports while writes land,
       quad_latency_cycles at most 7.
   * - O3, E3, B5
     - moderate
     - With a single-port record write, "accepted at A+L returns the new
       record, at A+L-1 the old one" cannot be observed, so a write one cycle
       late would pass.
     - ``pl_req_ready`` is low in exactly A+L-1. A+L returns the new record,
       A+L-2 the old one (section 8).
     - Every run checks the three cycles on every triangle, culled ones
       included.
   * - E2
     - serious
     - Lanes gated by their input slot froze level 1 products when a triangle
       brought no new vertex, so level 2 read stale operands.
     - Each lane stage is enabled by the valid bit of the operation it
       receives, and varyings at or above the count use no lane
       (section 4.3).
     - ``vertices``: counts 0, 1, 4 and 16, triangles with no new vertex,
       pauses, all checked against the model.
   * - E4
     - moderate
     - In the functional mode ``scan_en`` and ``test_mode`` had no budget and
       the scan data ports were held to 40% of ``clk_core``.
     - ``scan_en`` and ``test_mode`` are held by case analysis in both modes.
       Scan data keep 40% of the period in both modes. Since release 1.1
       ``scan_en`` is timed in shift mode with 40% of the shift period
       (row G5).
     - ``signoff run --early`` in both modes in CI.
   * - E5
     - moderate
     - At power-up both resets are low, and a phase register with a reset
       would stop ``clk_axi`` or run it every cycle.
     - The phase register has no reset, and ``clk_axi_phase`` alternates from
       power-up (section 10.1).
     - The four-state reset simulation with the phase toggling from time
       zero. ``core_reset`` and ``axi_reset``.
   * - B1
     - serious
     - A request needing three grants in one bank must drop both readies in
       the same cycle, a path of about 540 ps against 535 ps left by the east
       budget.
     - A skid register per quad port, so every ready is a register output and
       the stall reaches only internal registers (section 7.3).
     - Placed and routed timing of the ready paths, and the port budgets in
       sign-off.
   * - B2
     - serious
     - 23 to 24 setup stages, of which 6 to 8 used less than 60% of the
       period.
     - 15 stages with 4 lanes (section 4.2), two-stage lanes and reciprocal,
       the last add driving the triangle-buffer pins.
     - The per-stage setup report at placement and on the routed layout.
   * - B4
     - moderate
     - The estimate of 62,000 cells is 19% over the required 52,000.
     - ``LANES`` is set by the first synthesis count, and the specification
       restates the size and its cause if it stays far off (section 12).
     - The synthesis record in runs/.
   * - R1
     - serious
     - With 4 lanes and frames at cycles 0, 7, 14 and 21, vertex A's beats in
       cycles 3 to 7 and B's in 8 to 12 both complete in one frame. C's beats
       in 14 to 18 would overwrite A's varyings before A's premultiply, and a
       triangle using B accepted in 14 would become visible in 29, before B's
       varyings (premultiplied only in 21 to 27) reach the banks.
     - Beat 0 allocates a varying-buffer entry and waits while none is free.
       A slot stays pending until its vertex's premultiply frame starts, so a
       triangle is accepted no earlier than that frame, and its record is
       visible at least six cycles after the parameter write (sections 4.4
       and 4.5).
     - ``vertices``: the beat pattern of the case, with every record and
       fetch checked, including the fetch accepted with B's triangle's first
       visible plane read.
   * - R2
     - moderate
     - Fetch F conflicts in cycle n, G waits in the skid register, a write
       owns arbitration in n+2. G moves up and is blocked, H accepted in n+2
       waits behind G and takes 6 cycles, or 8 with two repeater stages.
     - Both readies are also low in the write cycle when a skid entry or a
       stalled fetch will arbitrate in it (section 7.5).
     - ``collide``: the exact sequence, with H's latency at 5.
   * - R3
     - moderate
     - Flush to zero did not say whether underflow is tested before or after
       rounding. 0x3F000001 x 0x00FFFFFE gives 0x00000000 one way and
       0x00800000 the other.
     - Underflow is tested before rounding, overflow after (section 3.1), in
       the lanes and the reciprocal.
     - ``special``: the pair and its negative.

3 Findings left as they were
============================

The findings below were checked and needed no change.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Id
     - Finding
     - Reason
   * - E1, B3
     - The goals on the largest setup and quad latency were said to find no
       figure.
     - The sign-off command turns ``FIGURE NAME`` into bench_NAME,
       bench_min_NAME and bench_max_NAME. The bench prints both figures in
       every run that measures them.
   * - O
     - Adjacent pairs of one triangle fetched on the two ports conflict in two
       banks.
     - The rotation is fixed by the requirements. Neighbouring strip triangles
       fetching the same pair share reads. The workload measures both.

4 Open points settled in the design
===================================

The points below were passed to the design as suspicions. Each is settled in
the specification and covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Point
     - Settlement
     - Covered by
   * - Insertion delay from the southwest corner to the northeast sinks may
       exceed 350 ps.
     - Measured at the first clock tree by the project's own insertion and
       skew script.
     - Not yet run: the clock tree is not built.
   * - The one-cycle arbitration and stall path is estimated at 760 to 860 ps.
     - Measured at placement.
     - The placement timing record in runs/.
   * - A single x and y hold register could be overwritten when a 1/w is
       delayed by the 1/det cycle.
     - x, y and the slot travel beside the reciprocal, and beats 1 to 4 keep
       the next beat 0 at least five cycles away (section 4.4).
     - ``vertices``: back-to-back vertices right after reset.
   * - The order of a counter increment and a clear, and of a read and a
       clear, was open.
     - Stated in the interface document, section 6.
     - ``registers``.
   * - A ``clk_axi_phase`` that fails to alternate breaks AXI.
     - The input rule is stated (interface document, section 7.3), and the
       bench's own stimulus asserts it.
     - Every run.

5 Review of the group gates
===========================

The group gates of the position table (specification, section 12.5) were
added after the RTL freeze, together with their layout steps and the timing
of ``scan_en`` in shift mode. One reviewer who had no part in the change
read the specification and the change and worked failing cases through it,
with a table testbench, a proof on a scaled copy of the table and probes of
the layout's databases. The findings are given below with the case, the fix
and what covers it. The change was reviewed at 64 group gates of four
entries, and the layout settled at 16 gates of sixteen entries, so the
figures of the specification are those of the final count.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A clock tree step run again on the same placement read the chain
       order that the previous run had written, so each chain started from
       the wrong flip-flop and 12 of 16 scan inputs drove no flip-flop.
     - Placement writes its chain order to a file of its own, which the
       tree step reads and never writes.
     - The flow's chain check at the end of every layout run, which had
       reported the 12 broken chains.
   * - G2
     - minor
     - Chains that take whole groups span the table, and the chain wire at
       placement grew from 44 to 173 mm.
     - Kept, with 16 groups: one group to a chain keeps the links between
       gated trees to a few per chain. The chain wire after ordering by leaf
       is given in the hold repair record.
     - The hold repair record (runs), chain wire by attempt.
   * - G3
     - minor
     - A group gate stuck open changes no output, so neither the bench, the
       equivalence proof nor the gate-level runs would see it, and it would
       bring back the clock power of release 1.0.
     - A check of its own counts the edges of every group clock against the
       writes.
     - ``make gating-check``, and ``make gating-check-fault`` on a copy with
       the group gates always enabled.
   * - G4
     - minor
     - The clock power estimate gave the group gates the duty of 16 entries
       while each held four.
     - A group gate takes the sum of the duties of the gates below it.
     - ``make layout-clock-power``.
   * - G5
     - minor
     - Comments and documents still said that ``scan_en`` is held by case
       analysis in shift mode, and the review row E4 recorded the opposite.
     - Comments, the flow notes, the integration notes and row E4 now say
       that ``scan_en`` is timed in shift mode.
     - Reading.
   * - G6
     - minor
     - The specification said that both gates of a group branch drive a tree
       across the table, and section 12.1 gave the cell counts of release
       1.0 without saying so.
     - Section 12.5 says that only the group gate does, and sections 12.1
       and 12.5 give the figures of the release 1.1 layout with their run.
     - Reading.
   * - G7
     - note
     - The search for group gates in the trunk step did not leave out the
       divider gate, which would be taken for one if every AXI register
       were gated.
     - The divider gate is left out by name, as in the other steps.
     - Reading.
   * - G8
     - note
     - The project's clock report checked the 350 ps limit but not the
       20 ps margin that section 12.5 asks for at SS.
     - The report also fails above 330 ps at SS.
     - ``make layout-clock``.
   * - G9
     - note
     - With 30 or more chains a chain would be given more grouped flip-flops
       than its length, and the stitch stops with an error.
     - A group that fits in no chain is now cut into pieces for the chains
       with room left, which 16 groups need at 15 chains.
     - The stitch reports the groups dealt to chains in every layout run.

A second reviewer, who had no part in either change, read the layout
changes made after that review: the hold repair on routes, the ``test_mode``
tree, the hold ECO at FF alone, the cell parts report and the pins fixed to
the hand-off LEF. The findings are given below, numbered on from the first
review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G10
     - serious
     - The cell parts report compared the database's names, which escape
       the brackets of a bus index, with the netlist's, which do not, and
       counted 27,625 synthesized cells as repair.
     - Names are compared with the escapes taken out, and tie cells get a
       class of their own. Section 12.1 of the specification gives the
       counts of the mended report.
     - ``6_final_parts.rpt`` of every layout run.
   * - G11
     - serious
     - The reorder of the chains by clock leaf after the tree ignored the
       chain ends, which the stitch had matched to the fixed scan pins: on
       the final layout one chain ended 263.0 um from its pin, against
       59.8 um after placement.
     - The reorder keeps each chain's first and last flip-flop in place,
       with their group gates and leaves first and last, and stops the step
       if a chain loses them.
     - The tree step's own check, and the routed block's chain check,
       which now holds every chain end within a fifth of the block's
       height of its pin (59.9 um at most on run route-ends, 61.8 um
       allowed). A copy with a sixth of the height failed on 4 ends.
   * - G12
     - minor
     - The flow notes gave the figures of the hold ECO at FF alone from an
       earlier layout (78 buffers), and said that it mends failing ends,
       while it mends the ends under the 2 ps margin.
     - The notes give the final run's figures and say so.
     - Reading.
   * - G13
     - minor
     - The pin reader of the hand-off LEF kept the first rectangle of a pin
       and dropped any other shape, port, mask or polygon without a word.
     - It stops on a second shape or port, on a masked rectangle and on a
       polygon. Every pin of the kept LEF has one rectangle.
     - The placement step, which reads the LEF in every layout run.
   * - G14
     - note
     - The clone folding traces buffers by net name across the whole file,
       so in a netlist of several modules a same-named net of another
       module could let an inverted clone pass.
     - It refuses a netlist of more than one module. The placed netlist has
       one.
     - ``make equiv``.
   * - G15
     - note
     - The hold ECO at FF alone cannot see setup at SS, and checked only for
       unrouted nets. No end with less than 4 ps of hold at FF had less than
       99.97 ps of setup at SS on the layout reviewed.
     - The ECO also stops on any routing fault that its detailed route
       reports. Setup at SS after it is judged by the sign-off run.
     - The sign-off slack check.

6 Review of the spare cells
===========================

The spare cells of release 1.2 (specification, section 12.7) were reviewed
by one reviewer who had no part in them, from the specification, the flow
scripts, the spare check and the routed block of route-r12e, with probes of
its DEF and five damaged copies of it. The findings are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - major
     - The AXI unit also holds the 256 ``clk_core`` counters, and every group
       drawn around the unit held ``clk_axi`` flip-flops, so 225 counters
       had no ``clk_core`` spare flip-flop within 20 um (37.3 um at most).
       The check measured reach to any group and passed.
     - The AXI unit's groups are drawn from its ``clk_axi`` registers alone,
       and a register counts as covered only by a group with a flip-flop
       on its own clock. The counters are now at most 18.4 um from one
       (route-r12h and route-r12k).
     - ``make spare-check``, which measures reach for each clock and failed
       at 38.3 um on route-r12f.
   * - S2
     - major
     - The spare check passed five broken copies: a spare flop clocked from
       another group's tie cell, one on a gated clock, one out of its scan
       chain, a design pin on a spare tie net, and all ``clk_axi`` spares
       moved 130 to 300 um south.
     - The check traces each spare flop's clock to ``clk_core`` through
       buffers and the divider gate alone, follows its scan input and
       output to the chain, holds each tie net to its own group and
       measures reach per clock.
     - ``make spare-check-fault``: a copy with a flop clocked from its tie
       cell, one with a design pin on a tie net, one with a flop's output
       off its chain and one with half the groups gone each fail on their
       own rule. The gated clock and the moved ``clk_axi`` spares fall
       under the clock and reach rules, and have no damaged copy of their
       own.
   * - S3
     - minor
     - The table of section 12.7 came from a layout made before the groups
       were placed legally (route-r12a).
     - Remeasured on route-r12k, which the table names.
     - Reading.
   * - S4
     - minor
     - The spare flops' clock pin power was given as an even share of all
       register pins (0.05 mW), but the spares are never gated.
     - Section 12.7 gives 0.29 mW, the growth of the register pins' power
       between release 1.1 and 1.2 in the clock power report.
     - ``make layout-clock-power``.
   * - S5
     - low
     - Spare flops are among the latest ungated sinks, and one starts the
       worst functional hold path (+14 ps at SS).
     - None needed. The clock and hold reports are read again on the ECO's
       layout.
     - ``runs/eco1.rst``.
   * - S6
     - none found
     - Group contents, tied inputs and open outputs, reach, clock trees and
       chains, repairs (no spare cell sized, buffered, moved or removed),
       placement clear of taps, halos and blockages, the derivation of
       spacing and count, outline, macros, pin map and LEF, and the
       metal-only claim.
     - None.
     - The reviewer's own probes.

7 Review of ECO 1
=================

The function of ECO 1 (culling by facing, specification section 2.2 and
interface section 4) was reviewed before its layout by one reviewer who had
no part in it, from the specification, the interface and the patches. The
reviewer applied the patches to copies, ran the testbench in the sign-off
command, built nine wrong designs and ran a stand-alone check of the
determinant's sign on 200,000 triangles. The findings are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - No AXI reset was aimed at the sampling edge, and the AXI reset run's
       triangles were all clockwise: a design that clears the fields one
       ``clk_axi`` cycle late passed all twelve runs.
     - The AXI reset run aims eight resets so that their first low cycle
       closes at A + 4 to A + 7 of culled triangles, twice each, over
       clockwise, counter-clockwise and zero-area triangles.
     - The AXI reset run (it fails on the late design with 16 errors).
   * - E2
     - low
     - A CONTROL write of CLEAR with the fields was never checked: a design
       that ignores the fields when CLEAR is set passed.
     - The registers run writes 0x1, then 0xF, and reads 0xD.
     - The registers run.
   * - E3
     - low
     - That a core reset keeps the fields was neither stated nor tested: a
       design that clears them on a core reset passed.
     - Interface section 7.1 states it, and the reset check writes 0xD,
       pulses the core reset and reads 0xD.
     - ``make eco-reset-check``.
   * - E4
     - low
     - Interface section 4 did not say which fields a triangle takes when
       they change at its own sampling edge.
     - It states once that the triangle keeps the fields held before that
       edge, whether the change comes from a write or an AXI reset.
     - Reading; the registers and AXI reset runs aim changes at that edge.
   * - E5
     - low
     - The AXI reset cycles and the cull rule were stated more than once.
     - The reset cycles stand in interface section 7.2 only and the rule in
       specification section 2.2 only.
     - Reading.
   * - E6
     - none found
     - Writes at, before and after A + 6 for both parities of A, a write
       with ``axi_wstrb[0]`` clear, address and data in different cycles,
       reads of CONTROL and IDENT, det = 0 with both fields set, the sign of
       det at the corners of the position range, CULLED, both fields clear
       against release 1.2 (its testbench passes with only IDENT changed),
       no new ``clk_core`` register, and the ``clk_axi`` to ``clk_core``
       path as a timed synchronous path.
     - None.
     - The reviewer's runs; the testbench catches wrong designs with
       late, early and same-edge sampling, an ignored strobe and lost held
       data.

8 Review of the position memory
===============================

The position table of release 2.0 (specification sections 4.2, 4.4 and 4.6,
interface section 6) was reviewed after its RTL by one reviewer who had no
part in it, from the specification, the interface, the RTL and the change
against release 1.3. The reviewer worked cases through cycle by cycle and
ran the RTL beside release 1.3's on the same random legal stimulus, 12 seeds
of 30,000 cycles at each lane count, comparing every output, record write
and parameter write in every cycle, with assertions on the new table's
rules. There was no difference, and three wrong designs (a dropped held
write, the wrong half of 1/w, a stale first read address) were caught. That
side-by-side bench was run by hand and is not a make target. The faults
listed before the change (D1 to D5) are rows of the same table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - The lock held release 1.2's testbench and model, so the folded RTL
       would fail the registers run at its first IDENT read (0x41530204
       against 0x41530104), and the late-sampling fault would go uncaught.
     - The lock holds release 1.3's testbench and model, and ECO 1 was
       folded into the sources as the first change.
     - ``signoff lock`` (10 locked files) and the testbench on the folded
       RTL; ``make bench-faults`` (the late-sampling design fails the
       registers run).
   * - D2
     - serious
     - With a 218 ps macro read in place of the 836 ps multiplexer, stages
       A + 1 to A + 3 would use about 250 to 450 ps, under the floor of
       566 ps.
     - Specification section 4.2 reads two slots in one cycle and puts the
       differences and their FP32 conversion in the cycle after each read;
       the twelve stages are timed from their register or macro clock pin.
     - The routed stage report (12 of 12, the macros as launch points of
       A + 1 and A + 2).
   * - D3
     - moderate
     - A beat 0 in k = 4 gives rw in k = 0, a read cycle; the write waits to
       k = 3, and the next beat 0 in b + 5 reloads the head registers, so a
       register of rw alone writes the wrong slot.
     - The held write keeps its slot, x, y and rw; specification section
       4.4 is restated.
     - ``make position-check`` (beat 0 in every k, all orders of the new
       slots) and its fault case, which keeps only rw (9 errors).
   * - D4
     - moderate
     - Without the table the hold cap of 3% is about 1,450 cells, while the
       SRAM, data-input and untraced classes of route-r12k took 1,411
       before the new macros' inputs.
     - A hold budget by class before the first layout (*Hold repair*,
       section 8); the SRAM inputs fixed at their clock arrival.
     - The hold cell report by class on the routed block.
   * - D5
     - moderate
     - About 80 mW on a core of about 31,000 um2 raises the mean current
       density from 2.55 to about 3.8 uA/um2, and at the 80 um feed
       interval the M9 drop grows past its 6 mV share.
     - The M9 pitch halves to 5.4 um with the feed interval kept; the
       block's share is stated in the integration notes.
     - ``scripts/grid_pitch.py`` and the sign-off drop check.
   * - R1
     - moderate
     - No project check exercised five lanes beyond the reset check: a
       design without the held write failed the locked testbench at four
       lanes but passed every check at five.
     - The position check also runs with five lanes.
     - ``make position-check SIM_LANES=5`` and the fault case there.
   * - R2
     - moderate
     - The synthesis estimate left 0 to 3 ps on the products and the first
       conversion stage, the macro access taking 240 ps of the 840 ps
       stages, and the flow had no place for the two new macros.
     - The position macros stand beside the setup front, each clocked from
       its own tap.
     - The routed timing and stage reports.
   * - R3
     - minor
     - Sections 1, 11 and 12 of the specification and the clock power
       script still described the flip-flop table, ten macros and the
       table's gates.
     - Brought to the new table.
     - Reading; the clock power script on the routed block.
   * - R4
     - minor
     - The specification said a ready in k = 0 always ends in an accept,
       which holds only for a source that keeps its valid; the interface
       rows of where reads and writes meet were missing.
     - The sentence is qualified (the read is then unused and no write is
       lost), and interface section 6 gives the rows.
     - Reading.
   * - R5
     - none found
     - Beat 0 in every frame cycle at both lane counts, held writes offered
       in k = 0 to 2, a core reset in every cycle of a held write and of
       the reads, the first read after a reset (R + 3) and after a valid
       that rose in the cycle before, a vertex reusing a slot in the accept
       cycle of a triangle that reads it, the word layout, the difference
       conversion on 64 edge pairs and 3 million random pairs against
       release 1.3's, and every consumer of the front's registers with a
       triangle every frame.
     - None needed.
     - The side-by-side runs above; the locked testbench and the reset
       check.

9 Review of the gated macro clocks
==================================

The gating of the twelve macro clocks of release 2.1 (specification sections
10.1, 11, 12.3, 12.5 and 12.8) was reviewed before its RTL by one reviewer
who had no part in it, from the requirements and the plan: the specification
at commit f74af66 and the record of the measurement and decision (*Release
2.1: gated macro clocks*, sections 1 and 2). The reviewer worked the cases
through the RTL of release 2.0 and estimated the gate's delay from the
kit's Liberty, without running a simulation or a layout. No access is lost
or duplicated by a gate while the chip enable stays on the macro: a read and
a write meeting on one macro open the gate once, a stalled grant is masked
and never issued again, every macro output is used only in the cycle after
its read edge, every chip enable holds the registered core reset, and
``test_mode`` clocks the macros in shift and capture as before. The enable
has about 450 ps of setup to spare at SS and about 90 ps of hold at FF by
the reviewer's estimate. The faults G1 to G5 were found in a reading of the
change's requirements before the plan, and E1 and E2 in the review of
release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A gate in series with a macro's tap inverters adds about 33 to 55 ps
       at SS, and stages A + 1 and A + 2, launched at the position macros
       with +29.4 and +31.4 ps, would go negative.
     - The macro clock pin may not move later; A + 1 and A + 2 keep at
       least 20 ps after routing, or that macro stays ungated with its
       reason (specification section 12.5).
     - The routed stage report; the macro clock report of each macro's
       arrival beside release 2.0's.
   * - G2
     - serious
     - At FF the gate adds 15 to 23 ps, which takes the macros' 17 to 48 ps
       lead over their launching registers below the 25 ps that the SRAM
       input hold class needs.
     - Each macro's lead at FF is at least release 2.0's; the hold budget
       gives the SRAM class by macro group with the gate's delay included
       (*Hold repair*, section 9).
     - The hold cell report by class and the macro clock report's leads at
       FF.
   * - G3
     - serious
     - A gate whose enable is widened changes no access, because the chip
       enable still decides each one, so the testbench passes, and with
       four gates stuck open the block still reads under 82.6 mW.
     - A project gate check counts each gated macro's clock edges against
       its chip-enable cycles on the workload, with a fault case of a gate
       held open.
     - ``make gate-check`` and ``make gate-check-fault``.
   * - G4
     - moderate
     - The reviewer of the change was to read records beyond the
       requirements and the plan.
     - The reviewer gets the requirements and the plan; the findings are
       rows of this table.
     - This section.
   * - G5
     - moderate
     - A missed power goal left pending cannot pass a run with the release
       bars, which admit nothing open.
     - A miss after three attempts would end the release run SIGNOFF OPEN
       with that row alone, and the README would say so.
     - The release run.
   * - E1
     - moderate
     - The layouts that chose release 2.0's floorplan and taps ran from a
       working copy and cannot be rebuilt.
     - Every layout that decides something runs from a commit on main, and
       the runs table names it; a failed attempt is committed and recorded
       too.
     - The runs table and the record of release 2.1, section 4.
   * - E2
     - minor
     - The outline was sized from the floorplan's 5,553.4 um2 of cells where
       the specification gave 5,355.3 um2 for synthesis, untraced.
     - Traced: the macros were taken at their LEF area from a total that
       counts them at their Liberty area; synthesis reads 5,553.4 um2 too.
       The outline stands.
     - Specification section 12.2 (cell-by-cell count of the synthesized
       netlist and the floorplan's database).
   * - H1
     - serious
     - The wrapper's ICGx1 driving a macro pin takes 141 to 159 ps at SS
       with a 325 ps slew, above the macro's 227 ps limit; an ICGx5 is still
       16 to 22 ps later than the tap of two inverters. Only an ICGx8DC
       matches the inverters at the cell, and it then drives the long tap
       wire itself, which costs about 8 to 12 ps more at SS.
     - The gate takes the place of both tap inverters, beside the tree, and
       is resized by the tap script to the tap's gate cell; the figures of
       each macro are judged at the tree step against route-r20a before a
       routed run.
     - The macro clock report at the tree step and on the routed block;
       the routed stage report (A + 1 and A + 2); the skew over all sinks.
   * - H2
     - serious
     - The flow looks for the macro clock pins on the ``clk_core`` net and
       stops; the obvious repair, moving each macro pin onto its tap,
       clocks the macro in every cycle, and only the power figure would
       show it.
     - The tap ends at the gate, which the flow finds as the driver of each
       macro clock pin; the flow checks after the tree and on the routed
       database that every macro clock pin is driven by a gate of its own
       whose enable is that macro's chip enable and whose SE is
       ``test_mode``.
     - The flow's macro gate check at the tree and route steps; the gate
       check on the RTL; the sign-off power figure.
   * - H3
     - moderate
     - The gate check compared totals only, so a gate one cycle late or a
       bank's gate driven by another bank's enable (all banks count 1,170
       reads and 392 writes) would pass it, and nothing ran it.
     - The gate check judges every cycle: each gated edge must fall in a
       cycle whose chip enable is 1, and each such cycle must have one
       gated edge. It is a make target of the project checks and CI.
     - ``make gate-check``, its fault case of a gate held open, and the
       testbench fault cases of a late gate and a write's gate held closed.
   * - H4
     - minor
     - The reset check looked at ports only, so nothing showed that the
       twelve chip enables and gated clocks are known after either reset;
       the enables are unknown in the first two power-up cycles.
     - The reset check holds every macro's enable and gated clock known
       from the third power-up cycle and after each reset; specification
       section 10.1 says when.
     - ``make reset-check`` and a fault case with one enable register
       without reset.
   * - H5
     - minor
     - Release 2.0's sign-off record holds the power figure at 91.0 mW
       within about 1.6 mW, so the expected drop would fail the record, and
       no limit bounds the power.
     - The power goal of 82.6 mW is in the project's sign-off
       configuration, and the first passing run of release 2.1 is recorded
       with the record option.
     - The sign-off goals and record checks.

Results on the layout of release 2.1 (route-r21m, sign-off run
signoff-r21c; *Release 2.1: gated macro clocks*, sections 5 to 7): G1, A + 1
and A + 2 close at +57.1 and +49.1 ps and no macro pin comes later at FF
than in release 2.0; G2, every macro's lead at FF is at least release
2.0's, by 1.1 to 9.3 ps, and the SRAM class took 17 hold cells of its 100;
G3 and H3, the gate check passes on the workload and fails on its fault
case, and both testbench fault cases fail in 4 of 4 runs; H1 and H2, the
flow's macro gate check passed at the tree and route steps; H4, the reset
check passes and fails on its fault case; H5, the sign-off power is 74.99
mW against the goal of 82.6 mW, recorded; G5, the goal was met at the
first layout that closed, so no pending row was needed. Hold at FF read
+3.5 ps on route-r21m, 0.3 ps under release 2.0's +3.8 ps; with the repair
at FF aimed at 7 ps, route-r21n (signoff-r21d) reads +5.2 ps.

10 Review of the 1.12 GHz grade
===============================

Release 2.2 runs the RTL of release 2.1 at 893 ps. The timing of section 1
of its record (*Release 2.2: a 1.12 GHz speed grade*) asked for no change
of the RTL, since synthesis and the repairs at 893 ps closed every stage,
so no review of an RTL change was held. The rows below are the findings
of the review of release 2.1 (R1 to R3 and the items left as they are)
and the faults that a reviewer with no part in the text of the change
found in its first version, which asked for 870 ps (S1 to S6).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The macro taps and the bank registers' lag were rows of cells by
       macro pattern, found over fourteen layouts, and a change of
       placement moved every macro by up to 20 ps, so a new placement
       needed retuning by hand.
     - The flow times candidate rows and lags on the clocked placement
       and keeps, for each macro, the latest row whose lead at FF meets
       its need within the skew window; the settings hold the windows and
       the candidates, and the choice is reported.
     - ``4_cts_sram_taps.rpt`` and the routed leads of route-r22d; route-r22c,
       where the step stopped on a macro with no row.
   * - R2
     - serious
     - The repairs left 33.4% SLVT at 943 ps and a swap after routing took
       it to 30%; at 893 ps the bar of 32% binds.
     - The swap's bounds are shares of the period (11.2% and 6.72%), and
       ``make layout-slvt`` reports the share after synthesis and after
       each layout step.
     - ``5_route_vt.rpt`` and ``make layout-slvt`` of route-r22d; the
       project's SLVT check.
   * - R3
     - moderate
     - The integration notes did not give release 2.1's mean clock
       arrivals at the port registers.
     - ``make layout-classes`` reports the port registers' arrivals by
       interface at SS and FF, and the integration notes give those of
       release 2.2.
     - *Attribute setup block: integration notes*, section 12.6.
   * - K1
     - minor
     - Hold at FF of +5.2 ps and skew of 69.9 ps against 80 ps are thin.
     - Kept as bars: hold at FF at least +3.8 ps at sign-off, skew within
       80 ps over all sinks.
     - The sign-off slack figures and ``make layout-clock``.
   * - K2
     - minor
     - The power saving rests on the macros' typical Liberty.
     - Left as it is; the README lists it as open.
     - README, section on what is open.
   * - S1
     - serious
     - The period stood in the design file (from which the testbench takes
       its clock) and twice in the SDC, and the sign-off power run
       simulates at the main clock's period, so a change of the
       constraints alone fails the power check.
     - The period is set in the design file alone, and the SDC, the
       scan budget and ``clk_axi`` follow from it; synthesis checks it.
     - The sign-off power check at 893 ps and the power run at 943 ps
       (``make signoff-power-943``).
   * - S2
     - serious
     - The release bars fail on any pending row, and the project's checks
       stopped at their first miss.
     - A fallback would run ``make signoff`` without the bars; the project's
       checks now run to their end and list their misses.
     - ``make signoff-own``; the release run.
   * - S3
     - serious
     - At 870 ps the lane, reciprocal and add pairs would each be 20 to 31
       ps short after balancing.
     - The grade is 893 ps, and the levers were estimated before the
       first layout.
     - meas-r21-893 and the routed stage report of route-r22d.
   * - S4
     - moderate
     - A+1 and A+2 at least 20 ps was left out of the kept bars.
     - Kept.
     - The routed stage report.
   * - S5
     - moderate
     - The clock tree bar of 6.0 mW was dropped.
     - Restated as 6.3 mW, the same energy per cycle.
     - The sign-off power check's parts.
   * - S6
     - moderate
     - The west inputs have about 420 ps of the block's own path against
       417 ps at 870 ps, and the port registers may not move more than 5%
       of the period from their mean.
     - A class of its own in the measurement, with the window stated.
     - The port classes of ``6_final_classes.rpt`` and the port budget
       items of the sign-off slack check.

11 Review of the square derivative
==================================

Release 3.0 adds a square block with the RTL of release 2.2, so no review
of an RTL change was held. The rows below are the findings of the review
of release 2.2 (F1 to F4) and the faults found in the first version of the
text of the change (Q1 to Q7), each with its fix and the run that covers
it (*Release 3.0: the square block*).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - The tap chooser's lead margin is 1.5 ps, while routed leads at FF
       came up to 2.7 ps under the tree step's estimate, so a routed lead
       met its need only through the spare of its row.
     - The tree step keeps its margins. After routing each macro's routed
       lead at FF is held to its need; a short macro's tap moves to a row
       that leads further and its clock nets are routed again, hold and
       skew are timed again, and the flow stops on a macro still short.
     - ``5_route_sram_leads.rpt`` of every layout, with the loss per
       macro; the correction and the stop each seen once on a raised
       need (route-leads-a's records).
   * - F2
     - serious
     - Each macro's need was release 2.0's measured lead, which means
       nothing on a new floorplan.
     - The need is derived from the hold of the macro's inputs at FF
       against the SRAM input classes' budget (the (k+1)-th largest lead
       less hold slack plus 7 ps, k the macro's share of its class); the
       2:1 block takes the larger of that and release 2.0's lead.
     - ``4_cts_sram_taps.rpt`` of both blocks, derived need, floor and
       need side by side.
   * - F3
     - moderate
     - The chooser's margins came from trial layouts of a branch that
       cannot be rebuilt.
     - Every layout of this change ran from a commit on main.
     - The runs table and the record's section 3.
   * - F4
     - moderate
     - The data-input hold class took 312 cells against 300, untraced.
     - Traced by register pair: every needed cell is on an input-port
       path, none on a register pair or a scan link; the budget is
       restated to 380.
     - ``make layout-hold-pairs`` on route-r22d and route-r21n
       (*Hold repair of the attribute setup block*, section 11).
   * - Q1
     - serious
     - A lead margin taken from past layouts' loss is passed by the next
       layout, and wider margins left macros with no row.
     - As F1.
     - The routed lead report of every layout of both blocks.
   * - Q2
     - serious
     - The derived need alone would put the 2:1 block's needs under
       release 2.0's leads and fail its own bar.
     - The 2:1 block's need is the larger of the two.
     - The lead reports of both blocks, needs beside leads.
   * - Q3
     - serious
     - The bar of 3% per rail is measured with the straps fed along their
       whole length, which hides the drop at the top's 80 um feeds.
     - The square grid is derived layer by layer against the shares of
       specification 12.6, and its routed drop at 80 um feeds is held to
       18 mV.
     - ``make ir-feeds OUTLINE=square`` (run ir-feeds-s30d) beside
       signoff-s30d.
   * - Q4
     - moderate
     - Both blocks' views had fixed names, so each block's rebuilt-views
       check would meet the other's files.
     - Views, results and sign-off configurations by outline; the square
       block's views are kept in ``views/square/``.
     - Both sign-off runs of the release.
   * - Q5
     - moderate
     - The floorplan check faulted any outline not twice as high as wide,
       expected two columns of four banks and reached chain ends within a
       fifth of the height, and CI placed one outline only.
     - The check takes ratio, macro places, channels, pins and the
       chain-end limit from each outline's settings; CI places both.
     - ``make layout-check`` on both outlines and ``make
       layout-check-fault`` in CI, time recorded.
   * - Q6
     - moderate
     - Utilization counted after placement against a band of 50 to 60%
       cannot show 53% within the rounding.
     - Read from the floorplan step's outline report by the formula of
       12.2 and held to 53% within the rounding of the width.
     - ``outline.rpt`` of the square block through ``make layout-check``.
   * - Q7
     - moderate
     - ``make layout-classes`` timed the final database, or else the tree
       database, of one results folder, so a candidate could be timed on
       another's layout.
     - Each candidate has its own results folder, and ``CLASS_STAGE``
       names the step: placement with an ideal clock, the tree and global
       route on estimated wires.
     - The candidate records (*Release 3.0: the square block*, section 2).

12 Review of ECO 2
==================

ECO 2 (release 3.1) adds CULL_SMALL to both released blocks as an
all-layer ECO. The text of the change was reviewed before work began, and
the faults found in its first version (E1 to E6) were fixed in it. The
review of release 3.0 left three findings (V1 to V3). The change itself
(specification 2.2, 3.6, 4.2 and 12.11, the RTL patch, the ECO's scripts
and sign-off configurations) was then reviewed by one reviewer who had no
part in it, who worked concrete cases through it and compared a model of
the RTL's sample test with its definition over every vertex order, the
range ends and 600,000 random triangles, and simulated the patched
``setup_front`` for 40,000 back-to-back triangles at intervals 6 and 7.
No functional fault was found. Its findings are R1 to R4. Each row names
the test or run that covers it (*ECO 2 on both blocks*, the run record).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - New flip-flops on existing leaf nets change those nets' pins, so the
       clock wire check of release 1.3 failed them, and the ECO router
       stops on any clock net, so the new clock pins could not be routed.
     - The leaf nets that gain sinks are listed by name; each keeps every
       start shape and adds only its branches, routed in a step of their
       own (``flow/eco_clock_route.tcl``); every other clock net stays
       equal.
     - ``make clock-wires`` on both ECO layouts with the list, and
       ``make clock-wires-fault`` (a moved segment, a lost start shape on
       a listed net).
   * - E2
     - serious
     - ``except`` entries only for removed cells and added flops, while
       resizes were allowed: one resize that legalization moves fails the
       frozen placement.
     - Every start cell is held in the repair (no resize) and fixed in
       legalization; ``except`` names the added flops and the removed
       old-cone gates alone.
     - ``frozen`` of signoff-t31c and signoff-s31d: cells_moved 0,
       cells_resized 0.
   * - E3
     - moderate
     - Interval 7 and latency 15 were given for LANES 5 too, and with an
       even interval only one of the two CULL_SMALL change edges is
       reached without core resets of both parities.
     - Interval and latency per lane count; both edges reached at LANES 5
       with core resets of either parity.
     - ``make eco-position-check`` (LANES 4 and 5) and ``make
       eco-bench-lanes5``.
   * - E4
     - moderate
     - "Bit for bit with CULL_SMALL clear" is false with IDENT 0x03, and
       the frozen RTL fails the patched bench at the IDENT read alone.
     - The claim excepts IDENT; the fault case removes only the box term
       from the patched RTL (``eco/no_box.patch``).
     - ``make eco-bench-faults``: the registers, AXI reset and both random
       runs fail, the other eight pass.
   * - E5
     - moderate
     - s2's positions exist only as the position macros' outputs in A+2,
       which launch the A+2 stage, so a box test that starts in A+2 loads
       that stage.
     - The third vertex is rebuilt at A+3 from x0, y0 and the registered
       differences; no new load on the macro outputs.
     - ``6_final_stages.rpt`` and ``6_final_eco_paths.rpt`` of both ECO
       layouts: A+1 and A+2 within 5.8 ps of release 3.0's and over
       +38 ps; the box paths from +21.3 ps.
   * - E6
     - moderate
     - The square block's hold cells already pass two class budgets in
       release 3.0, which a held placement cannot cut.
     - Those two stay open; no class may grow beyond its release 3.0
       count plus the ECO's own repair cells.
     - ``make eco-hold-classes`` on both ECO layouts against route-r22d
       and route-s30d.
   * - V1
     - moderate
     - The class of hold cells on no traced wire named no cause.
     - Traced register by register (*Hold repair*, section 12); the class
       script's walk stops at the first gate. No base change.
     - ``make layout-hold-causes`` on route-r22d and route-s30d.
   * - V2
     - minor
     - The square block's longest signal net is a clock net of 218 um, and
       its share of the clock power was not given.
     - Driver, sinks, load, slew and power given; the extra clock power
       lies in the tree step's lag buffers, not there. No base change.
     - *Release 3.0: the square block*, section 6.1.
   * - V3
     - moderate
     - The chain-end limit of 51.4 um protected nothing that a document
       named.
     - Derived from the slew at ``scan_out`` (about 170 um); 51.4 um stays
       as the tighter setting.
     - Specification 12.10.8, chain ends of both blocks.
   * - R1
     - moderate
     - ``files.synth`` of both ECO configurations is the released netlist
       with the new cones spliced in, so sign-off's ``equiv`` only holds
       the layout to the splice script's output, and ``rtl`` rests on
       random runs where a point is undecided, which almost never give an
       empty box.
     - The spliced netlist is proved equal to the patched RTL in full by
       the project's equivalence run (``make eco-equiv``), in CI and in
       the ECO's checks.
     - ``make eco-equiv``: equivalent; it rejected the first spliced
       netlist, whose sweep had removed the drivers of ``axi_rdata[4]``
       and ``axi_rdata[8]``.
   * - R2
     - minor
     - The ECO configurations named committed timing views that were not
       yet committed.
     - ``views/eco2`` and ``views/square-eco2`` committed from ``make
       views-eco-update``.
     - ``rebuilt`` of signoff-t31c and signoff-s31d.
   * - R3
     - minor
     - Specification 4.2 said x0, y0, x1 and y1 are taken at the accept;
       the RTL registers them at the edge that closes A+1.
     - Text corrected.
     - Specification 4.2.
   * - R4
     - minor
     - A settings comment said the displacement limit binds start cells,
       which are all fixed; it binds the new cells.
     - Comment corrected.
     - ``flow/eco.mk``.

13 Review of the determinant's stages
======================================

Release 3.2 spreads the determinant over A+3 to A+6, so that A+6 holds a
stage of its own, and gives the routed stage report a row for every cycle
of the setup pipeline (specification 4.2 and 6). The change was reviewed by
one reviewer who had no part in it. The reviewer simulated the old and new
``setup_front`` side by side for 1.5 million triangles at intervals 6 and
7, with random core resets and with the differences forced over their full
range, with and without the ECO 2 patch, and checked ``det_fp32`` and
``cull`` against an independent reference: every output matched in every
cycle. Five wrong designs put into that comparison were all caught. No
functional fault was found. The findings below were shown on the routed
square block of the change (route-s32a, eco2-s32a).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - moderate
     - Row A counted the clock arrival at the input delays' reference
       register (252.7 ps) as time used: 920.2 ps, 103% of the period, on
       a path with +148.3 ps of slack. The floor could not fail there.
     - A stage that starts at a port counts its time from the clock at the
       port budgets' reference register, as a register start counts from
       its own clock pin.
     - Row A reads 671.8 ps (75.2%) on eco2-s32a, and 611.7 ps with its
       endpoints cut to ``setup_start`` alone.
   * - R2
     - minor
     - The box test's registers of ECO 2 (A+3 and A+4) were in no row.
     - They join the A+3 and A+4 rows as patterns that may match nothing
       on the base layouts.
     - The routed stage reports of eco2-t32f and eco2-s32a (200 and 53
       endpoints).
   * - R3
     - minor
     - Specification 4.2 left the lanes' second stage of the A+12 issue out
       of A+13, which the report's lane row counts.
     - Text added.
     - Specification 4.2.
   * - R4
     - minor
     - The report's rows are the cycles of LANES 4; with LANES 5 the lane
       rows would be labelled wrongly and A+16 and A+17 have no row.
     - The report stops for another lane count, and section 6 says so.
     - Found by reading; no five-lane layout is built.
