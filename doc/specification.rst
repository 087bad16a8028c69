==========================================
Attribute setup block: specification
==========================================

1 Design
========

The attribute setup block (``attribute_setup``) sits in each shader core of the
GPU between the tile-list reader and the fragment front end. It takes vertices
and triangles from the tile-list reader, computes the perspective plane
equations of each triangle, premultiplies each new vertex's varyings by its 1/w,
and serves both to the fragment front end through two quad ports and one plane
port. It is hardened as one flat ASAP7 block with twelve SRAM macros and runs at
1.12 GHz (893 ps) at the SS corner in release 2.2, and at 1.06 GHz (943 ps)
in releases 1.0 to 2.1.

The sizing parameter ``LANES`` sets the number of FP32 multiply lanes. A
triangle occupies the lanes for one frame of F = ceil(9/LANES) + ceil(16/LANES)
cycles. ``LANES`` is 4 (F = 7) or 5 (F = 6). Three lanes give a 9-cycle frame,
which misses the throughput of one triangle every 7 cycles. Section 12 gives
the synthesized size of both and the choice.

The block has the units below, in data-flow order. Each unit is one module in
its own file.

====================  ===========================================================
Unit                  Function
====================  ===========================================================
``vertex_input``      beat assembly, header decode, two-vertex varying buffer,
                      pending-slot table, vertex sequence
``position_table``    {x, y, 1/w} of 256 slots in two ``fakeram_256x64``
                      macros, frame-scheduled reads and writes, one held
                      write
``triangle_input``    pending-slot check, frame-aligned accept
``setup_front``       position reads, differences, determinant, cull test,
                      fixed-point to FP32 conversion
``reciprocal``        FP32 reciprocal by table and one Newton step, one
                      operation per cycle, shared by 1/det and 1/w
``lane_scheduler``    static frame schedule of setup and premultiply operands
``fp_mul_lane``       FP32 multiply, two stages, each stage clock-gated by the
                      valid bit of the operation it receives (LANES copies)
``setup_back``        1/w gradient sums, record assembly, cull
``param_write``       collects 16 products, rotates 8 pairs to their banks
``param_buffer``      8 banks of ``fakeram_256x64`` with their registers
``quad_fetch``        skid and request registers, bank arbiters, stall, read
                      crossbar, response registers
``triangle_buffer``   ``fakeram7_256x256`` and ``fakeram_256x64``, write priority
``plane_port``        plane request and response registers
``axi_regs``          AXI4-Lite slave, control, status and event counters
``clock_reset``       divider clock gate, reset pipeline
====================  ===========================================================

The ports, registers and their cycle-exact behaviour are given in the
interface document (*Attribute setup block: interface*). This document gives the
function, the arithmetic and the schedule that produce them.

2 Function
==========

2.1 Vertices
------------

A vertex arrives on the vertex stream as five 128-bit beats. Beat 0 holds the
screen position (x, y in signed 16.8 fixed point), w (FP32), the vertex slot
(0 to 255) and the varying count (0 to 16). Beats 1 to 4 hold varyings 0 to 15,
four to a beat. All five beats are sent whatever the count.

For each vertex the block computes rw = recip(w) (section 3.3) and writes
{x, y, rw} into entry ``slot`` of the position table. It then premultiplies
the varyings: varying j becomes v_j * rw (section 3.2) for j below the count,
and +0.0 for j at or above the count. The 16 results are written into the
parameter buffer at address ``slot`` (section 7).

2.2 Triangles
-------------

A triangle arrives on the triangle stream as one 32-bit word with a
triangle-buffer index and three vertex slots s0, s1 and s2. Let (xi, yi, rwi)
be the position-table entry of slot si. With exact fixed-point differences
dij = (xi - xj, yi - yj), the block computes:

- det = dx10 * dy20 - dx20 * dy10, exact, with 16 fraction bits
- cull = (det == 0) or (det < 0 and CULL_CW) or (det > 0 and CULL_CCW) or
  (CULL_SMALL and no sample point in the bounding box)
- r = recip(fp32(det))
- a0 = r * rw0, a1 = r * rw1, a2 = r * rw2 (level 1)
- g1x = a1 * (y2 - y0), g1y = a1 * (x0 - x2)
- g2x = a2 * (y0 - y1), g2y = a2 * (x1 - x0)
- h0x = a0 * (y1 - y2), h0y = a0 * (x2 - x1) (level 2)
- gwx = (g1x + g2x) + h0x and gwy = (g1y + g2y) + h0y

Here x2 - x0 and the like are the FP32 values of the fixed-point differences,
which are exact (section 3.5), and * and + are the FP32 operations of
section 3. g1 and g2 are the gradients of lambda1/w and lambda2/w, gw that of
1/w, so that at a pixel (px, py) the fragment front end evaluates
lambda1/w = g1x * (px - x0) + g1y * (py - y0), lambda2/w likewise, and
1/w = rw0 + gwx * (px - x0) + gwy * (py - y0).

The record of section 8 is written to entry ``index`` of the triangle buffer.
A culled triangle is written at the same latency with the cull flag set and
g1x, g1y, g2x, g2y, gwx and gwy all +0.0. Its x0, y0, rw0 and slots are
written as for any other triangle, and it is counted in CULLED.

The facing of a triangle is the sign of the exact determinant, negative for
clockwise order and positive for counter-clockwise. CULL_CW and CULL_CCW are
fields of the control register from release 1.3. Both clear, their reset
value, give the behaviour of release 1.2, in which a negative determinant is
set up like a positive one. The fields are taken once for each triangle, in
the cycle that the interface document gives.

Release 3.1 adds CULL_SMALL (ECO 2). The sample points are the pixel
centres (i + 0.5, j + 0.5) for integers i and j. With CULL_SMALL set, a
triangle is culled when its bounding box, from the minimum and maximum of
x0, x1 and x2 and of y0, y1 and y2, holds no sample point on or inside it:
there is no integer i with xmin <= i + 0.5 <= xmax, or no integer j with
ymin <= j + 0.5 <= ymax. The test is conservative. A triangle kept may still
cover no sample point, but a triangle culled by it covers none, because the
triangle lies inside its box. Such a triangle is written and counted exactly
as any culled one. With CULL_SMALL clear the block behaves as release 3.0,
apart from the IDENT revision. CULL_SMALL is sampled with the facing fields.

2.3 Fetch
---------

A quad request names three slots and a varying pair p (0 to 7) and returns
varyings 2p and 2p + 1 of each of the three slots, as stored in the parameter
buffer. A plane request names a triangle-buffer index and returns the record.

3 Arithmetic
============

3.1 Number formats
------------------

Positions are signed 16.8 fixed point in 24-bit two's complement, from
-32768.0 to 32767.99609375. All other values are IEEE 754 binary32 (FP32),
with these rules everywhere in the block:

- a subnormal input is read as zero of the same sign
- rounding is to nearest, ties to even (RNE)
- underflow is tested before rounding: a result whose exact value is nonzero
  and smaller than 2^-126 in magnitude is zero of the exact value's sign, even
  where rounding it to 24 bits would give 2^-126
- overflow is tested after rounding: a result that rounds to 2^128 or more in
  magnitude is infinity of its sign
- every NaN result is the quiet NaN 0x7FC00000, whatever the inputs' NaN
  payloads and signs

The tests use the operand pair 0x3F000001 x 0x00FFFFFE, whose exact product is
2^-126 - 2^-172, as the underflow case. Its result is 0x00000000, and that of
0xBF000001 x 0x00FFFFFE is 0x80000000.

3.2 Multiply
------------

x * y is the exact product rounded as in section 3.1. The special cases
follow IEEE 754: infinity times zero is NaN, infinity times a nonzero finite
value or infinity is infinity, zero times a finite value is zero, and the sign
of every non-NaN result is the exclusive OR of the operands' signs.

3.3 Reciprocal
--------------

recip(a) is computed by a 512-entry seed table and one Newton step. It is not
always correctly rounded. For a normal input a = (-1)^s * 1.m * 2^(e-127),
with 24-bit significand M = {1, m} (M / 2^23 in [1, 2)):

1. Table. The index is i = m[22:14]. The 12-bit seed is
   Y0[i] = floor((floor(2^23 / (1025 + 2i)) + 1) / 2), which is 2^22 / (1025 + 2i)
   rounded half up. Y0 lies between 2049 and 4092 and stands for Y0 / 2^12.
2. First product. P = M * Y0 (36 bits). Pt = P[35:10] (26 bits, truncated).
3. Correction. Q = 2^26 - Pt (26 bits), which stands for 2 - M*Y0/2^35.
4. Second product. R = Y0 * Q (38 bits), which stands for R / 2^37 and lies
   between 0.4999 and 1. R[37] is always 0 and R[36:35] is never 00.
5. Normalization. If R[36] is 1, the significand is S = R[36:13], the round
   bit is R[12], the sticky bit is the OR of R[11:0], and the exponent is
   E = 253 - e. Otherwise S = R[35:12], the round bit is R[11], the sticky bit
   is the OR of R[10:0], and E = 252 - e.
6. Rounding. S is rounded to nearest even with the round and sticky bits.
   A carry out of S (S = 2^24) gives S = 2^23 and E + 1.
7. Underflow. If E (before rounding) is 0 or below, the result is zero of
   sign s. Otherwise the result is {s, E, S[22:0]} after rounding.

A significand of exactly 1.0 (m = 0) skips steps 1 to 6 and gives the exact
power of two: E = 254 - e and S = 2^23, with the underflow test of step 7
(a = 2^127 gives zero). The special inputs give:

================================  =======================================
Input                             Result
================================  =======================================
+0, -0 or a subnormal             infinity of the input's sign
+infinity, -infinity              zero of the input's sign
NaN                               0x7FC00000
================================  =======================================

No reciprocal overflows, since the smallest normal input 2^-126 gives 2^126.

3.4 Add
-------

