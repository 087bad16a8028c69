======================================
Attribute setup block: interface
======================================

1 Conventions
=============

Every transfer uses valid and ready and completes in a cycle whose closing
rising edge samples both high. A cycle is numbered by the clock of its port.
Once a source raises valid, it holds valid and the data unchanged until the
transfer completes. Every ready and every response valid is driven from a
register. Responses have no ready, because the fragment front end always
accepts them. A response's data and tag are loaded only with the response and
hold their value while its valid is low. The same holds for ``axi_rdata``,
``axi_rresp`` and ``axi_bresp``. All data is little-endian within a word, and every field is
given as a bit range.

2 Ports
=======

The ports are listed below by edge. Clock, reset and scan ports sit on the
south edge, with ``clk_core`` at the southwest corner.

=====================  =====  =====  =========  =========================================
Port                   Dir    Width  Clock      Function
=====================  =====  =====  =========  =========================================
``clk_core``           in     1      (clock)    core clock, 893 ps
``rst_core_n``         in     1      clk_core   core reset, active low, synchronous
``clk_axi_phase``      in     1      clk_core   high in every other cycle
``vtx_valid``          in     1      clk_core   vertex beat valid
``vtx_ready``          out    1      clk_core   vertex beat ready
``vtx_data``           in     128    clk_core   vertex beat (specification, section 5)
``tri_valid``          in     1      clk_core   triangle valid
``tri_ready``          out    1      clk_core   triangle ready
``tri_data``           in     32     clk_core   triangle word
``q0_req_valid``       in     1      clk_core   quad port 0 request valid
``q0_req_ready``       out    1      clk_core   quad port 0 request ready
``q0_req_data``        in     32     clk_core   quad request (section 3.3)
``q0_rsp_valid``       out    1      clk_core   quad port 0 response valid
``q0_rsp_tag``         out    5      clk_core   tag of the request
``q0_rsp_data``        out    192    clk_core   quad response (section 3.3)
``q1_*``               ...    ...    clk_core   quad port 1, as port 0
``pl_req_valid``       in     1      clk_core   plane request valid
``pl_req_ready``       out    1      clk_core   plane request ready
``pl_req_data``        in     8      clk_core   triangle-buffer index
``pl_rsp_valid``       out    1      clk_core   plane response valid
``pl_rsp_data``        out    320    clk_core   triangle record (specification, section 8)
``axi_aresetn``        in     1      clk_axi    AXI reset, active low, synchronous
``axi_awvalid``        in     1      clk_axi    write address valid
``axi_awready``        out    1      clk_axi    write address ready
``axi_awaddr``         in     12     clk_axi    write byte address
``axi_wvalid``         in     1      clk_axi    write data valid
``axi_wready``         out    1      clk_axi    write data ready
``axi_wdata``          in     32     clk_axi    write data
``axi_wstrb``          in     4      clk_axi    write byte strobes
``axi_bvalid``         out    1      clk_axi    write response valid
``axi_bready``         in     1      clk_axi    write response ready
``axi_bresp``          out    2      clk_axi    OKAY (00) or SLVERR (10)
``axi_arvalid``        in     1      clk_axi    read address valid
``axi_arready``        out    1      clk_axi    read address ready
``axi_araddr``         in     12     clk_axi    read byte address
``axi_rvalid``         out    1      clk_axi    read data valid
``axi_rready``         in     1      clk_axi    read data ready
``axi_rdata``          out    32     clk_axi    read data
``axi_rresp``          out    2      clk_axi    OKAY (00) or SLVERR (10)
``scan_en``            in     1      (test)     shift enable
``test_mode``          in     1      (test)     opens every clock gate
``scan_in``            in     16     (test)     chain inputs
``scan_out``           out    16     (test)     chain outputs
=====================  =====  =====  =========  =========================================

The AXI4-Lite port has no AWPROT or ARPROT, since the block gives every access
the same treatment. ``scan_en`` and ``test_mode`` are 0 in functional use.

3 Streams
=========

3.1 Vertex stream
-----------------

