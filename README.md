# Hilsa-ASU: attribute setup block

`attribute_setup` is the perspective attribute setup unit of one shader core of
a tile-based mobile GPU. It takes vertices and triangles from the tile-list
reader, computes each triangle's plane equations (the determinant, 1/det, the
x and y gradients of lambda1/w, lambda2/w and 1/w), premultiplies each new
vertex's varyings by its 1/w, and serves both to the fragment front end
through two quad ports and a plane port. It is hardened as one flat ASAP7
block with twelve SRAM macros, and handed to the GPU top as GDS, LEF,
netlist and Liberty. Release 3.0 builds it in two outlines from one RTL and
one flow, both at 1.12 GHz (893 ps at SS): the 2:1 block of release 2.2 for
the first GPU configuration and a square block for the second. Release 3.1
adds the culling of triangles that cover no pixel centre to both blocks as
an all-layer ECO (ECO 2) on their routed databases. Release 3.2 gives every
cycle of the setup pipeline a stage of its own, builds both base layouts
again and makes ECO 2 on them. Releases 1.0 to 2.1 run at 1.06 GHz (943 ps).

<img src="doc/layout_small.png" alt="Routed blocks" width="388" align="right">

The picture shows both routed blocks of release 3.2 at one scale (north up,
supply wiring left out): the 2:1 block (run eco2-t32f) with its banks in
two columns in the southeast, and the square block (run eco2-s32a) with its
banks in two pairs of columns along the south edge and its record macros in
the northeast. `make readme-picture` joins reduced copies of
`runs/route.png` and `runs/route_square.png`, which the flow's picture
script (`flow/image.tcl`, as `make layout-route-image` runs it) draws from
the final DEFs.

The design is described in `doc/specification.rst` (function, arithmetic,
frame schedule, size, floorplan, clocking, power grid, the timing of the
1.12 GHz grade and, in section 12.10, the square outline),
`doc/interface.rst` (ports, registers, cycle-exact behaviour),
`doc/design_review.rst` (section 13 for release 3.2) and, for the GPU top, `doc/integration.rst`
(outline, pin map, supply, clock, budgets, scan and the views; sections 12.7
to 12.9 for releases 3.0 to 3.2). The tools that run each step, and their versions, are
listed in `tools/README.rst`.

## Release

Release 3.2 spreads the determinant over A+3 to A+6, so that A+6, which
only waited for the reciprocal's slot since release 2.0, holds the rounding
to FP32 beside the cull test (specification 4.2 and 6). SETUP_LATENCY, the
records and every port are unchanged, and the locked testbench passes the
new RTL. The routed stage report (`scripts/stage_report.tcl`) times every
cycle from A to A + SETUP_LATENCY; on release 3.1's layouts it counts A+6
short (364.8 and 257.5 ps used against the floor of 536 ps), and `make
setup-stages-fault` keeps that case as one of the project's checks. Both
base layouts are built again from the new RTL (route-t32e, route-s32a), and
ECO 2 (CULL_SMALL, release 3.1) is made on them with the steps of release
3.1 (`eco/README.rst`, specification 12.11): make rebuilds each base layout,
holds it to its DEF by hash and applies the ECO with every start cell in
its place and the clock tree held. The RTL, model and testbench changes of
ECO 2 stay patches in `eco/` applied to copies, since the specification's
lock holds release 3.0's testbench. Each block's ECO has its own sign-off
configuration with the locked limits and a `[frozen]` table
(`signoff/attribute_setup_eco2.toml`,
`signoff/attribute_setup_square_eco2.toml`). The record is
`runs/release32.rst`; the pictures `runs/eco2_tall.png` and
`runs/eco2_square.png` show each block's ECO cells.