x + y is the exact sum rounded as in section 3.1. The exact sum of two FP32
values below 2^-126 in magnitude is always exactly representable, so the
underflow rule only matters for sums of opposite signs. An exact zero sum of
operands with opposite signs is +0. The sum of two zeros is -0 only when both
are -0. Infinity minus infinity is NaN, and infinity plus a finite value is
that infinity.

3.5 Fixed-point conversions
---------------------------

A difference of two 16.8 positions has at most 24 magnitude bits, so its FP32
value (difference / 256) is exact. A zero difference is +0.0.

The determinant is a signed 51-bit integer with 16 fraction bits (its
magnitude is below 2^49). fp32(det) rounds its magnitude to 24 significant
bits by RNE, with exponent 127 + k - 16 where 2^k is the leading one of
the magnitude of det before rounding (plus one if rounding carries). It never overflows or
underflows. A zero determinant culls the triangle and its fp32 value is not
used.

3.6 Sample test
---------------

In 16.8 fixed point the sample points lie at 256 i + 128. The gaps between
them are numbered, and gap k holds the positions p with 256 k + 128 < p <=
256 k + 384, so that

    gap(p) = floor((p - 129) / 256)

A box holds no sample column exactly when x0, x1 and x2 lie in one gap and
none of them lies on a sample, that is, none has the fraction 0x80. The only
sample in a gap's range is its top end. The same holds for rows. The test
needs neither the minimum nor the maximum, and gives the same result for
every order of the vertices.

The positions are signed 24-bit values from -2^23 to 2^23 - 1. gap(p) is
taken over 25 bits, where p - 129 lies between -2^23 - 129 and 2^23 - 130,
and its 17 upper bits are the gap number, from -32769 to 32767. A 16-bit
gap would wrap the most negative position's gap (-32769) onto the most
positive one (32767). The third vertex is rebuilt as x2 = x0 - (x0 - x2)
and y2 = y0 + (y2 - y0) from the registered differences of section 3.5,
exact in 25 bits and within the 24-bit range, since it is a position.

4 Frame schedule
================

4.1 Frames
----------

After the core reset the block counts frames of F cycles with a free-running
frame cycle k = 0 to F - 1. The first cycle after the core reset ends has k = 0
(interface document, section on resets). Triangles are accepted only in cycles
with k = 0. Each frame gives the lanes one triangle's nine setup operations and
one vertex's sixteen premultiply operations. A lane operation issued in cycle t
has its result in the lane's output register from cycle t + 2. The reciprocal
takes an operand in cycle t and has its result from cycle t + 2.

4.2 Setup stages
----------------

The table below lists what happens to a triangle accepted in cycle A. Every
step has a fixed cycle, and a step of one triangle never waits for another.

==========  ==================  =================================================
Cycle       k (LANES 4 / 5)     Step
==========  ==================  =================================================
A           0 / 0               triangle accepted into the triangle register,
                                positions of s0 and s1 read
A+1         1 / 1               differences of s1 and s0 to FP32, position of
                                s2 read
A+2         2 / 2               differences with s2 to FP32, second halves of
                                rw0 and rw1 read
A+3         3 / 3               determinant partial products, third vertex of
                                the box
A+4         4 / 4               determinant sum and zero test, sample test of
                                the box
A+5         5 / 5               determinant magnitude and leading one
A+6         6 / 0               determinant normalized and rounded to FP32,
                                cull test with the facing fields
A+7         0 / 1               reciprocal, table and first product
A+8         1 / 2               reciprocal, second product and rounding
A+9         2 / 3               level 1 issue (a0, a1, a2 on lanes 0 to 2)
A+10        3 / 4               level 1 in the lanes' second stage
A+11        4 / 5               level 2 issue (LANES 4: g1x, g2x, h0x on lanes 0
                                to 2; LANES 5: g1x, g2x, h0x, g1y, g2y on lanes
                                0 to 4)
A+12        5 / 0               LANES 4: level 2 issue of g1y, g2y, h0y. Both:
                                the lanes' second stage of the A+11 issue
A+13        6 / 1               add g1x + g2x. LANES 4: the lanes' second stage
                                of the A+12 issue
A+14        0 / 2               add (g1x + g2x) + h0x, add g1y + g2y
A+15        1 / 3               LANES 4: add (g1y + g2y) + h0y, record write.
                                LANES 5: level 2 issue of h0y on lane 3
A+16        - / 4               LANES 5: h0y in lane 3's second stage
A+17        - / 5               LANES 5: add (g1y + g2y) + h0y, record write
==========  ==================  =================================================

A position read in a cycle returns its word from the macro in the next
cycle, so each step that uses positions is timed from the macro's clock pin
(section 4.6). Each determinant product is split at bit 12 of its second
factor, so that the four partial products fill A+3 and their sum fills A+4.
The determinant's sign and zero test wait in their registers from A+4 to
A+6, where the determinant is rounded and the facing fields of the control
register are sampled (interface document, section 4). Every cycle from A to
A + SETUP_LATENCY holds a step of its own.

The sample test of release 3.1 starts from registers of A+3: x0, y0, x1
and y1, registered at the edge that closes A+1, and the differences
registered at the edge that closes A+2, from which the third vertex is
rebuilt at the edge that closes A+3. Nothing more loads the position macros'
outputs, which launch the A+2 stage. The test's result is registered at the
edge that closes A+4 and read with CULL_SMALL at the edge that closes A+6.
The third vertex's registers and the result register load at every edge.
The next triangle's A is A+6 at the earliest (interval 6 with 5 lanes), and
its positions are registered at the edge that closes A+7, so every edge from
A+3 to A+6 loads the same values into them.

The setup latency ``SETUP_LATENCY`` is the number of cycles from the accept to
the cycle whose closing edge writes the record: 15 with 4 lanes and 17 with 5.
It is a parameter of the RTL derived from ``LANES``. The limit is 32. With 5
lanes the sixth level 2 operation shares the next frame's level 1 cycle, where
lane 3 is otherwise idle.

4.3 Lane use within a frame
---------------------------

The table below gives each frame cycle's lane use. L1 and L2 are setup
operations of the triangle accepted one frame earlier (for LANES 5, the h0y in
k = 3 is that of the triangle accepted two frames earlier), and P is
premultiply.

=====  ===========================  ===========================
k      LANES 4                      LANES 5
=====  ===========================  ===========================
0      P varyings 0 to 3            P varyings 0 to 3
1      P varyings 4 to 7            P varyings 4 to 7
2      L1 on lanes 0 to 2           P varyings 8 to 11
3      P varyings 8 to 11           L1 on lanes 0 to 2, h0y on 3
4      L2 on lanes 0 to 2           P varyings 12 to 15
5      L2 on lanes 0 to 2           L2 on lanes 0 to 4
6      P varyings 12 to 15          (none)
=====  ===========================  ===========================

Premultiply varying j goes to lane j mod 4. A lane whose varying index is at or
above the vertex's count, and every lane with no operation, receives an
invalid operation, and its two stages hold their registers through their clock
gates. A stage is enabled only by the valid bit of the operation that it
receives, so a lane stops only when it is empty. The reciprocal takes the
determinant in k = 0 (LANES 4) or k = 1 (LANES 5). Every other cycle is free
for a vertex's 1/w.

4.4 Vertex sequence
-------------------

The vertex input has a two-entry varying buffer. Beat 0 of a vertex is
accepted only when an entry is free and no beat 0 has been accepted earlier in
the same frame, and it allocates that entry. Beats 1 to 4 fill the entry.

The w of beat 0 enters the reciprocal in the first cycle after the beat that
is not the determinant's cycle. x, y and the slot travel beside it, and when
rw leaves the reciprocal (two cycles later) {x, y, rw} are offered to the
position table and rw is written to the vertex's entry. The position table
writes the entry in the same cycle, or holds the whole write (slot, x, y and
rw) until the frame's first write cycle (section 4.6). The next beat 0 can
come before that write, and reloads the registers that offered it, so the
held write keeps its own copy.

A vertex is complete once its beat 4 and its rw have both been captured. It is
premultiplied in its premultiply frame: the first frame that starts after it
is complete and is not already taken by an older vertex. The entry is free
again from the first cycle of the frame after the premultiply frame.

The pending-slot table holds the slot of every vertex from the cycle after its
beat 0 through the last cycle before its premultiply frame. A triangle is
accepted in a cycle with k = 0 only when none of its three slots is pending in
that cycle. It therefore waits only for its own vertices, and its position
reads come after their position-table writes (section 4.6).

4.5 Ordering of records and varyings
------------------------------------

A vertex premultiplied in the frame that starts in cycle M has its parameter
write in arbitration cycle W = M + 8 (LANES 4) or M + 6 (LANES 5) and in the
SRAM at the edge that closes W + 1. A triangle that refers to the vertex is
accepted in cycle M or later, so its record is visible from M + SETUP_LATENCY
on. A quad fetch accepted with the record's first visible plane read reads
its banks at the edge that closes M + SETUP_LATENCY + 2, which is at least six
cycles after the parameter write. A record therefore never becomes visible
before the varyings of its vertices.

The sustained workload brings one new 16-varying vertex with each triangle.
Each vertex's five beats fit in one frame, its premultiply takes the next frame
and its triangle is accepted at that frame's start, so one triangle is
accepted every F cycles. With 4 lanes an in-order tile-list reader, which
presents each triangle right after the last beat of its new vertex and sends
the next vertex only after that triangle is accepted, gets the same rate. With
5 lanes the five beats, the cycle in which the triangle is presented and the
registered ready exceed the 6-cycle frame, so such a reader gets one triangle
every 12 cycles, and a reader must send the next vertex before the triangle is
accepted to reach 6.

4.6 Position reads and writes
-----------------------------

The position table is two ``fakeram_256x64`` macros with one port each. Both
hold x and y of every slot, and each holds one half of its rw, so that a
64-bit word is {x, y, rw[15:0]} in macro 0 and {x, y, rw[31:16]} in macro 1
(bits 63:40 x, 39:16 y, 15:0 the half). Every bit of both words is used.