A vertex is five beats (specification, section 5). ``vtx_ready`` is high in a
cycle when the core is out of reset and either the next beat is one of beats 1
to 4, or the next beat is beat 0, a varying-buffer entry is free in that cycle,
and no beat 0 has been accepted earlier in the same frame. It does not depend
on ``vtx_valid``.

3.2 Triangle stream
-------------------

``tri_ready`` is high in cycle t exactly when all of these hold: the core is
out of reset, t has frame cycle k = 0, ``tri_valid`` was high in cycle t - 1,
and none of the slots in ``tri_data`` of cycle t - 1 is pending in cycle t
(specification, section 4.4). Since the data is held, the word accepted in t is
that of t - 1. A triangle first presented in a cycle with k = 0 is therefore
accepted one frame later at the earliest. Consecutive accepts are a multiple of
F cycles apart.

The tile-list reader presents a triangle only after the last beat of each
vertex that it references has been accepted. It must not send a new beat 0
for a slot before the accept of each presented triangle that refers to the
slot, or while a quad fetch of such a triangle is to come, and must not reuse
a triangle-buffer index while a plane fetch of the triangle on it is to come.

3.3 Quad ports
--------------

The request and response words are laid out as below.

==========  ========  ==========================================
Word        Bits      Field
==========  ========  ==========================================
request     7:0       slot s0
request     15:8      slot s1
request     23:16     slot s2
request     26:24     varying pair p
request     31:27     tag
response    63:0      pair p of s0 (31:0 varying 2p, 63:32 2p + 1)
response    127:64    pair p of s1
response    191:128   pair p of s2
==========  ========  ==========================================

The response tag is that of the request. ``qN_req_ready`` is high when the
port's skid register is empty, the core is out of reset, and no parameter write
holds the readies low (specification, section 7.5). A fetch accepted in cycle t
that meets no stall has its response valid in t + 5. Each port returns its
responses in request order. Both ports advance together, so a stall on one
delays the other.

3.4 Plane port
--------------

``pl_req_ready`` is high when the core is out of reset, except in cycle
A + SETUP_LATENCY - 1 for each triangle accepted in cycle A. The port takes one
request each cycle. A request accepted in cycle t has its response valid in
cycle t + 3. SETUP_LATENCY is 15 with 4 lanes and 17 with 5.

4 Registers
===========

The registers are 32 bits wide at word addresses on ``axi_awaddr`` and
``axi_araddr`` bits 11:2; bits 1:0 are ignored. The map is below.

=======  ===============  ======  ==========  ====================================
Offset   Name             Access  Reset       Content
=======  ===============  ======  ==========  ====================================
0x000    IDENT            RO      0x415303LL  identification (fields below)
0x004    CONTROL          RW      0x00000001  control (fields below)
0x008    STATUS           RO      -           0 CORE_RESET, 1 IDLE, bits 31:2
                                              read 0
0x010    TRIANGLES        RO      0           triangles accepted
0x014    CULLED           RO      0           culled records written
0x018    VERTICES         RO      0           vertices received (beat 4 accepted)
0x01C    Q0_FETCHES       RO      0           quad port 0 requests accepted
0x020    Q1_FETCHES       RO      0           quad port 1 requests accepted
0x024    CONFLICT_STALLS  RO      0           stall cycles from bank conflicts
0x028    WRITE_STALLS     RO      0           cycles of readies held low for
                                              parameter writes
0x02C    PLANE_READS      RO      0           plane requests accepted
=======  ===============  ======  ==========  ====================================

The fields of IDENT and CONTROL are given below. The release column gives
the first release with the field as stated.

==========  =====  ==========  ======  ======  ==========================================  =======
Register    Bits   Field       Access  Reset   Function                                    Release
==========  =====  ==========  ======  ======  ==========================================  =======
IDENT       31:16  ID          RO      0x4153  block code                                  1.0
IDENT       15:8   REVISION    RO      0x03    register map revision (0x01 up to 1.2,      3.1
                                               0x02 in 1.3 to 3.0)
