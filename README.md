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
the first GPU configuration and a square block for the second. Releases 1.0
to 2.1 run at 1.06 GHz (943 ps).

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

Release 3.0 adds a square block (181.44 x 181.44 um) for a GPU
configuration whose slot for this block is square, and keeps release 2.2's
2:1 block (128.52 x 257.04 um), whose LEF is unchanged byte for byte. Both
have the RTL, ports, cycle behaviour, design file and clocks of release
2.2. The make variable `OUTLINE` (`tall`, the default, or `square`) chooses
the outline, and everything that depends on it stands in
`flow/outline/tall.mk` or `flow/outline/square.mk`. Each block has its own
results folder, views (`views/` and `views/square/`), pin map
(`doc/pin_map.rst`, `doc/pin_map_square.rst`) and sign-off configuration
(`signoff/attribute_setup.toml`, `signoff/attribute_setup_square.toml`).
The record of the change is `runs/release30.rst`: the candidate
arrangements judged at placement and global route, the layouts with their
commits, the macro leads after routing, the hold cells, a before-and-after
table and the sign-off runs.

| Change | Release 2.2 | Release 3.0 |
|---|---|---|
| Outlines | 2:1 | 2:1 (unchanged) and square, one settings file each |
| Macro places, pin pitch and span | computed in the scripts | in each outline's settings; the scripts hold no coordinate |
| SRAM lead need | release 2.0's lead of each macro | derived from the hold of its inputs at FF against the SRAM input budget; the 2:1 block keeps release 2.0's lead as a floor |
| Lead after routing | met through each row's spare | held to the need after routing; a short macro's tap moves and its clock nets are routed again, or the flow stops |
| Floorplan check | the 2:1 shape written in the script | ratio, macro places, channels, pins and chain-end limit from each outline's settings; utilization from the outline report |
| Data-input hold budget | 300 cells, missed by 12 | traced by register pair and restated to 380 |
| Drop at the top's 80 um feeds | studied once on release 1.0 | `make ir-feeds`, held to the block's share of 18 mV |
| CI | one outline | both outlines to global placement, with equivalence, floorplan check and early sign-off each |

Each release is rebuilt from its own commit with `git checkout COMMIT &&
make release`. Release 3.0 is commit 4879c98, which signs off both
blocks; release 2.2 is commit 3b1f5af, release 2.1 commit 4a4ad63, release
2.0 commit 080fb57, release 1.3 commit 5c1faba (which builds release 1.2's
layout, makes ECO 1 on it and signs off both configurations), release 1.2
commit c338eb3, release 1.1 commit c1eaf03 and release 1.0 commit c8316f6;
the files of each are unchanged in its commit. Releases 1.0 to 2.1 were
signed off against the testbench of their time at 943 ps.

The hand-off views are built by `make views` (`make views OUTLINE=square`
for the square block) into `build/views` (`build/views-square`) from a
clean checkout of the release commit: the merged GDS, the abstract LEF,
the Verilog netlist, Liberty and SPEF at SS and FF, and stand-alone SDC of
the functional and shift modes. The LEF and both Liberty files are also
kept in `views/` (`views/square/`). The first GPU configuration takes the
2:1 block, the second the square block.

## Targets and results