A triangle's reads go out at the edges that close frame cycles 0, 1 and 2
and use the port of each macro as given below. The ready of a triangle looks
at the word of the previous cycle, which the source holds into the accept
cycle, so the first reads are addressed from a register that takes the
triangle word's slots in every cycle with a valid word. The second and third
reads are addressed from the triangle register.

=====  ========  ========  ==============================================
Edge   Macro 0   Macro 1   Used in the next cycle for
=====  ========  ========  ==============================================
A      s0        s1        x0, y0, x1, y1, low half of rw0, high of rw1
A+1    s2        s2        x2, y2 and rw2
A+2    s1        s0        low half of rw1, high half of rw0
=====  ========  ========  ==============================================

The read of A goes out whenever the ready is high. Under the stream rules a
ready in a cycle with k = 0 always ends in an accept, because the source held
a valid word through the cycle before, in which the ready was low. A source
that drops its valid there gets a read that nothing uses, and no write is
lost to it, since no write goes to the macros in that cycle. The macros are enabled only for
these reads and for writes, and never while the core is in reset.

A write is offered in the cycle in which its rw leaves the reciprocal. The
macros are written only at edges that close frame cycles 3 to F - 1, which
no read uses. A write offered in cycles 0 to 2 is held in one register with
its slot, x, y and rw, and written at the edge that closes cycle 3 of the
same frame.

One held write is enough. Beat 0 of a vertex in cycle b offers its write in
cycle b + 3, or b + 4 when b + 1 is the determinant's cycle, and a held
write is written at most three cycles after it is offered, by b + 7. The
next beat 0 comes no earlier than b + 5 and offers its write no earlier than
b + 8.

The pending-slot table still covers every slot until its write is in the
macros. A vertex is complete only once its rw is captured, in the cycle in
which its write is offered. If that cycle has k of 3 or more, the write
closes it. If k is 0 to 2, the held write closes cycle 3 of the same frame.
In both cases the write is in the macros before the first frame that starts
after completion, which is the vertex's premultiply frame at the earliest.
The slot stays pending until that frame starts, and a triangle that reads it
is accepted in that frame's first cycle or later, so its first read closes
a cycle after the write. A triangle accepted before a vertex's beat 0 has
read all its positions by the edge that closes A + 2, and the earliest write
of that vertex closes b + 3, so it still reads the slot's former position.

A core reset drops a held write with its vertex. The read and write cycles
for each case where a read and a write meet are listed in the interface
document.

5 Vertex and triangle layouts
=============================

The vertex beats are laid out as below.

=======  ===========  ====================================================
Beat     Bits         Field
=======  ===========  ====================================================
0        23:0         x, signed 16.8
0        47:24        y, signed 16.8
0        79:48        w, FP32
0        87:80        slot
0        92:88        varying count; 17 to 31 are read as 16
0        127:93       reserved, ignored
1 to 4   32j+31:32j   varying 4 (beat - 1) + j, FP32, for j = 0 to 3
=======  ===========  ====================================================

The triangle word is laid out as below.

=======  ==================================
Bits     Field
=======  ==================================
7:0      triangle-buffer index
15:8     slot s0
23:16    slot s1
31:24    slot s2
=======  ==================================

6 Reciprocal and lane timing
============================

The reciprocal has two stages. The first holds the operand select, the seed
table and the first product. The second holds the correction, the second
product, normalization, rounding and the special cases. Each lane has two
stages. The first holds the operand select, the fan-out from the shared
operand registers and the partial-product tree. The second holds the final
carry-propagate add, normalization, rounding and the special cases.

The per-stage budget is the full period less the flip-flop's clock-to-output
and setup, uncertainty and derates. Every setup stage must have positive slack
at SS and use at least 60% of the period (536 ps at 893 ps), so that no stage
exists only to wait for a slot.

The routed stage report times each cycle from A to A + SETUP_LATENCY by the
registers that it loads, the box test's registers of release 3.1 with those
of A+3 and A+4. Cycle A starts at the triangle ports, so its time counts
their input delay from the clock at the port budgets' reference register.
The lanes' first stage loads in A+9, A+11 and A+12 and their second in
A+10, A+12 and A+13, and one row times each stage for its three cycles. The
rows are those of LANES 4, the lane count of both blocks, and the report
stops for another.

7 Parameter buffer and quad fetch
=================================

7.1 Layout
----------

Varying pair p (varyings 2p and 2p + 1) of slot s is stored in bank
(s + p) mod 8 at address s. Bits 31:0 of the word hold varying 2p and bits
63:32 varying 2p + 1. The eight pairs of a vertex therefore lie in eight
different banks and are written in one cycle.

7.2 Parameter write
-------------------

``param_write`` captures the four products of each premultiply cycle. In the
first cycle in which the last products are in the lanes' output registers
(W = M + 8 with LANES 4, M + 6 with 5), it rotates the eight pairs by the slot and loads all eight banks' address and
write-data registers in place of a read grant. The banks write at the edge that
closes W + 1. W is known two cycles ahead.

7.3 Fetch pipeline
------------------

Each quad port has a one-entry skid register ahead of the request register, so
that its ready is a register output and a request accepted while the ports are
stalled is kept. The ready is high when the skid register is empty, except as
section 7.5 says. A request accepted in cycle t passes these registers:

========  ============================================================
Edge      Register
========  ============================================================
end of t  request register (or the skid register when the port stalls)
t + 1     bank address registers, after arbitration in cycle t + 1
t + 2     SRAM read
t + 3     bank data registers
t + 4     response register, after the read crossbar
========  ============================================================

A fetch that meets no stall has its response valid in cycle t + 5. Responses
on each port come in request order. The limit is 7, which leaves two cycles for
repeater stages on the crossbar.

7.4 Arbitration
---------------

The arbitration stage holds one fetch of each port, six reads in all. Each
cycle, every bank grants one address: that of the first outstanding read in the
order port 0 vertex 0, 1, 2, then port 1 vertex 0, 1, 2, and with it every
other outstanding read of the same address in that bank. Reads of one address
therefore share the access. When every outstanding read is granted, both ports
advance, each loading its skid register's request or a new one. Otherwise both
ports stall and the granted reads keep their data until the last read is
granted. A fetch whose three reads and the other port's three fall into
different banks or share addresses meets no conflict. A stall cycle is a cycle
in which the stage holds a fetch and does not advance.

7.5 Writes and readies
----------------------

In the write cycle W the stage grants nothing. Both quad readies are low in
cycle W - 1, because a fetch accepted then would arbitrate in W. Both readies
are also low in cycle W when, in cycle W - 1, the skid register of either port
holds a request or the stage holds a fetch that does not advance, because that
fetch arbitrates in W and a fetch accepted in W would wait behind it. A fetch
accepted while the stage is not stalled therefore never waits for a write.

8 Triangle buffer and plane port
================================

The record is written in one cycle to both macros at the triangle's index.
``fakeram7_256x256`` holds bits 255:0 and ``fakeram_256x64`` bits 319:256. The
write has priority, and ``pl_req_ready`` is low in cycle A + SETUP_LATENCY - 1,
whose plane request would meet it. A plane request accepted in cycle t reads
the macros at the edge that closes t + 1, and its response is valid in cycle
t + 3. A request accepted in cycle A + SETUP_LATENCY or later returns the new
record, and one accepted in cycle A + SETUP_LATENCY - 2 or earlier the previous
contents.

The record is laid out as below. Bits 319:297 are written as zero.

=========  =====  =======================================
Bits       Field  Format
=========  =====  =======================================
23:0       x0     signed 16.8
47:24      y0     signed 16.8
79:48      rw0    FP32
111:80     g1x    FP32
143:112    g1y    FP32
175:144    g2x    FP32
207:176    g2y    FP32
239:208    gwx    FP32
271:240    gwy    FP32
279:272    s0     slot
287:280    s1     slot
295:288    s2     slot
296        cull   1 when culled (section 2.2)
=========  =====  =======================================

9 Registers
===========

The registers are read and written over AXI4-Lite on ``clk_axi``. Their map,
fields and access rules are in the interface document. The event counters
count on ``clk_core`` while the control register's enable is set.

10 Clocks and resets
====================

10.1 Clocks
-----------

``clk_core`` enters at the southwest corner. ``clk_axi`` is ``clk_core``
through a clock gate whose enable is the phase register, which samples
``clk_axi_phase`` on every ``clk_core`` edge and has no reset. The GPU clock
controller drives ``clk_axi_phase`` high in every other cycle from power-up on,
through both resets, so that all ten cores and the AXI fabric share one phase.
``clk_axi`` rises at the ``clk_core`` edge after the one that samples
``clk_axi_phase`` high, and the fabric's edges (560 MHz in release 2.2, 530
MHz before) coincide with those. It
therefore runs in every reset. In test mode the gate is open. Paths between the
clocks are synchronous and timed, and the block has no synchronizer.

The lane stages, the parameter-write collection registers and the quad
response and crossbar hold registers sit behind clock gates that are open in
test mode.

Each of the twelve SRAM macros takes its clock through a clock gate of its
own in its wrapper, whose enable is the macro's chip enable. The gate opens
in exactly the cycles in which its macro reads or writes, and the chip
enable stays on the macro. Every chip enable is formed from registers and
the registered core reset. The enables are unknown in the first two cycles
after power-up, while the reset pipeline fills, and low from the third
cycle of a core reset to its end, so that every gate is closed and known
then and in the first cycle after the reset. An AXI reset touches no
macro.

10.2 Resets
-----------

``rst_core_n`` is synchronous to ``clk_core`` and passes through a two-stage
reset pipeline. A core reset alone empties every core pipeline and port, drops
any partly received vertex, any triangle and vertex in flight and any fetch,
clears the pending-slot table and the counters, and holds every core-side
ready and response valid low. The position table and the SRAM contents are
kept. A slot whose vertex was in flight (from its beat 0 to its parameter
write) and an index whose triangle was in flight hold undefined contents until
they are written again, and every other slot and record keeps its contents. No
SRAM is written or read while the core is in reset. The AXI side keeps
running and reads the counters as zero.