IDENT       7:0    LANES       RO      LANES   number of multiply lanes                    1.0
CONTROL     0      COUNT_EN    RW      1       the counters count while 1                  1.0
CONTROL     1      CLEAR       WO      0       1 clears every counter, reads 0             1.0
CONTROL     2      CULL_CW     RW      0       culling of clockwise triangles              1.3
CONTROL     3      CULL_CCW    RW      0       culling of counter-clockwise triangles      1.3
CONTROL     4      CULL_SMALL  RW      0       culling of triangles whose bounding box     3.1
                                               holds no sample point
CONTROL     31:5   (none)      RO      0       reads 0                                     1.0
==========  =====  ==========  ======  ======  ==========================================  =======

CORE_RESET is 1 while the core logic is in reset. IDLE is 0 from the cycle
after a beat 0, a triangle, a quad request or a plane request is accepted,
through the cycle whose closing edge writes the vertex's parameters (W + 1)
or the record (A + SETUP_LATENCY), or in which the response is valid. It is
1 in every other cycle. In a core reset it is 1 from cycle N + 3 to R + 2,
and either value in N + 2 (section 7.1). The counters are 32 bits and wrap.
Each counts its events on ``clk_core`` while COUNT_EN is 1. A CONFLICT_STALLS cycle is a stall cycle
(specification, section 7.4) in which some read is not granted because of
another read in its bank. A WRITE_STALLS cycle is a cycle in which both quad
readies are low because of a parameter write (specification, section 7.5), so
each parameter write adds one or two.

A write of CONTROL with ``axi_wstrb[0]`` set loads COUNT_EN, CULL_CW,
CULL_CCW and CULL_SMALL from bits 0, 2, 3 and 4 whatever bit 1 holds, and
with bit 1 set also clears every counter. A write with ``axi_wstrb[0]`` clear has no effect and
answers OKAY. A write to any other mapped address, which is read only, or to
an unmapped address has no effect and answers SLVERR. A read of an unmapped
address answers SLVERR with data 0.

CULL_CW and CULL_CCW select the culling by facing of the specification,
section 2.2, and CULL_SMALL the culling of triangles whose bounding box holds
no sample point (same section). For a triangle accepted in cycle A the three
fields are sampled at the ``clk_core`` edge that closes cycle A + 6. A change of the fields at a
``clk_axi`` edge that closes cycle A + 5 or earlier applies to the triangle.
A change at the edge that closes A + 6 or later does not, and the triangle
keeps the fields held before that edge, whether the change comes from a
CONTROL write or from an AXI reset. The edges at which an AXI reset clears
the fields are given in section 7.2.

The sample test takes one sample point at each pixel centre. A driver must
set CULL_SMALL only for a render target that is sampled once at each pixel
centre, which the render targets of both GPU configurations are. With more
samples, or samples elsewhere in the pixel, the test can cull a triangle
that covers a sample.

5 AXI4-Lite timing
==================

Cycles here are ``clk_axi`` cycles. ``axi_awready`` is high while no write
address is held and no write response waits. ``axi_wready`` is high while no
write data is held and no write response waits. The address and the data may
come in either order or together. The write takes effect at the edge where the
later of the two completes its transfer, and ``axi_bvalid`` is high from the
next cycle until ``axi_bready`` takes it. ``axi_arready`` is high while no read
response waits. A read's data is taken from the registers at the edge that
completes the address transfer, and ``axi_rvalid`` is high from the next cycle
until ``axi_rready`` takes it. The readies rise again in the cycle after the
response transfer.

6 Where requests meet
=====================

The outcome wherever two requests can meet on one address or resource is given
below.

==============================================  ========================================================
Case                                            Outcome
==============================================  ========================================================
plane read and record write on one index        never meet: ``pl_req_ready`` is low in A + SETUP_LATENCY
                                                - 1. A request accepted in A + SETUP_LATENCY or later
                                                returns the new record, one accepted in
                                                A + SETUP_LATENCY - 2 or earlier the old one