| Change | Release 3.1 | Release 3.2 |
|---|---|---|
| Setup stages | A+3 products, A+4 sum, A+5 to FP32, A+6 the cull register alone | A+3 partial products, A+4 sum, A+5 magnitude and leading one, A+6 rounding to FP32 and cull |
| Stage report | 12 rows (A, A+6 and the lanes' later cycles left out) | every cycle from A to A+15 (14 rows) |
| Base layouts | route-r22d, route-s30d | route-t32e, route-s32a (2:1 block with trunk rows of three buffers and lead floors on the banks alone) |
| ECO 2 | eco2-t31c, eco2-s31d | eco2-t32f, eco2-s32a (the repair also fixes slew on the ECO's nets) |
| LEF | release 2.2's (2:1), `views/square/` | unchanged byte for byte |
| Liberty | `views/eco2/`, `views/square-eco2/` | the same folders, from the new layouts |

Each release is rebuilt from its own commit with `git checkout COMMIT &&
make release`. Release 3.2 is commit 2a5e88c. Release 3.1 is commit
d0f5f77, which signs off ECO 2 on release 3.0's blocks, release 3.0 is
commit 4879c98, which signs off both blocks as released, release 2.2 is
commit 3b1f5af, release 2.1 commit 4a4ad63, release 2.0 commit 080fb57,
release 1.3 commit 5c1faba (which builds release 1.2's layout, makes ECO 1
on it and signs off both configurations), release 1.2 commit c338eb3,
release 1.1 commit c1eaf03 and release 1.0 commit c8316f6; the files of
each are unchanged in its commit. Releases 1.0 to 2.1 were signed off
against the testbench of their time at 943 ps.

The hand-off views are built by `make views-eco` (`make views-eco
OUTLINE=square` for the square block) into `build/views-eco2`
(`build/views-square-eco2`) from a clean checkout of the release commit:
the merged GDS, the abstract LEF, the Verilog netlist, Liberty and SPEF at
SS and FF, stand-alone SDC of the functional and shift modes, and the
patched RTL with its file list. The LEF of each block is that of release
3.0, and the Liberty files are kept in `views/eco2/` and
`views/square-eco2/`. The
first GPU configuration takes the 2:1 block, the second the square block.

## Targets and results

The figures below are those of release 3.2: ECO 2 on both new base layouts,
eco2-t32f (2:1 block, on route-t32e) and eco2-s32a (square block, on
route-s32a), and the sign-off runs signoff-t32f (commit 50bf414) and
signoff-s32a (commit 5d305a8, on a layout that commit 50bf414 rebuilds byte
for byte), which ended SIGNOFF PASS with every project check passing.
Release 3.1's figures are given beside them in `runs/release32.rst`. The
limit is the specification's.

| Target | Limit | 2:1 block | Square block | Runs (2:1; square) |
|---|---|---|---|---|
| `clk_core` period at SS (goal `period_ns`) | at most 943 ps; goal 893 ps | 893 ps | 893 ps | signoff-t32f; signoff-s32a |
| Triangle interval, setup latency, quad latency | at most 7, 32, 7 cycles; 7 and 15 (LANES 4); 6 and 17 (LANES 5) with a tile-list reader that sends the next vertex before the triangle is accepted, 12 and 17 in order | 7, 15, 5 | 7, 15, 5 | bench of both; `make eco-bench-lanes5`, `make eco-position-check` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | pass | pass | both; `make eco-mutants` |
| Die area (goal) | 2:1 at most 33,035 um2; square at most 32,921 um2 | 33,034.8 um2 | 32,920.5 um2 | goals of both |
| Frozen against the base layout | ports, pins, pin order, outline, placement, clock tree | 1,018 cells added, 19 removed, 0 resized, 0 moved; 1,753 nets rerouted | 985 added, 13 removed, 0 resized, 0 moved; 1,767 nets rerouted | frozen of both |
| Block power, sign-off workload (goal) | at most 82.6 mW | 78.59 mW: clock 6.15, sequential 10.50, combinational 11.91, macros 50.03; 76.00 mW at 943 ps | 78.93 mW: clock 5.96, sequential 10.40, combinational 12.53, macros 50.03; 76.32 mW at 943 ps | signoff-t32f, power-943-t32f; signoff-s32a, power-943-s32a |
| Clock tree power | at most 6.3 mW at 1.12 GHz | 6.15 mW | 5.96 mW | power of both |
| Setup and hold, func and shift, SS, TT and FF, 5% OCV | met; hold at FF at least +3.8 ps | setup +40.6 ps (SS), hold +6.3 ps (FF) | setup +47.3 ps (SS), hold +6.0 ps (FF) | slack of both |
| Setup stages, routed, SS | every cycle from A to A+15 positive and at least 60% of the period (536 ps); A+1 and A+2 at least 20 ps | 14 of 14, worst +28.5 ps, 77.9 to 91.6%; A+6 80.4%; A+1 +45.3, A+2 +43.2 ps | 14 of 14, worst +38.7 ps, 75.2 to 91.3%; A+6 82.1%; A+1 +41.5, A+2 +44.6 ps | `6_final_stages.rpt` of both; `make setup-stages-fault` |
| ECO paths, routed, SS | at least 20 ps | third vertex +209.3, sample test +28.5, cull +423.5 ps | +145.4, +100.5, +553.5 ps | `6_final_eco_paths.rpt` of both |
| Macro lead at FF after routing | at least its need | 2.6 to 26.1 ps over | 3.5 to 15.8 ps over | `make eco-sram-leads` |
| Insertion delay, latest sink at SS | 350 / 420 ps; `clk_core` at most 330 ps | 252.7 / 254.2 ps | 249.8 / 233.6 ps | `make layout-eco-clock` |
| Skew over all sinks, macro pins included | 80 ps | 73.3 ps | 71.0 ps | `make layout-eco-clock` |
| Hold cells | at most 3% of routed cells, budget by class | 806 of 49,460 (1.63%); cells on no traced wire 313 against 300 (open) | 768 of 50,979 (1.51%); scan inputs of two branches 45 against 40 and cells on no traced wire 316 against 300 (open) | `make eco-hold-classes` |
| SLVT share | at most 32% of cells | 29.9% | 29.9% | `make signoff-own-eco` |
| Static IR drop, whole straps | 3% per rail | 0.95% (6.65 mV) | 0.47% (3.29 mV) | ir of both |
| Drop at feeds 80 um apart on M9 | block's share 18 mV per rail | 9.70 mV VDD, 9.58 mV VSS | 6.14 mV VDD, 6.58 mV VSS | ir-feeds-t32f; ir-feeds-s32a |
| Routing on M1 to M7, DRC, LVS | no marker beyond a stock block | 0, 0, pass | 0, 0, pass | routing, drc, lvs of both |
| Spare cells, clock wires, gate check, four-state reset | as the specification states | pass | pass | `make signoff-own-eco` of both |
| Equivalence | the layout against the spliced netlist, that against the patched RTL | pass, pass | pass, pass | equiv and rtl of both; `make eco-equiv` |
| Hand-off views | LEF unchanged, Liberty arcs within 2 ps | pass; LEF unchanged | pass; LEF unchanged | `make views-check` of both |
| Full sign-off, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 31 checks (lock 2 of 2 and record 17 of 17 among them), every one of the 20 project checks passed | SIGNOFF PASS, 31 checks (lock 2 of 2 and record 17 of 17 among them), every one of the 20 project checks passed | release-3.2 |

The block is one flat level, so the flat timing across a hierarchy that the
requirements ask of hierarchical designs does not apply.

## Closed and open

Closed for release 3.2: every cycle of the setup pipeline holds a stage of
its own, the determinant spread over A+3 to A+6 with SETUP_LATENCY and
every port unchanged, and the locked testbench passing the new RTL with
coverage and mutants (func-a6a); the routed stage report timing every cycle
from A to A+15, each positive and over the floor on both blocks; the
report's A+6 on release 3.1's layouts counted short, and `make
setup-stages-fault` among the project's checks of both blocks; the change
reviewed by a reviewer with no part in it, who compared the old and new
setup front over 1.5 million triangles with no difference and whose four
findings are fixed (`doc/design_review.rst`, section 13); both base
layouts built again from the new RTL (route-t32e, route-s32a) and ECO 2
made on them, held to their DEFs by hash, with no start cell moved or
resized and the clock tree's cells, places and start wires held; both ECO
configurations signed off (signoff-t32f, signoff-s32a, all 30 checks,
records written) with every project check passing (`make signoff-own-eco`,
20 checks each); the release run of both blocks (release-3.2: `make release
SIGNOFF_JOBS=8` on a fresh clone of commit 2a5e88c beside the
specification's lock, with an empty build folder, rebuilt both base layouts
and both ECO layouts byte for byte and ended SIGNOFF PASS with the release
bars on each ECO configuration, 31 checks with lock 2 of 2 and record 17 of
17 among them, with every project check passing, in 41 minutes); CI on
both outlines and ECO 2 (ci-20, `.ci/run` on a clean clone of 2a5e88c with a bare
environment, passed in 13.8 minutes beside the release run). Closed for release 3.1 and kept:
CULL_SMALL and IDENT 0x03 as patches of the RTL, model, testbench and reset
check applied to copies, with `signoff lock` passing, the sample test in
the arithmetic's terms (specification 3.6) and its testbench cases, fault
case, mutants and review (`eco/README.rst`, `doc/design_review.rst`,
section 12). Commits after 2a5e88c change records, documents and
the base layouts' kept Liberty views only. `signoff/pending` is empty, and no locked limit misstates the
requirements.

Open or weak:
- Hold cells over their class budgets: on the 2:1 block the cells on no
  traced wire (313 against 300, 304 on the base layout), on the square
  block the scan inputs of two branches (45 against 40) and the cells on
  no traced wire (316 against 300). Both blocks stay under the total of
  910 and the cap of 3%. These classes were not traced register by
  register on the new layouts.
- The 2:1 block's tap choice needed three attempts (route-t32a to
  route-t32c), and its windows depend on where the registers lie: the
  bank floors and the trunk rows of three buffers are tuned to this
  placement. Its clock tree draws 6.15 mW, 0.15 mW under its bar and 0.38
  mW over release 3.1's, and its drop at the feeds rose from 8.14 to 9.70
  mV, the worst at a trunk row's buffer; neither was traced further.
- The stage report's rows are the cycles of LANES 4, the lane count of
  both blocks; the report stops for another lane count, and no five-lane
  layout is built.
- The clock branches' joints are held clear of the V1 corner spacing by
  the branch step's own cut check; the DRC deck runs on a draw of windows.
- The data-input class is restated to 380 from a trace of its causes, not
  cut at its cause; the SLVT share is held to 30% by a swap after routing.
- The power rests on the macros' typical Liberty, which charges the clock
  pin's energy on every edge.
- The spare cells are about 2.6% of the routed cells, since the 20 um
  reach to every cell of a group governs; ECO 2 used none of them.
- The ECO's scripts repeat one walk over the M1 and M2 shapes of held
  wires (keep-outs and nets over new cells in `flow/eco_patch.tcl`, nets
  over the repair's cells in `flow/eco_route.tcl`), which the repository's
  duplicate listing shows; it was not folded into one procedure.
- The equivalence checker pairs no clock gate clone with its gate, so
  `make equiv` folds the clones back and proves the folded netlist
  (`tools/README.rst`, section 4).
- The kit has one set of extraction rules, so the SS and FF SPEF views hold
  the same wiring, and the SRAM timing views are typical only. The kit has
  no layout of the SRAM macros, so the GDS holds them empty. The stock DRC
  deck breaks 12 rules on any block, which the sign-off run does not judge.

## Use

The project needs the installed tools named in `tools/README.rst` and the
sign-off command `signoff`, whose verdict SIGNOFF PASS is the project's
sign-off. `build/` may be a link to a cache folder. Every layout, view,
check and sign-off target takes `OUTLINE=square` for the square block; the
2:1 block is the default.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (bench, coverage, mutants, the late-sampling fault of the testbench, the reset, macro gate and position checks), for each outline, layout through global placement, equivalence, floorplan and spare checks and early sign-off, then the floorplan check's fault cases on the square block, and ECO 2's function checks on the patched copies with its fault case, mutants and the spliced netlist's proof (CI runs `make -j2 ci`) |
| `make synth` | Synthesis of the block (`make synth-lanes` for 4 and 5 lanes) |
| `make layout-route` | Layout from the netlist to GDS (`layout-grt` stops after global route) |
| `make layout-check` | The placed block held to its outline's floorplan and scan targets (`layout-check-fault` shows it failing on damaged copies of the square block's inputs) |
| `make layout-congestion` | Crowded places of a placed step by region (`CLASS_STAGE` names the step) |
| `make layout-sram-leads` | Each macro's routed lead at FF against its need, and the correction of a short macro |
| `make equiv` | Equivalence of the placed netlist against the RTL |
| `make position-check` | Back-to-back vertices in every frame cycle and the records of all orders of their slots (`position-check-fault` shows it failing; `SIM_LANES=5` for five lanes) |
| `make views` | The hand-off views in `build/views`: merged GDS, abstract LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes |
| `make views-check` | The views held together: LEF pins and obstructions against the DEF, Liberty arcs against flat timing within 2 ps and input capacitances against the block's cell pins and SPEF wire within 0.001 fF (`views-check-damage` shows it failing) |
| `make views-update` | Copies the LEF and both Liberty files into `views/` after a layout change |
| `make spare-check` | The spare groups of the routed block: mix, ties, clocks, chains and reach per clock (`spare-check-fault` shows it failing) |
| `make layout-eco` | ECO 2 on the block's routed base layout, as its own layout variant (`eco/README.rst`, section 2) |
| `make eco-equiv` | The ECO's spliced netlist proved equal to the patched RTL |
| `make clock-wires` | Every clock net of the ECO's layout held to the base layout's, the leaf nets that gained sinks by their list (`clock-wires-fault` shows it failing) |
| `make signoff-own-eco` | The project's checks on the ECO's layout and the patched copies |
| `make bench-faults` | The testbench on the design without culling by facing, with the facing fields sampled late, with the `record_low` clock gate opening a cycle late and with it closed in write cycles; each must fail |
| `make gate-check` | Clock edges of each SRAM macro against its read and write cycles on the sign-off workload (`gate-check-fault` shows it failing) |
| `make layout-classes` | What each setup stage's worst path is made of, the path classes at SS, the wire share of the quad fetch and plane port and the port registers' clock arrivals at SS and FF, on the routed block or on the step named by `CLASS_STAGE` |
| `make layout-hold-pairs` | The data-input hold cells of the routed block by register pair at FF, each pin's own delay, skew and slack without its cells, and their causes against another layout's pin file (`HOLD_PAIRS_BASE`) |
| `make layout-hold-causes` | Every hold cell of the routed block with the worst FF hold path through it, its launch and capture, their clock nets and the cause, by the classes of the hold-cell report, and every scan link of two branches by clock relation |
| `make layout-slvt` | The SLVT share after synthesis and after each layout step that resizes cells |
| `make signoff` | The layout to GDS, ECO 2 on it, the ECO's views, the whole sign-off run on the ECO's configuration and the project's own checks, which run to their end (`make signoff-base` does the same for the base layout's configuration) |
| `make signoff-power-943` | The sign-off power check on the same layout at 943 ps (1.06 GHz), for the top's budget (`signoff-power-943-eco` on the ECO's layout) |
| `make setup-stages-fault` | The stage report on the routed block with A+6 cut to the cull register; it must count A+6 short |
| `make readme-picture` | Joins the routed pictures of both blocks into the README's picture |
| `make ir-feeds` | The static drop with each rail fed at points at most 80 um apart on its M9 straps, held to the block's share of 18 mV (`ir-feeds-eco` on the ECO's layout) |
| `make release` | Both blocks' layouts with ECO 2, then the sign-off of each ECO with the sign-off command's release bars |

Stages are redone only when the content of their inputs changes. The views
that the GPU top reads are built by `make views` from a clean checkout of the
release commit. The LEF and the Liberty files are also kept in `views/` and
`views/square/`, and every sign-off run holds them equal to the rebuilt
ones.