``axi_aresetn`` is synchronous to ``clk_axi`` and acts directly. An AXI reset
alone clears the AXI handshakes and any response in flight and sets the control
register to its reset value, while the core runs on. The exact cycles in which
each ready falls and rises are given in the interface document.

11 Test
=======

Every flip-flop is a scan flip-flop on one of 16 chains, stitched by location
after the first global placement and stitched again once the clock tree is
built, so that the flip-flops clocked from one leaf net of the ungated tree
follow each other. The scan enable tree is built by place. The ``clk_axi``
registers are on their own chain. ``scan_out`` is tied low in the RTL and
driven by the chains after stitching.

``scan_en`` selects shift at every scan flip-flop and drives no clock gate.
``test_mode`` opens every clock gate, the macros' gates included, and the
divider gate at their SE pins, so that every flip-flop and macro is clocked
in both shift and capture. ``test_mode`` is
static for a whole test and is held by case analysis (0 in the functional
mode, 1 in shift mode). ``scan_en`` is held at 0 in the functional mode. In
shift mode it is timed as an input with a budget of 40% of the shift period,
because it falls before and rises after each capture while the clock runs.

12 Size, floorplan and clocking
===============================

12.1 Size
---------

The block of release 2.0 was synthesized at the SS corner with 4 and with 5
lanes, with every register kept by name. The counts are given below
(standard cells without the twelve macros, whose area is 10,517.6 um2).

=====  ======  =========  ================  ============
LANES  Cells   Registers  Cell area (um2)   SLVT share
=====  ======  =========  ================  ============
4      40,143  6,958      5,553.4           23.6%
5      41,884  7,049      5,762.5           23.0%
=====  ======  =========  ================  ============

``LANES`` stays 4. Five lanes would bring the count nearer the planned
52,000 cells, but they change the frame to 6 cycles and the setup latency to
17, and the block keeps the port behaviour of release 1.3. The planned size
is restated as about 40,000 synthesized cells, 46,000 placed cells and
49,000 routed cells. Nothing is padded or cut to reach a size. The parts of
the routed block of release 2.0 (run route-r20a) are given below beside
those of release 1.2 (run route-r12k), counted by name from the final
database (``flow/cell_parts.tcl``).

===============================================  ==========  ==========
Part                                             1.2         2.0
===============================================  ==========  ==========
synthesized cells under their own names          68,430      36,875
tie cells                                        24          24
scan enable and test mode trees, chain ends      1,437       345
clock gate clones                                4,072       232
clock trunk and tree buffers                     5,368       653
cells added or rebuilt by repair                 12,793      9,036
hold repair                                      1,709       666
spare groups (section 12.7)                      1,410       1,185
standard cells                                   95,243      49,016
taps                                             7,694       6,645
===============================================  ==========  ==========

Releases 1.0 to 1.3 held the position table in 20,480 flip-flops with 272
clock gates and an 80-bit 256-to-1 read multiplexer of about 14,250 cells.
They synthesized to 71,133 cells (27,375 registers, 13,128.9 um2) with ten
macros, and routed to 95,243 standard cells in release 1.2 (run route-r12k).

12.2 Outline
------------

The die is a 2:1 rectangle with its long edges east and west. The core is
sized from the cell area of the synthesized netlist as the floorplan reads
it, the growth of the scan swap and the macro area at 53% utilization, and
inset from the die edge by a margin m = 2.16 um (eight M4 pitches), so that

    (w - 2m) (2w - 2m) = (5,553.4 + 507.2 + 10,517.6) um2 / 0.53
                       = 31,279.7 um2

which gives a die width w of 128.52 um after rounding to 1.08 um. The scan
growth counts every flip-flop at the width of its scan twin (DFFHQNx1 1.080 um,
SDFHx1 1.350 um). Synthesis and the floorplan read the same 40,143 cells of
5,553.4 um2, cell by cell. Release 2.0 had given 5,355.3 um2 as the
synthesized figure, because it took the twelve macros at their LEF area
(10,517.6 um2) from a synthesis total that counts them at their Liberty
area (10,319.6 um2), which is 198.1 um2 less. The outline was computed from
the floorplan's figure, so it is unaffected, and it is given below beside
that of release 1.x.

===========================  =====================  =====================
Figure                       Release 2.0            Release 1.x
===========================  =====================  =====================
die                          128.52 x 257.04 um     154.44 x 308.88 um
die area                     33,034.8 um2           47,703.4 um2
core                         124.20 x 252.72 um     150.12 x 304.56 um
utilization at the outline   52.8%                  53.0%
===========================  =====================  =====================

The die area is a goal of the project's sign-off configuration.

12.3 RTL freeze
---------------

The RTL of release 2.0 is frozen at commit f7627de, and the outline above is
fixed with it. A later change of the RTL needs a reason from a report, a
review or a failing test, and is recorded with the line that asked for it.

Release 2.1 changes the RTL after that freeze for one reason from a report.
The power record of release 2.0 (*Release 2.0: the position table in SRAM*,
section 5) found that every macro's clock pin toggles in every cycle and
draws the kit's clock pin energy whether the macro is enabled or not, which
took the block from 82.6 to 91.0 mW. The change gates each macro's clock
with its chip enable (section 10.1) and adds ``test_mode`` to the three
units that hold macros. Function, ports, their cycle behaviour and the
outline are unchanged.

Release 2.2 changes no RTL. Its timing at 893 ps (section 12.9) closed
with synthesis and the repairs at the new period, so the register
boundaries stay those of release 2.1.

Release 3.0 changes no RTL either. Its square block (section 12.10) is laid
out from the netlist of release 2.2.

Releases 1.0 to 1.3 were frozen at commit 6ee2236. The group gates of the
position table were added after that freeze for release 1.1, from the
project's clock power estimate, and ECO 1 (release 1.3, culling by facing)
was made on the metal layers of release 1.2 from a patch to the RTL. Release
2.0 folds that patch into the RTL.

12.4 Floorplan
--------------

The floorplan follows the data flow from west to east. The vertex input,
triangle input and the two position macros sit in the west, next to the
west pins and the clock pin, with the setup front beside the macros' pins.
The reciprocal and lanes sit at the centre. The eight parameter banks stand
in two columns of four in the southeast, the west column mirrored, so that
the pins of every bank (all on one edge, on M4) face a channel of 22 um that
holds the bank registers, arbiters and read crossbar. A strip of 15 um
between the east column and the east edge holds the quad request and
response registers beside the quad pins. Each macro keeps either 15 um or
nothing to each core edge, so that no row beside it is shorter than a tap
pitch.

The east side of release 1.x stacked four banks under the 84 um record
macro, which needs 262.8 um with its gaps and halos, against a core 252.72 um
tall. The 256x256 record macro therefore stands on the north edge in the
northwest, mirrored to face east, and the 256x64 record macro on the north
edge above the east bank column, beside the plane pins, facing west. The two
face each other across a channel of 44 x 57 um above the banks, which holds
the record registers and the plane port. The banks stand 15 um above the
south edge, so that the scan chain ends of the south pins below them lie
within reach of their pins, and the AXI registers lie under the north pins
between the record macros. The position macros stand in one column 15 um
from the west core edge, mirrored to face the setup front.

The macro placement is given below in die coordinates.

===============================  ======  ===============
Macro                            Orient  Lower left (um)
===============================  ======  ===============
parameter banks 0 to 3 (east)    R0      94.61, 17.18 (pitch 44.16)
parameter banks 4 to 7 (west)    MY      55.84, 17.18 (pitch 44.16)
record bits 255:0 (256x256)      MY      17.17, 170.88
record bits 319:256 (256x64)     R0      94.61, 212.88
position macro 0                 MY      17.17, 41.28
position macro 1                 MY      17.17, 85.44
===============================  ======  ===============

The signal pins keep their names, edges, layers and the order of release
1.x. Neighbouring pins stand at least two tracks (0.096 um) apart, the
closest pitch of release 1.x, and each edge places its pins at one pitch on
its tracks, as given below. ``clk_core`` stays at the southwest corner. The
pin map of release 1.x places 98 pins beyond the new outline, so the order
is kept in a file written once from the LEF of release 1.x, and the pins are
placed again in that order.

=====  =====  ====  ==========  ==============
Edge   Layer  Pins  Pitch (um)  Span (um)
=====  =====  ====  ==========  ==============
west   M4     164   1.536       3.32 to 253.69
north  M5     107   1.152       3.23 to 125.34
east   M4     795   0.288       14.17 to 242.84
south  M5     37    3.408       2.94 to 125.63
=====  =====  ====  ==========  ==============

12.5 Clocking
-------------

``clk_core`` enters at the southwest corner, where the GPU's clock spine ends.
A trunk of three large buffers on M6 and M7, with double width and spacing,
runs 178.6 um from the pin to a root at (52.8, 126.2) um, placed to minimize
the largest latency, and the tree builder works below it. The farthest sink
lies 165.3 um beyond the root. The divider gate sits where the trunk meets
the AXI branch.

Every clock gate that clocks more than eight flip-flops is cloned after global
placement, once for each cluster of its flip-flops, and each clone is placed
in its cluster, so that every gate drives one leaf buffer. The gates of
release 2.0 are those of the lanes, the parameter-write collection and the
quad fetch path. The position table's group and entry gates of release 1.x
retired with its flip-flops.

Each of the twelve macros takes its clock from a tap of its own, whose last
stage is the macro's clock gate (an ICGx8DC beside the macro pin) and whose
one or two buffers stand beside the tree, so that the macros are clocked
ahead of the registers that launch into their inputs, which need about 50
ps of hold at every corner. The taps of the record macros and of banks 0, 3
and 4 start at the trunk net ahead of the root buffer, the others at the
root, and the buffers of each group are chosen for its arrival. Release 2.0
fed taps of two inverters from the net one buffer below the root; with the
gate in them they came about 32 ps late. The registers that launch only
into a bank (its address, data, enable and write registers) take their
clock through one BUFx16f on each leaf net, except where that leaf would
come within 1 ps of the latest sink of the block, because the tree clocks them up to 8
ps earlier than release 2.0's did and a bank clocked early enough to lead
them by its lead of release 2.0 would widen the skew over all sinks.

