==============================================
Job deliverables in the release run
==============================================

The release run (*Sign-off runs of the attribute setup block*, section 9)
shows the two deliverables of the job. Both excerpts below come from that
run's build folder: ``make release`` on a fresh clone of commit c8316f6 with
an empty build folder, 2026-12-21.

1 Setup latency of every triangle
=================================

The bench holds every accepted triangle to the specification's fixed setup
latency of 15 cycles. It fails a run where a record write is seen after any
other number of cycles, or where none is seen within 20 cycles of the accept
(*Function runs of the attribute setup block*, section 5). In the release
run the sign-off command's bench check ran all 12 runs on the RTL and passed
15 of 15 items. The runs' own logs (``build/signoff/attribute_setup/bench``)
count the triangles below.

========================  ==========  =========  ===========================
Run                       Cycles      Triangles  Latency (largest, cycles)
========================  ==========  =========  ===========================
workload, seed 1          2,823       390        15
inorder, seed 2           2,191       300        15
random, seed 3            3,017       330        15
special, seed 4           6,457       382        15
vertices, seed 5          8,457       855        15
collide, seed 6           1,489       200        15
registers, seed 7         1,303       120        15
core_reset, seed 8        2,375       292        15
axi_reset, seed 9         2,453       330        15
backpressure, seed 10     2,785       260        15
random, seed 11           3,121       330        15
backpressure, seed 12     2,851       260        15
========================  ==========  =========  ===========================

The runs accepted 4,049 triangles. The figures of the bench check read:

.. code-block:: text

   bench_setup_latency_cycles      15   (min 15, max 15)
   bench_triangle_interval_cycles  7    (min 7, max 7)
   bench_quad_latency_cycles       5    (min 5, max 5)

The triangle counts are of accepted triangles. A core reset discards the
triangles in flight, and the bench drops their watches with them, so in the
core_reset run the few triangles in flight at each reset are not timed; the
logs do not count them apart.

2 Routed timing of the setup stages
===================================

``scripts/stage_report.tcl`` times each setup stage of the specification's
frame schedule on the routed block at SS, with the extracted wiring, and
counts a stage whose worst path has negative slack or uses less than 60% of
the period as a miss. The project's sign-off target (``make signoff``, which
the release run includes) fails unless the summary line counts no miss; the
report counted misses (13 and 9 of 13) on the placements before the setup
repair (*Placement of the attribute setup block*, section 2). The report of
the release run
(``build/flow/reports/asap7/attribute_setup/base/6_final_stages.rpt``) reads
as below, with its last column, the worst path, given apart after it:

.. code-block:: text

   Setup stages at SS, clk_core 943 ps, floor 566 ps (60% of the period)

   cycle  step                                     ends     slack     used  share  result worst path
   -----------------------------------------------------------------------------------------
   A+1    position read of s0                        80      51.0    836.2  88.7%  ok
   A+2    read of s1, differences                   130      45.4    832.1  88.2%  ok
   A+3    read of s2, differences                   132      48.8    825.1  87.5%  ok
   A+4    determinant products, FP32 diffs          290      23.8    842.3  89.3%  ok
   A+5    determinant sum, zero test                 51      14.5    845.5  89.7%  ok
   A+6    determinant to FP32                        32      35.6    832.1  88.2%  ok
   A+7    reciprocal table, first product            52      36.7    851.1  90.3%  ok
   A+8    reciprocal second product, rounding        32      31.0    847.3  89.9%  ok
   A+9    lane operands, partial products           340      25.3    848.0  89.9%  ok
   A+10   lane final add, rounding                  128      36.3    838.6  88.9%  ok
   A+13   add g1x + g2x, then g1y + g2y              32      21.6    857.0  90.9%  ok
   A+14   add partial sum + h0x                      32      44.4    839.6  89.0%  ok
   A+15   add partial sum + h0y, record write       320      43.4    808.2  85.7%  ok

   13 stages, 0 missing the slack or the floor

The worst path of each stage, as the report names it:

.. code-block:: text

   A+1   u_setup_front.stage_valid_q[3]/QN -> u_setup_front.read0_q[25]/D
   A+2   u_setup_front.stage_valid_q[3]/QN -> u_setup_front.diff_y01_q[23]/D
   A+3   u_setup_front.stage_valid_q[3]/QN -> u_setup_front.diff_x21_q[24]/D
   A+4   u_setup_front.diff_x02_q[2]/QN -> u_setup_front.det_product_q[80]/D
   A+5   u_setup_front.det_product_q[49]/QN -> u_setup_front.det_sum_q[47]/D
   A+6   u_setup_front.det_sum_q[5]/QN -> u_setup_front.det_fp32[17]/D
   A+7   u_lane_scheduler.frame_at[0]/QN -> u_reciprocal.stage1_truncated[20]/D
   A+8   u_reciprocal.stage1_seed[6]/QN -> u_reciprocal.stage2_result[22]/D
   A+9   u_vertex_input.premult_varying[112]/QN -> g_lane[3].u_lane.stage1_upper[35]/D
   A+10  g_lane[0].u_lane.stage1_lower[12]/QN -> g_lane[0].u_lane.stage2_product[19]/D
   A+13  g_lane[0].u_lane.stage2_product[24]/QN -> u_setup_back.partial_sum[29]/D
   A+14  u_setup_back.h0_term[14]/QN -> u_setup_back.gwx[14]/D
   A+15  u_setup_back.h0_term[14]/QN -> u_triangle_buffer.u_record_low.u_macro/wd_in[254]

The cell suffixes (``$_DFF_P_`` and the like) are left out above. The least
slack of a stage is +14.5 ps (A+5), and the smallest share of the period in
use is 85.7% (A+15). The report is the flow's own timing with one corner
loaded; the sign-off command's slack check of the same run read a worst
setup slack of +20.8 ps at SS over the whole block.

3 Release 2.0
=============

Release 2.0 reads the positions from two SRAM macros and has twelve setup
stages (*Attribute setup block: specification*, section 4.2). The stages
A+1 and A+2 are timed from the clock pin of the position macro that
launches them, and the report finds that pin as it finds a register's. The
routed report of route-r20a
(``build/flow/reports/asap7/attribute_setup/base/6_final_stages.rpt``) reads
as below, with the worst path of each stage given apart after it:

.. code-block:: text

   Setup stages at SS, clk_core 943 ps, floor 566 ps (60% of the period)

   cycle  step                                     ends     slack     used  share  result
   ------------------------------------------------------------------------------------
   A+1    s0 and s1 read, differences to FP32       114      29.4    887.6  94.1%  ok
   A+2    s2 read, differences to FP32              178      31.4    885.0  93.8%  ok
   A+3    determinant products                       98      39.6    846.7  89.8%  ok
   A+4    determinant sum, zero test                 51      55.5    835.8  88.6%  ok
   A+5    determinant to FP32                        32      62.5    809.5  85.8%  ok
   A+7    reciprocal table, first product            52      41.6    842.8  89.4%  ok
   A+8    reciprocal second product, rounding        32      38.8    825.5  87.5%  ok
   A+9    lane operands, partial products           340      43.7    838.2  88.9%  ok
   A+10   lane final add, rounding                  128      57.2    810.6  86.0%  ok
   A+13   add g1x + g2x, then g1y + g2y              32      44.7    819.9  86.9%  ok
   A+14   add partial sum + h0x                      32      74.4    817.1  86.6%  ok
   A+15   add partial sum + h0y, record write       320      49.3    758.9  80.5%  ok

   12 stages, 0 missing the slack or the floor

.. code-block:: text

   A+1   u_position_table.u_sram0.u_macro/rd_out[40] -> u_setup_front.float_x10_q[21]/D
   A+2   u_position_table.u_sram0.u_macro/rd_out[16] -> u_setup_front.float_y20_q[22]/D
   A+3   u_setup_front.diff_y01_q[2]/QN -> u_setup_front.det_product_q[82]/D
   A+4   u_setup_front.det_product_q[12]/QN -> u_setup_front.det_sum_q[33]/D
   A+5   u_setup_front.det_sum_q[20]/QN -> u_setup_front.det_fp32[16]/D
   A+7   u_lane_scheduler.frame_at[0]/QN -> u_reciprocal.stage1_truncated[19]/D
   A+8   u_reciprocal.stage1_truncated[1]/QN -> u_reciprocal.stage2_result[30]/D
   A+9   u_vertex_input.premult_varying[98]/QN -> g_lane[3].u_lane.stage1_lower[24]/D
   A+10  g_lane[2].u_lane.stage1_lower[13]/QN -> g_lane[2].u_lane.stage2_product[26]/D
   A+13  g_lane[0].u_lane.stage2_product[1]/QN -> u_setup_back.partial_sum[10]/D
   A+14  u_setup_back.partial_sum[28]/QN -> u_setup_back.gwx[2]/D
   A+15  u_setup_back.partial_sum[28]/QN -> u_triangle_buffer.u_record_high.u_macro/wd_in[6]