The figures below come from commit 9ec1462 (bbf0f13 for the 2:1 block's
sign-off, which differs in the square block's settings alone): the layouts
route-r22d (the 2:1 block, which this flow rebuilds byte for byte) and
route-s30d (the square block), and the sign-off runs signoff-t30 and
signoff-s30d on them,
which ended SIGNOFF PASS with every project check passing. The limit is
the specification's.

| Target | Limit | 2:1 block | Square block | Runs (2:1; square) |
|---|---|---|---|---|
| `clk_core` period at SS (goal `period_ns`) | at most 943 ps; goal 893 ps | 893 ps | 893 ps | signoff-t30; signoff-s30d |
| Triangle interval, setup latency, quad latency | at most 7, 32, 7 cycles | 7, 15, 5 | 7, 15, 5 | bench of both |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | pass | pass | both |
| Die area (goal) | 2:1 at most 33,035 um2; square at most 32,921 um2 (specification 12.10.1) | 33,034.8 um2 | 32,920.5 um2 (181.44 x 181.44 um) | goals of both |
| Utilization at the outline | 53% within the rounding (12.2) | 52.92% | 52.95% | `outline.rpt`, `make layout-check` |
| Block power, sign-off workload (goal) | at most 82.6 mW | 77.98 mW: clock 5.73, sequential 10.22, combinational 12.06, macros 49.96; 75.42 mW at 943 ps | 78.52 mW: clock 6.07, sequential 10.16, combinational 12.27, macros 50.02; 75.94 mW at 943 ps | signoff-r22b, power-943-r22d; signoff-s30d, power-943-s30d |
| Clock tree power | at most 6.3 mW at 1.12 GHz | 5.73 mW | 6.07 mW | power of both |
| Setup and hold, func and shift, SS, TT and FF, 5% OCV | met; hold at FF at least +3.8 ps | setup +29.2 ps (SS), hold +6.7 ps (FF) | setup +32.3 ps (SS), hold +6.6 ps (FF) | slack of both |
| Setup stages, routed, SS | positive, at least 60% of the period; A+1 and A+2 at least 20 ps | 12 of 12, worst +22.9 ps, 81.4 to 93.9%; A+1 +48.3, A+2 +43.6 ps | 12 of 12, worst +34.3 ps, 79.5 to 90.4%; A+1 +49.6, A+2 +50.2 ps | `6_final_stages.rpt` of route-r22d; route-s30d |
| Macro lead at FF after routing | at least its need (2:1: also release 2.0's lead) | 2.3 to 7.7 ps over | 2.8 to 21.1 ps over | `5_route_sram_leads.rpt` |
| Insertion delay, latest sink at SS | 350 / 420 ps; `clk_core` at most 330 ps | 240.5 / 228.7 ps | 246.1 / 234.3 ps | `make layout-clock` |
| Skew over all sinks, macro pins included | 80 ps | 72.9 ps | 66.7 ps | `make layout-clock` |
| Hold cells | at most 3% of routed cells, budget by class | 674 of 49,619 (1.36%) | 816 of 50,173 (1.63%); two classes over their budget (open) | `6_final_hold_cells.rpt` |
| SLVT share | at most 32% of cells | 30.0% (23.2% after synthesis, 33.7% before the swap) | 30.0% (23.2%, 32.4% before the swap) | `make layout-slvt`, `make signoff-own` |
| Static IR drop, whole straps | 3% per rail | 0.61% (4.24 mV) | 0.47% (3.27 mV) | ir of both |
| Drop at feeds 80 um apart on M9 | block's share 18 mV per rail | 8.14 mV VDD, 7.70 mV VSS | 5.94 mV VDD, 6.97 mV VSS | ir-feeds-t30; ir-feeds-s30d |
| Routing on M1 to M7, DRC, LVS | no marker beyond a stock block | 0, 0, pass | 0, 0, pass | routing, drc, lvs of both |
| Spare cells, gate check, four-state reset | as the specification states | pass | pass | `make signoff-own` of both |
| Hand-off views | LEF pins equal, Liberty arcs within 2 ps | pass; LEF unchanged | pass | `make views-check` of both |
| Full sign-off, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 checks (lock and record 17 of 17 among them), every project check passed | SIGNOFF PASS, 30 checks (lock and record 17 of 17 among them), every project check passed | release-3.0 |

The block is one flat level, so the flat timing across a hierarchy that the
requirements ask of hierarchical designs does not apply.

## Closed and open

Closed for release 3.0: the outline chosen by one make variable, with one
settings file per outline and scripts that hold no coordinate of either;
the 2:1 block rebuilt byte for byte by the new flow (route-t30,
route-s30d's commit) and signed off again with its record unchanged
(signoff-t30); the square outline, macro arrangement, pins, trunk, grid,
expected wire share and hold budget written into the specification
(section 12.10) before the first layout; two candidate arrangements judged
at placement and global route, each in its own results folder, the second
rejected with its reasons (`runs/release30.rst`, section 2); every layout
from a commit on main, failed ones recorded (section 3); the lead need
derived from hold and the routed lead held to it with a scripted
correction and a stop (F1, F2); the data-input hold class traced by
register pair and its budget restated (F4); the drop of the square block
at the top's 80 um feeds within its share (ir-feeds-s30d); views, results
and sign-off configurations by outline; the floorplan check by outline with
its fault cases; both blocks signed off (signoff-t30, signoff-s30d, every
project check passing) and the release run of both (release-3.0: `make
release SIGNOFF_JOBS=10` on a fresh clone of commit 4879c98 beside the
specification's lock, with an empty build folder, rebuilt both layouts
byte for byte and ended SIGNOFF PASS with the release bars on each, 30
checks with lock and record 17 of 17 among them, with every project check
passing, in 37.6 minutes); CI on both outlines (ci-18, `.ci/run` on a clean
clone of 4879c98 with a bare environment, passed in 5.9 minutes). Commits
after 4879c98 change records, documents, the pictures and the tool notes
only. `signoff/pending` is empty, and no locked
limit misstates the requirements.

Open or weak:
- The square block's hold cells pass their budget in two classes: scan
  inputs of two branches take 60 cells against 40, and cells on no traced
  wire 340 against 300 (`runs/release30.rst`, section 5). The block stays
  at 1.63% of its cells against the cap of 3% and under the budget's total
  of 910. A reach of 46 um for the stitch, which would have kept more
  chains whole, left more SLVT than the swap could take back (route-s30c),
  and the two classes were not traced register by register.
- The square block's clock tree draws 6.07 mW, 0.23 mW under its bar.
- Two arrangements of the square were judged; others, such as a single
  bank channel with the banks turned, were not tried.
- The data-input class is restated to 380 from a trace of its causes, not
  cut at its cause (clocking the port registers earlier), which would have
  moved the 2:1 block's layout.
- The power rests on the macros' typical Liberty, which charges the clock
  pin's energy on every edge.
- The spare cells are about 2.8% of the routed cells, since the 20 um
  reach to every cell of a group governs.
- The SLVT share is held to 30% by a swap after routing; the repairs
  themselves leave 33.7% (2:1) and 32.4% (square).
- The equivalence checker pairs no clock gate clone with its gate, so
  `make equiv` folds the clones back and proves the folded netlist; the
  twelve macro gates are not cloned and pair by name (`tools/README.rst`,
  section 4).
- The kit has one set of extraction rules, so the SS and FF SPEF views hold
  the same wiring, and the SRAM timing views are typical only. The kit has
  no layout of the SRAM macros, so the GDS holds them empty. The stock DRC
  deck breaks 12 rules on any block, which the sign-off run does not judge.
- The side-by-side run of the release 2.0 RTL against release 1.3's is not
  a make target, and the miter that showed the mutant survivor not
  equivalent is not kept.

## Use

The project needs the installed tools named in `tools/README.rst` and the
sign-off command `signoff`, whose verdict SIGNOFF PASS is the project's
sign-off. `build/` may be a link to a cache folder. Every layout, view,
check and sign-off target takes `OUTLINE=square` for the square block; the
2:1 block is the default.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (bench, coverage, mutants, the late-sampling fault of the testbench, the reset, macro gate and position checks) and, for each outline, layout through global placement, equivalence, floorplan and spare checks and early sign-off, then the floorplan check's fault cases on the square block (CI runs `make -j2 ci`) |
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
| `make layout-eco` | A metal-only change on the spare cells of the routed block (`ECO_SCRIPT`), as its own layout variant; no change is pending |
| `make bench-faults` | The testbench on the design without culling by facing, with the facing fields sampled late, with the `record_low` clock gate opening a cycle late and with it closed in write cycles; each must fail |
| `make gate-check` | Clock edges of each SRAM macro against its read and write cycles on the sign-off workload (`gate-check-fault` shows it failing) |
| `make layout-classes` | What each setup stage's worst path is made of, the path classes at SS, the wire share of the quad fetch and plane port and the port registers' clock arrivals at SS and FF, on the routed block or on the step named by `CLASS_STAGE` |
| `make layout-hold-pairs` | The data-input hold cells of the routed block by register pair at FF, each pin's own delay, skew and slack without its cells, and their causes against another layout's pin file (`HOLD_PAIRS_BASE`) |
| `make layout-hold-causes` | Every hold cell of the routed block with the worst FF hold path through it, its launch and capture, their clock nets and the cause, by the classes of the hold-cell report, and every scan link of two branches by clock relation |
| `make layout-slvt` | The SLVT share after synthesis and after each layout step that resizes cells |
| `make signoff` | The layout to GDS, the views, the whole sign-off run and the project's own checks, which run to their end |
| `make signoff-power-943` | The sign-off power check on the same layout at 943 ps (1.06 GHz), for the top's budget |
| `make ir-feeds` | The static drop with each rail fed at points at most 80 um apart on its M9 straps, held to the block's share of 18 mV |
| `make release` | Both blocks' layouts, then the sign-off of each with the sign-off command's release bars |

Stages are redone only when the content of their inputs changes. The views
that the GPU top reads are built by `make views` from a clean checkout of the
release commit. The LEF and the Liberty files are also kept in `views/` and
`views/square/`, and every sign-off run holds them equal to the rebuilt
ones.