In release 2.1 each macro's gate is a stage of its tap, placed and sized
by the flow and never cloned, and the gate's enable is timed as a clock
gating check at SS and FF with the gate's own clock arrival. The enable
is the chip enable's logic, a few gates from its registers, and the check
is reported for each gate. The gate must not move the macro clock pin later.
Each macro's lead at FF over the mean arrival of the registers that launch
into its inputs must be at least that of release 2.0, which keeps the SRAM
input hold class at its cause, and the setup stages A+1 and A+2, which
launch at the position macros, must keep at least 20 ps of slack at SS after
routing. Since the macros already lead the registers, a macro pin that came
earlier than in release 2.0 would add to the skew over all sinks, which
release 2.0 held at 70.4 ps against 80 ps. A macro whose gate cannot meet
these stays ungated, with its reason in the record.

The limits are 350 ps of insertion delay on ``clk_core``, 420 ps on
``clk_axi`` and 80 ps of skew. The insertion on ``clk_core`` must stay at
least 20 ps below its limit at SS on the project's own clock report, because
the sign-off extraction can read a few picoseconds more than the flow's own
and the GPU's spine is balanced to the block's figure. Release 1.1 and 1.2
also held the latest sink at SS to 330 ps. The routed block of release 2.1
(run route-r21m) gives the figures below beside release 2.0's (run
route-r20a), from the project clock report as the mean of early and late
arrival.

======================================  ==========  ==========  ==========  ==========
Figure                                  2.1 SS      2.1 FF      2.0 SS      2.0 FF
======================================  ==========  ==========  ==========  ==========
``clk_core`` insertion, latest sink     245.5 ps    170.3 ps    252.7 ps    171.0 ps
``clk_core`` registers, earliest        215.2 ps    146.4 ps    226.2 ps    153.3 ps
``clk_core`` macro clock pins           175.7 to    118.9 to    182.3 to    123.4 to
                                        187.4 ps    126.4 ps    196.4 ps    135.7 ps
``clk_core`` skew, all sinks            69.9 ps     51.4 ps     70.4 ps     47.6 ps
``clk_core`` skew, registers            28.5 ps     23.8 ps     23.7 ps     17.7 ps
``clk_axi`` insertion, latest sink      234.1 ps    156.8 ps    223.1 ps    147.2 ps
``clk_axi`` skew                        7.4 ps      5.1 ps      2.3 ps      2.5 ps
======================================  ==========  ==========  ==========  ==========

The latest sink at SS lies 104.5 ps inside its limit. Release 1.2 read
318.9 ps, with 73.5 ps of skew over all sinks (run route-r12k), since the
flip-flop table and its gates spanned a die a third larger. Each macro's
arrival and lead beside release 2.0's are given in the record of the
change (*Release 2.1: gated macro clocks*, section 5).

Release 2.2 is a speed grade of release 2.1: ``clk_core`` at 893 ps
(1.12 GHz) at SS and ``clk_axi`` at 1,786 ps (560 MHz), with the same
function, cycle behaviour, pins, outline and macro places. The period is set
once, as the first clock of the design file (``design.json``), from which
the functional constraints take the clock, ``clk_axi`` and the scan budget,
the testbench its clock and the sign-off configuration its period. The
uncertainty, the derates and the port budgets keep their values in
picoseconds, since they stand for the neighbours' own paths. The tree
keeps the limits and bars above. The macro taps and the bank registers'
lags are chosen by the flow from the clocked placement against two
windows, each macro's lead at FF of release 2.0 and an earliest arrival
at SS that keeps the skew over all sinks within its bar, and reported
(section 12.9).

On the layout of release 2.2 (run route-r22d) the latest ``clk_core``
sink is at 240.5 ps at SS, the skew over all sinks is 72.9 ps at SS and
54.4 ps at FF, and every macro leads its launching registers at FF by 2.3
to 8.4 ps more than its lead of release 2.0 (*Release 2.2: a 1.12 GHz
speed grade*, section 5).

12.6 Power grid
---------------

The grid joins the M1 and M2 rails of the rows to straps on M5 to M9, and its
M9 straps are the block's supply pins. VDD and VSS straps alternate on every
layer, and each pitch below runs from one VDD strap to the next. The layers
are given below.

=====  ==========  ==========  ==========  ====================================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ====================================
M1     horizontal  0.018       0.54        rails, joined to M2 along their
                                           whole length
M2     horizontal  0.018       0.54        rails
M5     vertical    0.120       2.7         straps, at 3.24 over the macros
                                           with vias to their M4 supply bars
M6     horizontal  0.288       5.4         straps
M7     vertical    0.288       5.4         straps joining M6 to M8
M8     horizontal  1.600       10.8        straps
M9     vertical    1.600       5.4         straps and supply pins (10.8 in
                                           release 1.x)
=====  ==========  ==========  ==========  ====================================

The rails reach M5 through a stack of 3, 2 and 2 cuts at every crossing. A
crossing of M5 and M6 has 2 cuts, of M6 and M7 4, of M7 and M8 84 and of M8
and M9 196. Every supply bar of every macro has a via to each M5 strap above
it.

The grid is sized for the current of the sign-off workload at TT (0.70 V),
with 2 mW added to each 256x64 macro and 6 mW to the 256x256 macro. Release
2.0 is sized before its first layout, for a block power of 82.6 mW on a core
of 124.20 x 252.72 um (die 128.52 x 257.04 um). The power is taken as
release 1.3's, on the expectation that the two position macros draw about
what the flip-flop table they replace drew, and the cells take what the
twelve macros leave. The densities of a square of cells and of a macro are
those of run signoff-full4, since neither changes with the outline. Only the
mean density rises, by the ratio of the core areas. The loads are given
below.

=====================  ==========  ============  ==========================
Load                   Power (mW)  Current (mA)  Density (uA/um2)
=====================  ==========  ============  ==========================
standard cells         18.5        26.4          5.8 at most (10 um square)
each 256x64 macro      5.0         7.1           10.2
256x256 macro          9.1         13.0          4.7
block                  82.6        118.0         3.76 (2.55 in release 1.x)
=====================  ==========  ============  ==========================

The limit of 3% of 0.70 V leaves 21 mV to each rail, and it is shared
between the block and the GPU top, whose drops add. A strap of pitch p that
the layer above feeds at intervals s, under a current density J, passes
J p s through each crossing and drops

    dV = J p s (r s / 8 + R)

at the middle of an interval, where r is its resistance per um and R that of
the vias of a crossing. The resistances are the kit's, as the sign-off
analysis takes them, at the widths above. The rails take the largest density
of the cells and M5 to M8 that of a 256x64 macro. M9 takes the block's mean,
because each of its intervals spans cells and macros alike.

The formula is scaled by what run grid-study read on the signed layout of
release 1.0 (81.5 mW). The open drop solver read up to 1.4 times the
router's on M5 at the banks. Fed at points 80 um apart along each M9 strap,
the worst VDD drop rose by 7.26 mV over the whole-strap feed, 1.32 times the
formula's 5.51 mV for M9. Each drop is therefore multiplied by 1.4 (M1 to M8)
or 1.32 (M9) before it is held to the share of its layer.

The drop of each layer, its share and the largest pitch of the layer above
(for M9 the largest feed interval) that the share allows are given below,
for the grid of release 2.0 fed every 80 um. Each largest pitch holds with
the layers below at their pitch.

==========  ========  =========  =======  ==========  =========  ===========  =====  ================
Layer       r         Fed every  R        Current at  Drop (mV)  With spread  Share  Largest in
            (ohm/um)  (um)       (ohm)    a crossing             (mV)         (mV)   the share
==========  ========  =========  =======  ==========  =========  ===========  =====  ================
M1 and M2   27.9      2.7        20.2     8.4 uA      0.25       0.35         3      M5 11.4 um
M5          3.86      5.4        5.9      148 uA      1.26       1.77         3      M6 8.0 um
M6          1.32      5.4        2.05     297 uA      0.87       1.22         2      M7 7.8 um
M7          1.39      10.8       0.098    593 uA      1.17       1.64         2      M8 11.9 um
M8          0.251     5.4        0.032    593 uA      0.12       0.17         2      M9 19.9 um
M9          0.251     80         none     1.62 mA     4.07       5.36         6      feeds 85 um apart
block                                                 7.75       10.51        18
top                                                                           3
total                                                                         21
==========  ========  =========  =======  ==========  =========  ===========  =====  ================

The rails and M5 to M8 keep the widths and pitches of release 1.x, since
their densities are local. On the M9 pitch of release 1.x (10.8 um) the
mean density of release 2.0 would drop 8.14 mV on M9 between feeds 80 um
apart, 10.72 mV with the spread, against a share of 6 mV. The share then
asks for feeds at most 60 um apart or an M9 pitch of at most 6.0 um. M9 is
set to 5.4 um, at the same width of 1.6 um and with 1.1 um between the
straps of the two nets (the kit asks 1.0 um beside straps this wide), so
that the feed interval given to the top stays 80 um. The same change feeds
M8 every 5.4 um, which takes its drop from 0.44 to 0.12 mV. At this pitch
M9 keeps its share with the spread up to a block power of about 92 mW.

The block's own share is 18 mV (2.57%) of each rail, from the feed points
on its M9 straps to the cell rails, and the top's grid up to the feed points
has the other 3 mV (0.43%). Release 1.x held these 3 mV in reserve for the
spread between solvers and for rails fed from one side beside a macro halo.
The spread is now carried in each layer's figure, and a rail fed from one
side drops four times as much along its length (0.32 mV in place of
0.08 mV), which stays within the share of the rails.

