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
an all-layer ECO (ECO 2) on their routed databases. Releases 1.0 to 2.1 run
at 1.06 GHz (943 ps).

<img src="doc/layout_small.png" alt="Routed blocks" width="388" align="right">

The picture shows both routed blocks at one scale (north up, supply wiring
left out): the 2:1 block of release 2.2 (run route-r22d) with its banks in
two columns in the southeast, and the square block (run route-s30d) with
its banks in two pairs of columns along the south edge and its record
macros in the northeast. It joins reduced copies of `runs/route.png` and
`runs/route_square.png`, drawn by the flow's picture script
(`flow/image.tcl`, as `make layout-route-image` runs it) from the final
DEFs, scaled and placed side by side with ImageMagick.

The design is described in `doc/specification.rst` (function, arithmetic,
frame schedule, size, floorplan, clocking, power grid, the timing of the
1.12 GHz grade and, in section 12.10, the square outline),
`doc/interface.rst` (ports, registers, cycle-exact behaviour),
`doc/design_review.rst` and, for the GPU top, `doc/integration.rst`
(outline, pin map, supply, clock, budgets, scan and the views; section 12.7
for release 3.0). The tools that run each step, and their versions, are
listed in `tools/README.rst`.

## Release

Release 3.1 adds CULL_SMALL (CONTROL bit 4, IDENT revision 0x03): with it
set, a triangle whose bounding box holds no pixel centre is culled and
written as any culled triangle, so that the fragment front end skips it.
The change is ECO 2, made on each block's routed database of release 3.0
with every start cell in its place and the clock tree held
(`eco/README.rst`, specification section 12.11). make rebuilds both
start databases with the frozen flow and holds each to release 3.0's DEF
by hash, then applies the ECO: the cones of the changed and new registers
from the patched synthesis, a tap buffer beside each start driver for its
new loads, placement into free sites, new flip-flops on existing leaf nets
with their clock branches routed against held start wires, the changed
signal nets routed, and repair of the ECO's cells. The RTL, model and
testbench changes are patches in `eco/` applied to copies, and release
3.0's sources, flow and settings are unchanged. Each block's ECO has its
own sign-off configuration with the locked limits and a `[frozen]` table
(`signoff/attribute_setup_eco2.toml`, `signoff/attribute_setup_square_eco2.toml`).
The record is `runs/eco2.rst`; the pictures `runs/eco2_tall.png` and
`runs/eco2_square.png` show each block's ECO cells.

| Change | Release 3.0 | Release 3.1 |
|---|---|---|
| Function | culling by area and facing | also CULL_SMALL, the sample test of the bounding box |
| IDENT revision | 0x02 | 0x03 |
| Layout | route-r22d, route-s30d | their databases with ECO 2 (eco2-t31c, eco2-s31d): 968 cells placed, 51 of them flip-flops, none of release 3.0's moved or resized |
| LEF | release 2.2's (2:1), `views/square/` | unchanged byte for byte |
| Liberty | `views/`, `views/square/` | `views/eco2/`, `views/square-eco2/` (the arc of `axi_wdata[4]` added) |
| Sign-off | base configurations | ECO configurations with `[frozen]`; `make signoff-base` still signs off release 3.0's |