The least slack of a stage is +29.4 ps (A+1, from the position macro), and
the smallest share of the period in use is 80.5% (A+15). The sign-off
command's slack check of signoff-r20b read a worst setup slack of +30.8 ps
at SS over the whole block. The testbench's figures in signoff-r20b read a
setup latency of 15, an interval of 7 and a quad latency of 5.

4 Release 3.2
=============

From release 3.2 the report has a row for every cycle from A to
A + SETUP_LATENCY (*Attribute setup block: specification*, section 6), and
the determinant fills A+3 to A+6. The routed reports of the ECO layouts
eco2-t32f (2:1 block) and eco2-s32a (square block)
(``build/flow/reports/asap7/attribute_setup/base-eco2/6_final_stages.rpt``
and ``square-eco2/6_final_stages.rpt``) read as below, without their last
column.

.. code-block:: text

   Setup stages at SS, clk_core 893 ps, floor 536 ps (60% of the period)

   cycle             step                                     ends     slack     used  share  resu
   -----------------------------------------------------------------------------------------------
   A                 triangle accept                            33     116.7    696.0  77.9%  ok
   A+1               s0 and s1 read, differences to FP32       114      45.3    818.4  91.6%  ok
   A+2               s2 read, differences to FP32              178      43.2    813.5  91.1%  ok
   A+3               determinant partial products              200      37.8    784.4  87.8%  ok
   A+4               determinant sum, zero test                 53      28.5    795.2  89.1%  ok
   A+5               determinant magnitude, leading one         54      76.4    759.2  85.0%  ok
   A+6               determinant to FP32, cull test             33      92.6    718.1  80.4%  ok
   A+7               reciprocal table, first product            52      35.8    811.6  90.9%  ok
   A+8               reciprocal second product, rounding        32      45.7    773.2  86.6%  ok
   A+9, A+11, A+12   lane operands, partial products           340      48.7    791.6  88.6%  ok
   A+10, A+12, A+13  lane final add, rounding                  128      50.9    768.0  86.0%  ok
   A+13              add g1x + g2x, then g1y + g2y              32      39.4    783.3  87.7%  ok
   A+14              add partial sum + h0x                      32      73.5    762.5  85.4%  ok
   A+15              add partial sum + h0y, record write       320      33.0    723.4  81.0%  ok

   14 stages, 0 missing the slack or the floor

.. code-block:: text

   Setup stages at SS, clk_core 893 ps, floor 536 ps (60% of the period)

   cycle             step                                     ends     slack     used  share  resu
   -----------------------------------------------------------------------------------------------
   A                 triangle accept                            33     146.5    671.8  75.2%  ok
   A+1               s0 and s1 read, differences to FP32       114      41.5    815.0  91.3%  ok
   A+2               s2 read, differences to FP32              178      44.6    811.4  90.9%  ok
   A+3               determinant partial products              200      41.2    796.1  89.1%  ok
   A+4               determinant sum, zero test                 53      56.6    778.5  87.2%  ok
   A+5               determinant magnitude, leading one         54      82.9    755.9  84.6%  ok
   A+6               determinant to FP32, cull test             33     102.7    732.9  82.1%  ok
   A+7               reciprocal table, first product            52      44.6    789.3  88.4%  ok
   A+8               reciprocal second product, rounding        32      44.8    791.1  88.6%  ok
   A+9, A+11, A+12   lane operands, partial products           340      46.5    782.7  87.7%  ok
   A+10, A+12, A+13  lane final add, rounding                  128      60.3    761.1  85.2%  ok
   A+13              add g1x + g2x, then g1y + g2y              32      50.6    758.9  85.0%  ok
   A+14              add partial sum + h0x                      32      79.2    755.6  84.6%  ok
   A+15              add partial sum + h0y, record write       320      38.7    703.9  78.8%  ok

   14 stages, 0 missing the slack or the floor

The same report on release 3.1's layouts counts A+6 short, with 364.8 ps
(2:1) and 257.5 ps (square) used against the floor of 536 ps (*Release 3.2:
a stage in every cycle*, section 1).