The top must feed every M9 strap of both nets at intervals of at most 80 um
along its length. The sign-off drop analysis feeds each net over the whole
length of its M9 straps, so M9 itself takes no drop there, and the figure
at the feed interval comes from a grid study of the routed layout. The
static drop of the signed layout of release 1.0 under its workload current
is given below for three ways of feeding it.

=================================  ===============  ===============  =============
Feed                               VDD              VSS              Run
=================================  ===============  ===============  =============
whole M9 straps                    2.60 mV (0.37%)  3.45 mV (0.49%)  signoff-full4
points every 80 um on each strap   9.86 mV (1.41%)  8.45 mV (1.21%)  grid-study
north and south strap ends only    48.7 mV (6.96%)  not run          grid-study
=================================  ===============  ===============  =============

The table of the layers is printed by ``scripts/grid_pitch.py --power 82.6
--die 128.52 257.04 --pitch M9=5.4``, which ends with an error when a layer
passes its share. The outline and power of the first synthesis are put in
the same way.

The layout flow's own drop report does not bound the grid. For release 1.0
it read 51.8 mV (8.2%) on VDD and 54.4 mV (8.6%) on VSS, because it takes
the default switching activity at SS (258 mW at 0.63 V) and puts 36% of that
power into an area of 80 by 40 um beside the record macros. Per milliwatt it
read 6.3 times the sign-off figure on VDD. The placement of the current
accounts for a factor of 4.0, the lower supply for 1.1 and the flow's drop
solver for 1.4.

12.7 Spare cells
----------------

From release 1.2 the standard cell area holds groups of spare cells, so that a
late fix can be made on the metal and via layers alone. The groups are placed
by the layout flow after global placement (``flow/spare_cells.tcl``) and are
not in the RTL or the synthesized netlist.

A late fix in this block is typically a changed condition or a new control
bit: one to four registers, a few two-input functions and a multiplexer for
each register's enable or reset, an inverter for a polarity, and a buffer
where a new net is long or meets a port. Each group holds one such fix. Its
cells are given below, all in LVT.

=================  ================================  =====
Role               Cell                              Count
=================  ================================  =====
inverter           INVx2                             2
buffer             BUFx2, BUFx4f                     2
NAND, NOR          NAND2x1, NOR2x1                   2
AND-OR-invert      AOI21x1, AOI22x1                  2
OR-AND-invert      OAI21x1, OAI22x1                  2
exclusive OR       XOR2x1                            1
2:1 multiplexer    AO22x1                            1
scan flip-flop     SDFHx1                            2
tie cell           TIELOx1                           1
=================  ================================  =====

The kit has no multiplexer cell, so a 2:1 multiplexer is the AO22 with one of
the group's inverters on its select. An exclusive OR with one input left on
the tie cell is a buffer with about the delay of a hold cell. Every input of
a group is tied to the group's tie cell and every output is open. The tie
cell, its net and every gate of a group are kept out of the repairs
(``dont_touch``), so they are never sized, buffered or removed. The
flip-flops are not, because a flip-flop that may not be touched stops the
clock tree builder. They cannot be sized either, since no repair may use a
scan flip-flop. Cells are named ``spare_gNNN_ROLE`` (``spare_g012_aoi1``),
and the tie net ``spare_gNNN_tie_net``.

Each group is placed legally at once, in three rows of free sites beside its
anchor, clear of taps, macro halos and blockages, and is held there (FIRM),
so that legalisation moves the logic around it and the group stays within
about 2 um of its centre.

The spare flip-flops are clocked and scanned like any other register. D is
tied low, CLK is on the ungated ``clk_core`` tree, or for the AXI unit's
groups on the ``clk_axi`` net of the divider gate, and SE and SI are
stitched into the chains (``clk_axi`` ones into the chain of the ``clk_axi``
registers, ``clk_core`` ones into the chain whose strip they stand in). A
fix that takes one changes only the nets on its D and QN pins.

A fix must find a spare flip-flop of its own clock, and the gates beside it,
within 20 um (Manhattan) of any register it touches, counted to every cell of
the group. A group's cells lie up to 1.6 um from its centre, a group stands
up to about 1 um off its anchor, and a register moves about 2 um after global
placement, so the groups stand on a diamond lattice of pitch p = 16 um, that
is, on a grid of 16 um whose two indices add up to an even number. Every
point then lies within p of a lattice point, and each point covers
2 p^2 = 512 um2. A lattice point inside a macro moves just outside its halo,
and the flow searches the lattice origin over one period in steps of 3 um
for the fewest groups. Four units where late fixes are most likely get
groups of their own, at the centres of clusters of their registers: the cull
test (2), the setup front (3), the AXI unit's ``clk_axi`` registers (5) and
the bank arbiters and fetch control (4). The AXI unit's five groups hold at
least as many cells of each kind as ECO 1 took there (9 inverters, 4 NOR2,
4 XOR2, 4 ``clk_axi`` flip-flops and two or fewer of the rest), where three
groups had held too few. A register counts as covered only by a group whose
flip-flops share its clock. Registers that no group of their clock covers
each get a group at the register that reaches most of the others, and
lattice points that cover no register alone are dropped.

The groups of the routed block of release 2.0 (run route-r20a) are given
below beside those of release 1.2, measured by ``make spare-check`` on the
routed DEF. Release 1.2 measured the reach to a group's centre.

=======================================  ==================  ==================
Figure                                   2.0 (route-r20a)    1.2 (route-r12k)
=======================================  ==================  ==================
groups                                   79                  94
spare cells                              1,185 of 49,016     1,410 of 95,243
                                         (2.42%)             (1.48%)
spare flip-flops                         158, 10 on          188, 6 on
                                         ``clk_axi``         ``clk_axi``
farthest ``clk_core`` register from      17.4 um             18.4 um (centre)
each cell of a group of its clock
farthest ``clk_axi`` register            6.2 um              5.8 um (centre)
largest spread of a group's cells        1.6 um              1.6 um
=======================================  ==================  ==================

The reach governs the count. The rows of release 2.0 take about 20,900 um2
beside the macros, which the lattice alone covers with about 41 groups, and
the edges of the core and the macros and the dense units add the rest. The
block has half the cells of release 1.2 on two thirds of its area, so the
share is 2.42% where about 1% was expected. A count of 1% (33 groups, 19 of
them on the lattice after the dense units) would need a lattice pitch of
about 23 um, beyond the reach. The check also traces
each spare flip-flop's clock to ``clk_core`` (through the divider gate alone
for ``clk_axi``) and fails one behind a design clock gate, follows its scan
input and output to the chain, holds each tie net to its own group, and
counts the kinds in the ``clk_axi`` groups within reach.

The spare flip-flops are never gated. The clock pins of all registers take
7.84 mW in release 1.1 (route-final) and 8.13 mW in release 1.2
(route-r12k), of the project's clock power report at the typical corner
(``make layout-clock-power``), so the 188 spare flip-flops take about
0.29 mW at their pins. The tree itself, without the register pins, takes
5.48 and 5.43 mW.

12.8 Power
----------

The block power is that of the sign-off power run, at TT on the routed
block with its parasitics, under the activity of the sign-off workload
(test ``workload``, seed 1), with 2 mW added to each 256x64 macro and 6 mW
to the 256x256 macro. Release 1.3 drew 82.6 mW and release 2.0 91.0 mW, of
which the twelve macros took 64.4 mW. The macros' clock pins took 34.2 mW
of that, since the kit's typical Liberty charges 1.345 pJ on each clock
edge whether the macro is enabled or not.

In the workload each macro is enabled in 55% of the cycles (the banks 34%
to 37% in the other long runs), so a gate that opens only in the enabled
cycles saves 1.28 mW a macro and 15.3 mW for the twelve (*Release 2.1:
gated macro clocks*, section 1). The block of release 2.1 is therefore
expected to draw about 76 mW, and its goal is at most 82.6 mW, release
1.3's figure, on the sign-off command's power figure. The power grid
(section 12.6) was sized for 82.6 mW and holds its share to about 92 mW.

The saving is an estimate on the kit's macro model. A compiled SRAM that
stops its own clock in cycles without an access would draw less than this
model when idle, and would gain less from the gate.

On the layout of release 2.1 (run route-r21m, sign-off run signoff-r21c)
the block draws 74.99 mW, of which the macros take 48.89 mW (15.47 mW less
than in release 2.0) and the clock tree 5.38 mW with the twelve gates.

At 1.12 GHz (release 2.2) the power that scales with the clock rises by
943 / 893. Of release 2.1's 74.99 mW (run signoff-r21d), 28.0 mW of macro
power and about 2.3 mW of leakage do not scale, so the block is expected
to draw about 77.5 mW, and about 78 mW with the larger netlist of 893 ps,
against the goal of 82.6 mW. The clock tree is expected at about 5.7 mW,
and its bar becomes 6.3 mW, release 2.1's 6.0 mW at the new frequency.
The block's power at 1.06 GHz, for the top's budget, is taken from a
sign-off power run of its own at 943 ps on the same layout.

On the layout of release 2.2 (run route-r22d, sign-off run signoff-r22b)
the block draws 77.98 mW at 1.12 GHz, of which the clock tree takes 5.73
mW, the sequential cells 10.22 mW, the combinational cells 12.06 mW and
the macros 49.96 mW. The same layout draws 75.42 mW at 943 ps (run
power-943-r22d).

12.9 Timing of the 1.12 GHz grade
---------------------------------

Release 2.1's routed block, timed at 893 ps with its own wiring, fails
seven setup stages by 0.9 to 14.7 ps (A+15, A+7, A+13, A+9, A+3, A+8, A+2)
and passes every other class of paths (*Release 2.2: a 1.12 GHz speed
grade*, section 1). Every failing path is cells, with the wires at 3 to
18 ps. A+7 fails only on the paths from the frame-cycle register that
selects the reciprocal's operand, and A+9 mostly on those from the lane
operand select. Sizing on the routed block gains nothing, so the grade is
taken first by synthesis and the repairs at 893 ps with the RTL unchanged.
If A+7 or A+9 stays short, the select registers (``at_cycle`` and
``frame_at``, whose inputs have 450 ps or more of setup) are clocked
earlier within the skew bar. A register boundary moves inside a unit only
if a stage is still short after both, and then with the project's review
before its RTL (section 12.3).