Each release is rebuilt from its own commit with `git checkout COMMIT &&
make release`. Release 3.1 is commit d0f5f77, which signs off ECO 2 on
both blocks; release 3.0 is commit 4879c98, which signs off both blocks as
released, release 2.2 is commit 3b1f5af, release 2.1 commit 4a4ad63,
release 2.0 commit 080fb57, release 1.3 commit 5c1faba (which builds release
1.2's layout, makes ECO 1 on it and signs off both configurations), release
1.2 commit c338eb3, release 1.1 commit c1eaf03 and release 1.0 commit
c8316f6; the files of each are unchanged in its commit. Releases 1.0 to 2.1
were signed off against the testbench of their time at 943 ps.

The hand-off views are built by `make views-eco` (`make views-eco
OUTLINE=square` for the square block) into `build/views-eco2`
(`build/views-square-eco2`) from a clean checkout of the release commit:
the merged GDS, the abstract LEF, the Verilog netlist, Liberty and SPEF at
SS and FF, stand-alone SDC of the functional and shift modes, and the
patched RTL with its file list. The LEF of each block is release 3.0's, and
the Liberty files are kept in `views/eco2/` and `views/square-eco2/`. The
first GPU configuration takes the 2:1 block, the second the square block.

## Targets and results

The figures below are those of release 3.1, ECO 2 on both blocks: the
layouts eco2-t31c (2:1 block) and eco2-s31d (square block) from commit
cf928d4, which make rebuilds byte for byte on release 3.0's route-r22d and
route-s30d, and the sign-off runs signoff-t31c and signoff-s31d on them
(commit b64ec92), which ended SIGNOFF PASS with every project check
passing. Release 3.0's figures are given beside them in `runs/eco2.rst`.
The limit is the specification's.

| Target | Limit | 2:1 block | Square block | Runs (2:1; square) |
|---|---|---|---|---|
| `clk_core` period at SS (goal `period_ns`) | at most 943 ps; goal 893 ps | 893 ps | 893 ps | signoff-t31c; signoff-s31d |
| Triangle interval, setup latency, quad latency | at most 7, 32, 7 cycles; 7 and 15 (LANES 4); 6 and 17 (LANES 5) with a tile-list reader that sends the next vertex before the triangle is accepted, 12 and 17 in order | 7, 15, 5 | 7, 15, 5 | bench of both; `make eco-bench-lanes5`, `make eco-position-check` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | pass; new logic 30 of 30, 20 of 20 | pass | both; `make eco-mutants` |
| Die area (goal) | 2:1 at most 33,035 um2; square at most 32,921 um2 | 33,034.8 um2 | 32,920.5 um2 | goals of both |
| Frozen against release 3.0 | ports, pins, pin order, outline, placement, clock tree | 992 cells added, 17 removed, 0 resized, 0 moved; 1,718 nets rerouted | 971 added, 13 removed, 0 resized, 0 moved; 1,864 nets rerouted | frozen of both |
| Block power, sign-off workload (goal) | at most 82.6 mW | 78.17 mW: clock 5.77, sequential 10.30, combinational 12.13, macros 49.96; 75.60 mW at 943 ps | 78.72 mW: clock 6.11, sequential 10.24, combinational 12.35, macros 50.03; 76.12 mW at 943 ps | signoff-t31c, power-943-t31c; signoff-s31d, power-943-s31d |
| Clock tree power | at most 6.3 mW at 1.12 GHz | 5.77 mW | 6.11 mW | power of both |
| Setup and hold, func and shift, SS, TT and FF, 5% OCV | met; hold at FF at least +3.8 ps | setup +28.9 ps (SS), hold +6.7 ps (FF) | setup +21.1 ps (SS), hold +6.7 ps (FF) | slack of both |
| Setup stages, routed, SS | positive, at least 60% of the period; A+1 and A+2 at least 20 ps | 12 of 12, worst +22.0 ps, 81.4 to 94.5%; A+1 +43.3, A+2 +38.2 ps | 12 of 12, worst +34.3 ps, 79.5 to 90.4%; A+1 +43.8, A+2 +46.8 ps | `6_final_stages.rpt` of both |
| New paths, routed, SS | at least 20 ps | third vertex +45.5, sample test +50.3, cull +454.2 ps | +95.9, +21.3, +547.9 ps | `6_final_eco_paths.rpt` of both |
| Macro lead at FF after routing | at least its need | 2.3 to 7.9 ps over | 2.8 to 22.5 ps over | `make eco-sram-leads` |
| Insertion delay, latest sink at SS | 350 / 420 ps; `clk_core` at most 330 ps | 240.7 / 229.7 ps | 250.9 / 236.9 ps | `make layout-eco-clock` |
| Skew over all sinks, macro pins included | 80 ps | 73.2 ps | 70.6 ps | `make layout-eco-clock` |
| Hold cells | at most 3% of routed cells, budget by class | 698 of 50,594 (1.38%), every class within its budget | 819 of 51,131 (1.60%); two classes over their budget, neither grew (open) | `make eco-hold-classes` |
| SLVT share | at most 32% of cells | 30.0% | 30.1% | `make signoff-own-eco` |
| Static IR drop, whole straps | 3% per rail | 0.61% (4.28 mV) | 0.47% (3.27 mV) | ir of both |
| Drop at feeds 80 um apart on M9 | block's share 18 mV per rail | 8.14 mV VDD, 7.70 mV VSS | 5.94 mV VDD, 6.97 mV VSS | ir-feeds-t31c; ir-feeds-s31d |
| Routing on M1 to M7, DRC, LVS | no marker beyond a stock block | 0, 0, pass | 0, 0, pass | routing, drc, lvs of both |
| Spare cells, clock wires, gate check, four-state reset | as the specification states | pass | pass | `make signoff-own-eco` of both |
| Equivalence | the layout against the spliced netlist, that against the patched RTL | pass, pass | pass, pass | equiv and rtl of both; `make eco-equiv` |
| Hand-off views | LEF unchanged, Liberty arcs within 2 ps | pass; LEF unchanged | pass; LEF unchanged | `make views-check` of both |
| Full sign-off, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 31 checks (lock 2 of 2 and record 17 of 17 among them), every one of the 19 project checks passed | SIGNOFF PASS, 31 checks (lock 2 of 2 and record 17 of 17 among them), every one of the 19 project checks passed | release-3.1 |

The block is one flat level, so the flat timing across a hierarchy that the
requirements ask of hierarchical designs does not apply.

## Closed and open

Closed for release 3.1: CULL_SMALL and IDENT 0x03 as patches of the RTL,
model, testbench and reset check applied to copies, with the released
sources unchanged and `signoff lock` passing; the sample test given in the
arithmetic's terms with its widths and the most negative position
(specification 3.6), and the ECO's cells and flip-flops derived from the
logic (12.11); the testbench's twelve runs with the new cases folded into
the register, AXI reset and random runs (`eco/README.rst`, section 1), the
fault case without the box term failing the four runs that check it, and
the new logic's mutants killed (30 of 30, 20 of 20); the reset check with
its fault; the position check and the bench at LANES 5; the change
reviewed by a reviewer with no part in it, no functional fault found, and
its four findings fixed (`doc/design_review.rst`, section 12); the ECO on
both blocks from release 3.0's routed databases, held to their DEFs by
hash, with no start cell moved or resized and the clock tree's cells,
places and start wires held (`make clock-wires` with its faults); the
spliced netlist proved equal to the patched RTL (`make eco-equiv`); both
ECO configurations signed off (signoff-t31c, signoff-s31d, all 30 checks,
records written) with every project check passing (`make signoff-own-eco`,
19 checks each); the hold cells traced by class and cause; the findings of
the review of release 3.0: both hold classes traced register by register
(`runs/hold.rst`, section 12), the longest clock net of the square block
(`runs/release30.rst`, section 6.1) and the chain-end limit derived
(specification 12.10.8); the release run of both blocks (release-3.1:
`make release SIGNOFF_JOBS=8` on a fresh clone of commit d0f5f77 beside
the specification's lock, with an empty build folder, rebuilt both start
layouts and both ECO layouts byte for byte and ended SIGNOFF PASS with the
release bars on each ECO configuration, 31 checks with lock 2 of 2 and
record 17 of 17 among them, with every project check passing, in 52.4
minutes); CI on both outlines and ECO 2 (ci-19, `.ci/run` on a clean clone
of bbdfd62 with a bare environment, passed in 18.4 minutes beside a
sign-off run). Commits after d0f5f77 change records, documents and tool
notes only. `signoff/pending` is empty, and no
locked limit misstates the requirements.

Open or weak:
- The square block's hold cells pass their budget in two classes, as in
  release 3.0 (scan inputs of two branches 60 against 40, cells on no
  traced wire 342 against 300); ECO 2 cannot cut them with the placement
  held, and neither grew beyond the ECO's own repair cells.
- A+1 and A+2 lost 3.4 to 5.8 ps against release 3.0 (from the load and
  coupling of the ECO's wires beside them and the clock of the leaves that
  took new sinks); the square block's worst setup path, a released one
  into `tri_ready`, fell from +32.3 to +21.1 ps, and the moved nets on it
  were not traced.
- The clock branches' joints are held clear of the V1 corner spacing by
  the branch step's own cut check; the DRC deck runs on a draw of windows.
- The square block's clock tree draws 6.11 mW, 0.19 mW under its bar.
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
| `make layout-eco` | ECO 2 on the block's routed database of release 3.0, as its own layout variant (`eco/README.rst`, section 2) |
| `make eco-equiv` | The ECO's spliced netlist proved equal to the patched RTL |
| `make clock-wires` | Every clock net of the ECO's layout held to release 3.0's, the leaf nets that gained sinks by their list (`clock-wires-fault` shows it failing) |
| `make signoff-own-eco` | The project's checks on the ECO's layout and the patched copies |
| `make bench-faults` | The testbench on the design without culling by facing, with the facing fields sampled late, with the `record_low` clock gate opening a cycle late and with it closed in write cycles; each must fail |
| `make gate-check` | Clock edges of each SRAM macro against its read and write cycles on the sign-off workload (`gate-check-fault` shows it failing) |
| `make layout-classes` | What each setup stage's worst path is made of, the path classes at SS, the wire share of the quad fetch and plane port and the port registers' clock arrivals at SS and FF, on the routed block or on the step named by `CLASS_STAGE` |
| `make layout-hold-pairs` | The data-input hold cells of the routed block by register pair at FF, each pin's own delay, skew and slack without its cells, and their causes against another layout's pin file (`HOLD_PAIRS_BASE`) |
| `make layout-hold-causes` | Every hold cell of the routed block with the worst FF hold path through it, its launch and capture, their clock nets and the cause, by the classes of the hold-cell report, and every scan link of two branches by clock relation |
| `make layout-slvt` | The SLVT share after synthesis and after each layout step that resizes cells |
| `make signoff` | The layout to GDS, ECO 2 on it, the ECO's views, the whole sign-off run on the ECO's configuration and the project's own checks, which run to their end (`make signoff-base` does the same for release 3.0's configuration) |
| `make signoff-power-943` | The sign-off power check on the same layout at 943 ps (1.06 GHz), for the top's budget (`signoff-power-943-eco` on the ECO's layout) |
| `make ir-feeds` | The static drop with each rail fed at points at most 80 um apart on its M9 straps, held to the block's share of 18 mV (`ir-feeds-eco` on the ECO's layout) |
| `make release` | Both blocks' layouts with ECO 2, then the sign-off of each ECO with the sign-off command's release bars |

Stages are redone only when the content of their inputs changes. The views
that the GPU top reads are built by `make views` from a clean checkout of the
release commit. The LEF and the Liberty files are also kept in `views/` and
`views/square/`, and every sign-off run holds them equal to the rebuilt
ones.