quad fetch and parameter write                  never meet in one cycle: the write owns arbitration
                                                cycle W. Each read returns the old varyings if it is
                                                granted before W and the new ones if it is granted
                                                after W, so a fetch stalled across W can return both
both quad ports, one bank, one address          one shared read, no stall
both quad ports (or two vertices), one bank,    served one address a cycle: port 0 before port 1,
different addresses                             vertex 0 before 1 before 2. Both ports stall until
                                                the last read is granted
triangle and an in-flight vertex slot           the triangle is not accepted while any of its slots is
                                                pending (specification, section 4.4)
position read and position write                never in one cycle: reads go to the macros at the edges
                                                that close frame cycles 0 to 2, writes at the others
                                                (specification, section 4.6)
position write and a triangle reading the slot  the triangle reads the new position: the slot is
                                                pending until the vertex's premultiply frame starts,
                                                and the write is in the macros before that
triangle and a later vertex reusing its slot    the triangle reads the old position if the vertex's beat
                                                0 is accepted in the accept cycle or later: its reads
                                                close by A + 2, the earliest write closes beat 0 + 3
held position write and the next beat 0         the held write keeps its own slot, x, y and 1/w; the
                                                next vertex's write comes at least one cycle after it
held position write and core reset              the write is dropped with its vertex, and the slot's
                                                contents are undefined until it is written again
AXI read and write in one cycle                 the read returns the value from before the write
AXI read of a counter                           the value before the ``clk_core`` edge that completes
                                                the read's address transfer
counter event and CLEAR                         CLEAR holds every counter at zero for the ``clk_axi``
                                                cycle after the write (two ``clk_core`` cycles); events
                                                in those cycles are not counted
counter event and COUNT_EN change               the new COUNT_EN applies from the ``clk_core`` cycle
                                                after the write's edge
counter event and core reset                    the core reset holds every counter at zero
==============================================  ========================================================

7 Resets
========

7.1 Core reset
--------------

Let N be the first and R the last cycle in which ``rst_core_n`` is low.
``rst_core_n`` must stay low for two cycles or more. The core logic is in
reset in cycles N + 2 to R + 2. ``vtx_ready``, ``tri_ready``,
``q0_req_ready``, ``q1_req_ready`` and ``pl_req_ready`` and every response
valid are low in cycles N + 2 to R + 2. A transfer completed in
cycle N or N + 1 is dropped by the reset. The first cycle after the reset is
R + 3, and it has frame cycle k = 0. In cycle R + 3, ``vtx_ready``,
``q0_req_ready``, ``q1_req_ready`` and ``pl_req_ready`` are high, and
``tri_ready`` is high if ``tri_valid`` was high in cycle R + 2 (an empty
pending table). A transfer presented in cycle R + 1, the first cycle after
``rst_core_n`` rises, is therefore accepted in cycle R + 3. Response valids
stay low until a request accepted after the reset returns.

The tile-list reader and the fragment front end must be reset with the core,
or restart with it: the first beat accepted after the reset is a beat 0, and
a request whose response is not valid by cycle N + 1 is never answered.

A core reset leaves the control register unchanged, so COUNT_EN, CULL_CW,
CULL_CCW and CULL_SMALL keep the values last written.

7.2 AXI reset
-------------

Let N and R be the first and last ``clk_axi`` cycles in which ``axi_aresetn``
is low. ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low in cycles N + 1 to R + 1, and the control register
takes its reset value at the edges that close cycles N to R. A transfer in
cycle N is dropped. In cycle R + 2 the three readies are high. An access
presented in cycle R + 1 is therefore accepted in cycle R + 2. The core runs
on and, up to release 1.2, is not affected at all. From release 1.3 CULL_CW
and CULL_CCW, and from release 3.1 CULL_SMALL, are clear after the edge that
closes cycle N, and section 4 gives the triangles to which that applies.

7.3 Inputs
----------

``clk_axi_phase`` must alternate from power-up on, through both resets. A
failure to alternate stops or doubles ``clk_axi``, and the AXI port then fails.