Every setup stage must be positive at 893 ps after routing and use at least
60% of the period (536 ps), and A+1 and A+2 must keep at least 20 ps. Hold
at FF must be at least +3.8 ps at sign-off, and the other bars of release
2.1 stay.

SLVT may be taken by synthesis, by the repairs and by the clock tree. After
the route repairs, SLVT logic cells with at least 11% of the period of
setup slack at SS (100 ps at 893 ps) go back to LVT until the share is
30%, and a path's swapped cells return where it falls under 6.7% of the
period (60 ps). The share is expected at about 23% after synthesis, 35 to
38% after the repairs and 30% after the swap, under the bar of 32% of the
cells, and is reported after each step that changes it.

On the layout of release 2.2 (run route-r22d) every setup stage closes at
893 ps after routing with 22.9 ps (A+15) to 68.1 ps of slack, using 81.4%
to 93.9% of the period, and A+1 and A+2 keep 48.3 and 43.6 ps, so no
select register is clocked early and the RTL is unchanged. The SLVT share
is 23.2% after synthesis, 33.7% after the route repairs and 30.0% after
the swap. Sign-off reads +29.2 ps of setup at SS and +6.7 ps of hold at FF
(run signoff-r22b).

12.10 Square outline
--------------------

A second configuration of the GPU arranges its shader cores so that this
block's slot is square. The neighbours stay where they are: the tile-list
reader to the west, the fragment front end to the east, AXI4-Lite from the
north and the clock spine at the southwest corner. Release 3.0 adds a
square block and keeps the 2:1 block of release 2.2 for the first
configuration. Both are built from the same RTL, design file (893 ps) and
flow, and the outline is chosen by the make variable ``OUTLINE`` (``tall``,
the default, or ``square``). Everything that depends on the outline stands
in one settings file each (``flow/outline/``), and each block has its own
results, views and sign-off configuration.

12.10.1 Outline
~~~~~~~~~~~~~~~

The square core is sized by the formula of section 12.2 with the netlist
of 893 ps, whose cell area the floorplan reads as 5,586.3 um2 (40,472
cells) with 507.2 um2 of scan growth:

    (w - 2m)^2 = (5,586.3 + 507.2 + 10,517.6) um2 / 0.53
               = 31,341.8 um2

With m = 2.16 um this gives w = 181.36 um, rounded to 181.44 um on the
1.08 um step. The outline is given below beside the 2:1 block's with the
same netlist (both from the floorplan step's ``outline.rpt``).

===========================  =====================  =====================
Figure                       Square                 2:1 (release 2.2)
===========================  =====================  =====================
die                          181.44 x 181.44 um     128.52 x 257.04 um
die area                     32,920.5 um2           33,034.8 um2
core                         177.12 x 177.12 um     124.20 x 252.72 um
core area                    31,371.5 um2           31,387.8 um2
utilization at the outline   52.95%                 52.92%
===========================  =====================  =====================

The die area of 32,921 um2 is a goal of the square block's sign-off
configuration.

12.10.2 Macro arrangement
~~~~~~~~~~~~~~~~~~~~~~~~~

The arrangement of section 12.4 does not fit. Two columns of four banks at
their pitch of 44.16 um, 15 um above the south edge, need 189.5 um of core
height against 177.12 um, and a column of four alone leaves 2.6 um, which
is neither the edge distance nor flush. The banks therefore stand as two
pairs of columns of two. In each pair the west column is mirrored, so that
the pins of all four banks face one channel of 22 um between the columns,
which holds those banks' registers, arbiters and their part of the read
crossbar. The east pair stands 15 um from the east edge, so that the strip
beside the quad pins holds the quad request and response registers as
before, and the two pairs stand back to back at two halos. Each channel
meets the pins of four banks over 86 um of its length, the same number of
pins per um as the single channel of the 2:1 block, so it keeps that
channel's width of 22 um.

The banks stand flush with the south core edge. This leaves 86.6 um of core
height above them in the northeast, where the 256x256 record macro (84 um
tall) stands flush with the north edge, mirrored to face east, across a
channel of 44 um from the 256x64 record macro, which stands flush with the
north edge above the east bank column, facing west. The record channel
holds the record registers and the plane port, beside the plane pins at the
north end of the east edge. The south pins lie under the banks, and their
chain ends are taken from the registers in the bank channels and the east
strip (section 12.10.3).

The position macros stand in one column 15 um from the west edge, mirrored
to face the setup front, centred on the west pins, which carry the vertex
and triangle streams. The reciprocal, the lanes and the AXI registers take
the west and north of the core between the position macros, the bank array
and the record macros. The places are given below in die coordinates
(``MACRO_PLACES`` of ``flow/outline/square.mk``).

===============================  ======  ===================
Macro                            Orient  Lower left (um)
===============================  ======  ===================
parameter banks 0 and 1          R0      147.528, 2.16 and 46.32
parameter banks 2 and 3          MY      108.756, 2.16 and 46.32
parameter banks 4 and 5          R0      87.696, 2.16 and 46.32
parameter banks 6 and 7          MY      48.924, 2.16 and 46.32
record bits 255:0 (256x256)      MY      70.200, 95.28
record bits 319:256 (256x64)     R0      147.528, 137.28
position macro 0                 MY      17.172, 47.616
position macro 1                 MY      17.172, 91.776
===============================  ======  ===================

Every macro keeps a halo of 2.16 um under a hard keep-out, macros of one
column stand 2.16 um apart, and each keeps 15 um or nothing to each core
edge. The 256x256 record macro stands 6.96 um above the bank array.

Two arrangements were judged, each in a results folder of its own, at
global placement and after the tree step and global route (*Release 3.0:
the square block*, section 2). The second kept the banks 15 um above the
south edge, which moves the 256x256 record macro to the northwest corner
and the position macros below it. It closed every stage at global route,
but its plane reads carried 46.7 ps of wire against 0.9 ps, its worst
stage kept 18.9 ps against 29.1 ps, and the quad fetch registers 91.7 ps
against 141.5 ps, so it was rejected.

12.10.3 Pins
~~~~~~~~~~~~

The signal pins keep the names, edges, layers and order of release 2.2
(the order file). Each edge places its pins at one pitch, centred on the
core's extent, with neighbouring pins at least two tracks apart. The east
edge's 795 pins would need 229 um at the 2:1 block's pitch of 0.288 um, so
they take every fourth M4 track (0.192 um) and span 152.4 um. The pitch
and span of every edge are given below (``PIN_EDGES``).

=====  =====  ====  ==========  ==================
Edge   Layer  Pins  Pitch (um)  Span (um)
=====  =====  ====  ==========  ==================
west   M4     164   1.056       4.67 to 176.80
north  M5     107   1.632       4.24 to 177.23
east   M4     795   0.192       14.51 to 166.96
south  M5     37    4.896       2.60 to 178.86
=====  =====  ====  ==========  ==================

``clk_core`` stays at the southwest corner. The chain ends must lie within
51.4 um of their pins, the 2:1 block's reach (section 12.10.8). A fifth of the square's
height (36.3 um) was set first, but the clk_axi chain runs to its
registers under the north pins, between the position macros and the
256x256 record macro, and its ``scan_out`` pin stands by the southwest
corner, 37.6 um along the edge from its last register (run route-s30a).
The stitch trades any other chain's end beyond 31.3 um for a nearer
register of another chain. At the first placement 25 ends were traded and
every end of the clk_core chains came within 30.5 um.

12.10.4 Clocking
~~~~~~~~~~~~~~~~

The trunk is built by the rule of section 12.5 from the southwest pin: three
BUFx24 on M6 and M7, 176.1 um north and then east to a root at (91.3,
92.7) um, at the northwest corner of the bank array. The farthest sink lies
162.6 um beyond the root (165.3 um in the 2:1 block), so the latest
``clk_core`` sink is expected at about 240 ps at SS, as in release 2.2
(240.5 ps), under 330 ps. The tree step of the chosen arrangement read
247.8 ps for the latest sink and 62.4 ps of skew over all sinks at SS on
the placement estimate.

The macro taps are chosen by the flow against the windows of section 12.5.
The root stands beside banks 4 and 5, whose weakest row from the root came
10.8 ps ahead of the skew window, so the square block may also start a tap
one buffer below the root. Each macro's lead need is derived from the hold
of its inputs at FF against the SRAM input classes of the budget in section
12.10.7: for every input, t is the lead less the input's hold slack at FF,
and the need is the (k+1)-th largest t plus the repair's hold margin of
7 ps, where k is the macro's even share of its class budget (6 for a bank,
12 for a position or record macro). The 2:1 block's banks take the larger of
this need and their leads of release 2.0, since a bank input short of its
lead takes a chain of delay cells, which a count of inputs does not see. After routing the flow holds each
macro's routed lead at FF to its need, moves a short macro's tap to a row
that leads further and routes its clock nets again, and stops if a macro
is still short.

12.10.5 Power grid
~~~~~~~~~~~~~~~~~~

The grid keeps the layers, widths and pitches of section 12.6. The square
core's area is within 0.1% of the 2:1 block's, so at 82.6 mW the mean
density is again 3.76 uA/um2, and the densities of a square of cells and of
a macro do not change with the outline. The drops of each layer and their
shares are therefore those of section 12.6 (``scripts/grid_pitch.py
--power 82.6 --die 181.44 181.44 --pitch M9=5.4``, exit status 0), as given
below with the spread.

==========  =================  =========
Layer       Drop, spread (mV)  Share (mV)
==========  =================  =========
M1 and M2   0.35               3
M5          1.77               3
M6          1.22               2
M7          1.64               2
M8          0.17               2
M9          5.36               6
block       10.51              18
==========  =================  =========

The M9 straps, 32 of VDD and 33 of VSS, are the supply pins. The top feeds every
strap at most 80 um apart along its length, and the routed square block's
drop at such feeds is a run of its own beside the sign-off figure, held to
the block's share of 18 mV per rail.

12.10.6 Expected wire share
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wire in the worst path of each setup stage is expected to stay a small
share in the square block, as given below for the chosen arrangement after
the tree step and global route, beside the routed block of release 2.2 (run
route-r22d, ``make layout-classes``). The record reads are shorter because
the 256x256 record macro now stands beside the plane port. Wires are in ps at SS, and the share
is wire over cells and wire.

==========================  ==================  ==================
Path                        Square, global      2:1, routed
                            route               (route-r22d)
==========================  ==================  ==================
A+1, A+2                    9.6, 13.6 (2.4%)    6.5, 7.9 (1.3%)
A+3 to A+10                 3.0 to 12.4         3.0 to 13.4
                            (at most 1.7%)      (at most 1.8%)
A+13 to A+15                8.1 to 12.3         5.8 to 8.3
                            (at most 1.9%)      (at most 1.2%)
quad fetch addresses        21.5 (12.5%)        26.6 (18.7%)
quad fetch registers        3.0 (1.1%)          21.1 (3.3%)
plane port addresses        40.2 (9.4%)         36.9 (9.1%)
plane port record reads     0.9 (2.2%)          10.9 (21.7%)
==========================  ==================  ==================

12.10.7 Hold budget
~~~~~~~~~~~~~~~~~~~

The data-input class of release 2.2 was traced on route-r22d (*Hold repair
of the attribute setup block*, section 11): its cells sit on paths from the
input ports, whose budgets count from the mean clock arrival of the port
registers, and the rise from 190 to 312 cells came from the netlist of
893 ps and from later capturing registers, not from the scan order. The
class is restated to 380 for both blocks. The budget of the square block
is given below. The SRAM input classes set each macro's lead need
(section 12.10.4).

==============================  ======  ==================================
Hold cells                      Budget  Reason
==============================  ======  ==================================
scan input, one leaf            10      release 2.2
scan input, two branches        40      release 2.2
scan input, other               80      release 2.2
data inputs                     380     route-r22d traced, restated
SRAM inputs, banks              50      release 2.2
SRAM inputs, position macros    25      release 2.2
SRAM inputs, record macros      25      release 2.2
on no traced wire               300     release 2.2
all                             910
share of standard cells         1.8%    of about 49,600, under the cap
                                        of 3%
==============================  ======  ==================================

12.10.8 Chain-end limit
~~~~~~~~~~~~~~~~~~~~~~~

Each chain starts at its ``scan_in`` pin, whose input buffer feeds the
first register's SI, and ends at a BUFx2 beside its last register
(``scan_out_buffer_N``), which drives the wire to the ``scan_out`` pin with
the port's load of 8 fF. The floorplan check and the routed chain check
hold every chain's first and last register to ``SCAN_END_LIMIT_UM`` of its
pin, measured Manhattan, and the ``clk_axi`` chain, whose registers lie
under the north pins, by its offset along the edge alone. The limit guards
the first and last link, above all the last, whose small buffer drives
the whole wire to the pin. What a far end costs is
given below, read with the flow's timer on copies of the routed databases
at SS and FF with extracted wires (runs route-r22d and route-s30d). The wire of a core chain's last link is
as long as the Manhattan distance within 2 um.

- Setup in shift mode at 100 MHz. ``scan_in`` and ``scan_out`` keep 4,000 ps
  of the 10,000 ps period outside the block, and every scan port has at
  least 5,697 ps of slack at SS. No length within the die comes near it.
- Setup in the functional mode. Both constraint files time the scan ports,
  and at 893 ps the budget outside is 357.2 ps. The least slack of a chain
  end at SS is 233.0 ps (route-r22d, ``scan_out[7]``). The last link took
  47.5 to 73.7 ps from the register's output to the pin on the core chains
  (3 to 43 um of wire) and 135.5 ps on the 191.4 um link of the ``clk_axi``
  chain on route-s30d, about 0.3 ps per um plus 0.001 ps per um squared for
  the wire's resistance, so the slack lasts to about 360 um.
- Hold at FF. Both minimum delays are 0 at the mean clock arrival, and a
  longer link only adds delay. Every ``scan_out`` meets hold by at least
  31.8 ps without cells. The first registers are the ones that need cells
  (the scan input class of other links), 36 to 40 ps short on average
  without them, so hold sets no upper limit.
- Slew at the pin. The kit gives every pin a maximum transition of 320 ps,
  the constraints set none of their own, and the route repair works 30%
  inside it (224 ps). The slew at the ``scan_out`` pin at SS rose from
  56.8 ps on a link of 5.9 um to 241.9 ps on the ``clk_axi`` chain's link of
  191.4 um (22.86 fF of wire), about 52 ps plus 1.0 ps per um. It reaches
  224 ps at about 170 um and 320 ps at about 270 um.
- Capacitance. The BUFx2 may drive 92.16 fF, of which the port takes 8 fF.
  At the 0.10 to 0.18 fF per um of the routed links that is about 470 um
  or more.

The slew at the pin under the repair's margin governs, and the derived
limit is about 170 um of wire from the last register to its pin. The
setting of 51.4 um, a fifth of the 2:1 block's height, is a third of that
and is not derived from these figures. It is part of the released flow
and is not changed, and the stitch's reach (31.3 and 46 um) is chosen
inside it. Note that the
``clk_axi`` chain, measured along the edge, carries the longest last link
of either block, about the height of the die: 191.4 um on route-s30d at 241.9
ps at the pin, and 295.3 um on route-r22d, where the repair made its
buffer a BUFx3 and split the wire with another, at 254.7 ps. Both lie over
the repair's 224 ps and inside 320 ps.

The chain ends of both blocks are given below in um from their pins, as
the routed chain check measures them (``6_final_scan.rpt`` gives the
largest core end, 46.2 um on route-r22d and 31.5 um on route-s30d).

=====  ===========  ===========  ===========  ===========
Chain  route-r22d                route-s30d
-----  ------------------------  ------------------------
\      First        Last         First        Last
=====  ===========  ===========  ===========  ===========
0      17.7         15.9         27.1         26.0
1      46.2         43.3         28.7         14.6
2      5.3          5.9          10.3         7.8
3      38.6         42.6         13.8         11.2
4      17.2         17.8         4.6          4.3
5      14.1         14.1         4.3          3.7
6      41.0         41.0         10.4         14.4
7      24.2         17.6         18.7         29.8
8      18.9         19.0         22.0         17.7
9      17.8         19.2         11.9         8.1
10     16.6         15.3         4.0          4.7
11     42.0         40.2         3.6          4.1
12     41.6         41.0         8.9          14.6
13     25.6         24.4         31.5         15.8
14     36.5         37.2         17.2         20.2
15     21.0         43.8         36.2         37.6
=====  ===========  ===========  ===========  ===========

Chain 15 is the ``clk_axi`` chain, measured along the edge. Every end lies
within 51.4 um, and within the derived 170 um.

12.11 ECO 2
-----------

CULL_SMALL (section 2.2, release 3.1) is added to both blocks as an
all-layer ECO on each routed base layout, which the layout flow builds from
the sources in ``rtl/`` (route-t32e and route-s32a). Every start cell keeps
its place and the clock tree keeps its cells, places and wires. The RTL,
model and testbench changes are patches in ``eco/`` that make applies to
copies, so make rebuilds both start databases byte for byte and holds each
to its DEF by hash before the ECO begins.

The patched RTL is synthesized with the project's synthesis, and the cones
of the registers that the change gives are copied from that netlist into
the released synthesized netlist (the netlist that both layouts are proved
against) and into each routed database. The registers are given below with
the cells of their cones, counted on the patched synthesis, each cell in the
first group that reaches it.

==============================  =========  =====  ==============================
Group                           Registers  Cells  Registers
==============================  =========  =====  ==============================
third vertex of the box         48         240    ``box_x2_q``, ``box_y2_q``
sample test                     1          389    ``box_empty_q``
cull                            0 (1)      5      ``cull``
CONTROL and write data          2          37     ``cull_small``, ``w_data_reg[4]``
read data                       0 (2)      60     ``axi_rdata[4]``, ``axi_rdata[8]``
all                             51         731
==============================  =========  =====  ==============================

Registers in parentheses are released registers whose next state changes.
Their old cones lose 13 cells in the synthesized netlist. The counts are
those of release 3.1's patched synthesis; on the netlist of release 3.2 the
cones hold 737 cells in all. The cones of the
read data copy the read multiplexer of bits 4 and 8, since the cones are
copied whole.

The first synthesis of the patched RTL, at the period alone, gave 640 cells
whose adders were ripple chains. Placed into the free sites of a routed
block, their wires made the box paths miss by 238.7 ps at SS before repair
(square block). The ECO's synthesis therefore constrains the paths into the
box registers to 520 ps of the 893 ps (``eco/synth.sdc``), which gave 731
cells with faster adders and 102.5 ps of slack on the same placement. The
layout times them at the period.

In each routed database the patch script (``flow/eco_patch.tcl``) makes the
cells, gives each released net that feeds a new cone one tap buffer beside
its driver (185 buffers), so that the released paths see one small load
more, and places each new cell at the mean of its nets, legalized with
every start cell fixed and clear of the clock wires on M1 and M2. Each new
flip-flop is the scan twin of its synthesized register, joins the leaf net
of its clock with the nearest register sink (at most six new sinks a leaf,
within that leaf's arrival), and enters the chain of its clock after the
nearest chain member. The clock branches are routed with every start wire
held and moved into their leaf nets, then every changed signal net is
routed in full with all other nets held, and setup and hold are repaired on
extracted wires with every start cell held.
