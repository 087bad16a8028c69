# Hilsa-ASU: attribute setup block

`attribute_setup` is the perspective attribute setup unit of one shader core of
a tile-based mobile GPU. It takes vertices and triangles from the tile-list
reader, computes each triangle's plane equations (the determinant, 1/det, the
x and y gradients of lambda1/w, lambda2/w and 1/w), premultiplies each new
vertex's varyings by its 1/w, and serves both to the fragment front end
through two quad ports and a plane port. It is hardened as one flat ASAP7
block with twelve SRAM macros, and handed to the GPU top as GDS, LEF,
netlist and Liberty. Release 2.2 runs at 1.12 GHz (893 ps at SS); releases
1.0 to 2.1 run at 1.06 GHz (943 ps).

<img src="doc/layout_small.png" alt="Routed block" width="160" align="right">

The picture shows the routed block of release 2.2 (run route-r22d, north
up, supply wiring left out): the two position macros in the west, the
eight parameter banks in two columns in the southeast, and the two record
macros on the north edge, each clocked through a gate of its own. It is a
reduced copy of `runs/route.png`, drawn by the flow's picture script
(`flow/image.tcl`, as `make layout-route-image` runs it) from the final DEF
and scaled with ImageMagick.

The design is described in `doc/specification.rst` (function, arithmetic,
frame schedule, size, floorplan, clocking, power grid and the timing of the
1.12 GHz grade), `doc/interface.rst` (ports, registers, cycle-exact
behaviour), `doc/design_review.rst` and, for the GPU top,
`doc/integration.rst` (outline, pin map, supply, clock, budgets, scan and
the views). The tools that run each step, and their versions, are listed
in `tools/README.rst`.

## Release

Release 2.2 is a faster grade of release 2.1 that takes its place at the
GPU top: `clk_core` at 893 ps (1.12 GHz) at SS and `clk_axi` at 1,786 ps
(560 MHz), with the RTL, function, ports, cycle behaviour, outline, pins,
LEF and macro places of release 2.1. The period is set once, in
`design.json`, from which the constraints, the testbench's clock and the
sign-off configuration take it. The record of the change is
`runs/release22.rst`: release 2.1's routed block timed at 893 ps (seven
stages short by up to 14.7 ps, all on cells), the levers and the decision
written before the first layout, the layouts with their commits, the macro
clocks and a before-and-after table.

| Change | Release 2.1 | Release 2.2 |
|---|---|---|
| `clk_core` / `clk_axi` | 943 / 1,886 ps | 893 / 1,786 ps, set in `design.json` alone |
| Synthesis and repairs | at 943 ps | at 893 ps; the RTL is unchanged |
| Macro taps and lags | rows of cells by macro, set by hand | chosen by the flow against each macro's lead window at FF and a skew window at SS, and reported |
| SLVT swap bounds | 100 and 60 ps | 11.2% and 6.72% of the period (100 and 60 ps) |
| Scan chain ends | as stitched | an end beyond 46 um trades places with a nearer flip-flop of another chain |
| Project checks | stop at the first miss | run to their end and list their misses |
| Power, sign-off workload | 75.00 mW at 1.06 GHz | 77.98 mW at 1.12 GHz, 75.42 mW at 1.06 GHz |
| Pins, LEF, outline | | unchanged |

Each release is rebuilt from its own commit with `git checkout COMMIT &&
make release`. Release 2.2 is commit 3b1f5af, release 2.1 commit 4a4ad63,
release 2.0 commit 080fb57, release 1.3 commit 5c1faba (which builds
release 1.2's layout, makes ECO 1 on it and signs off both
configurations), release 1.2 commit c338eb3, release 1.1 commit c1eaf03
and release 1.0 commit c8316f6; the files of each are unchanged in its
commit. Releases 1.0 to 2.1 were signed off against the testbench of their
time at 943 ps.

The hand-off views are built by `make views` into `build/views` from a clean
checkout of the release commit: the merged GDS, the abstract LEF, the
Verilog netlist, Liberty and SPEF at SS and FF, and stand-alone SDC of the
functional and shift modes. The LEF and both Liberty files are also kept in
`views/`. `doc/integration.rst` tells the GPU top owner how to place, supply,
clock, time and test the ten instances; its section 12.6 gives release
2.2's clocks, power at both clocks and the port registers' mean clock
arrivals.

## Targets and results

The figures below come from commit 3c9f877 (flow of 64a2268): the layout
run route-r22d (`make layout-route`) and the sign-off run signoff-r22b on
it (`make signoff SIGNOFF_FLAGS=--record`), which ended SIGNOFF PASS with
every project check passing. The limit is the specification's; release
2.1's figures at 1.06 GHz (route-r21n, signoff-r21d) stand beside those of
this grade.

| Target | Limit | Release 2.1, 1.06 GHz | Release 2.2, 1.12 GHz | Run (2.2) |
|---|---|---|---|---|
| `clk_core` period at SS, sign-off figure `period_ns` | at most 943 ps; goal of this grade 893 ps | 943 ps | 893 ps | signoff-r22b, goals |
| Triangle interval, sustained workload | at most 7 cycles | 7 | 7 | signoff-r22b, bench |
| Setup latency, every triangle | 15 cycles (limit 32) | 15 | 15 | signoff-r22b, bench |
| Quad fetch latency without conflicts | 5 cycles (limit 7) | 5 | 5 | signoff-r22b, bench |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | pass | pass, 100% lines and branches, mutants 100% and 95% | signoff-r22b |
| Synthesized cells (LANES 4) | at most 156,000 | 39,502 | 40,472 | signoff-r22b, size |
| Die area (goal) | at most 33,035 um2 | 33,034.8 um2 | 33,034.8 um2 (128.52 x 257.04 um), unchanged | signoff-r22b, goals |
| Block power, sign-off workload (goal) | at most 82.6 mW | 75.00 mW | 77.98 mW: clock 5.73, sequential 10.22, combinational 12.06, macros 49.96; 75.42 mW at 943 ps | signoff-r22b, power; power-943-r22d |
| Clock tree power | at most 6.0 mW at 1.06 GHz, 6.3 mW at 1.12 GHz | 5.38 mW | 5.73 mW | signoff-r22b, power |
| Setup and hold, func and shift, SS, TT and FF, 5% OCV | met; hold at FF at least +3.8 ps | +45.5 / +5.2 ps | setup +29.2 ps (SS), hold +6.7 ps (FF) | signoff-r22b, slack |
| Setup stages, routed, SS | positive, at least 60% of the period; A+1 and A+2 at least 20 ps | 12 of 12; A+1 +57.1, A+2 +49.1 ps | 12 of 12, worst +22.9 ps, 81.4 to 93.9% of the period; A+1 +48.3, A+2 +43.6 ps | route-r22d, `6_final_stages.rpt` |
| Macro clock lead at FF | at least release 2.0's, each macro | by 1.1 to 9.3 ps more | by 2.3 to 8.4 ps more | route-r22d, `6_final_sram_clock_fast.rpt` |
| Insertion delay, clk_core / clk_axi, latest sink | 350 / 420 ps; clk_core at most 330 ps | 245.5 / 234.1 ps | 240.5 / 228.7 ps at SS | route-r22d, `make layout-clock` |
| Skew | 80 ps over all sinks | 69.9 ps | 72.9 ps over all sinks, 25.8 ps over the registers (SS) | route-r22d, `make layout-clock` |
| Hold cells | at most 3% of routed cells, budget by class | 498 (1.04%) | 674 of 49,619 (1.36%); the data-input class 312 against its budget of 300, all needed cells on input-port paths, restated to 380 | route-r22d, `6_final_hold_cells.rpt`, `6_final_hold_pairs.rpt`; `runs/hold.rst`, sections 10 and 11 |
| Spare cells | every register within 20 um of each cell of a group | pass | pass, 88 groups | signoff-r22b, `make spare-check` |
| SLVT share | at most 32% of cells | 30.0% | 30.0% (23.2% after synthesis, 33.7% before the swap) | signoff-r22b, `make signoff-own`; route-r22d, `make layout-slvt` |
| Routing on M1 to M7 | no violation | 0 | 0 | signoff-r22b, routing |
| Static IR drop | 3% per rail | 0.92% | 0.61% (4.24 mV, VSS) | signoff-r22b, ir |
| Gate check, workload | each gated edge in a cycle of its chip enable, and the reverse | pass | 12 macros, pass; its fault cases fail | signoff-r22b, `make signoff-own` |
| Four-state reset | no unknown control output or gate enable | 0 errors | 0 errors; its fault cases fail | signoff-r22b, `make reset-check` |
| DRC, LVS, routing | no marker beyond a stock block | 0, pass, 0 | 0, pass, 0 | signoff-r22b |
| Hand-off views | LEF pins equal, Liberty arcs within 2 ps | pass | pass; LEF unchanged | signoff-r22b, `make views-check` |
| Full sign-off, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS (release-2.1) | SIGNOFF PASS, 30 checks (lock and record 17 of 17 among them), nothing open, every project check passed | release-2.2 |

The block is one flat level, so the flat timing across a hierarchy that the
requirements ask of hierarchical designs does not apply.

## Closed and open

Closed for release 2.2: release 2.1's routed block timed at 893 ps with the
stage parts and path classes, the levers estimated and the decision, the
SLVT plan and the expected power written before the first layout
(`runs/release22.rst`, sections 1 and 2; specification, sections 12.5,
12.8 and 12.9); the period set once in `design.json`, checked by
synthesis; the taps and lags chosen by the flow against stated windows
(R1); the SLVT swap's bounds as shares of the period and the share after
each step (R2); the port registers' mean clock arrivals at SS and FF in
the integration notes (R3); the findings and faults as rows of
`doc/design_review.rst`, section 10; every layout from a commit on main,
failed ones recorded (runs table and record, section 4); the project's
checks run to their end; `make signoff` on route-r22d (run signoff-r22b,
SIGNOFF PASS at 77.98 mW, every project check passed, the figures
recorded in `runs/signoff.csv`); the power at 943 ps (power-943-r22d,
75.42 mW); `.ci/run` on a clean clone of commit 3b1f5af with a bare
environment (run ci-16, 5.4 minutes beside the release run). Release 2.2
is commit 3b1f5af: its release run (run release-2.2, `make release
SIGNOFF_JOBS=12` on a fresh clone beside the specification's lock, with an
empty build folder) rebuilt route-r22d byte for byte, and its sign-off
ended SIGNOFF PASS with the release bars (30 checks, lock and record 17 of
17 among them), with every project check of `make signoff-own` passing,
in 21.8 minutes. Commits after 3b1f5af change records, documents, the
layout picture and the tool notes only. No locked limit misstates the requirements, and
`signoff/pending` is empty.

Open or weak:
- The data-input hold class took 312 cells against its budget of 300
  (`runs/hold.rst`, section 10.1); the block stays at 1.36% against the
  cap of 3%. The rise with the netlist of 893 ps was not traced register
  by register.
- The tap chooser's margins (1.5 ps of lead at FF, 3 ps of skew) were set
  from trial layouts of its branch (taps-a to taps-h), which ran with
  edits between commits and cannot be rebuilt exactly; the routed leads
  have come up to 2.7 ps under the tree step's estimate, more than the
  lead margin, though every routed lead so far met its need.
- The skew over all sinks is 72.9 ps, 3.0 ps over release 2.1's, inside
  its bar of 80 ps.
- The power rests on the macros' typical Liberty, which charges the clock
  pin's energy on every edge; a compiled SRAM that stops its own clock when
  idle would draw less and gain less from the gates.
- The spare cells are about 2.8% of the routed cells, since the 20 um
  reach to every cell of a group governs.
- The SLVT share is held to 30% by a swap after routing; the repairs
  themselves leave 33.7%.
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
sign-off. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (bench, coverage, mutants, the late-sampling fault of the testbench, the reset, macro gate and position checks), layout through global placement, equivalence, floorplan and spare checks and early sign-off (CI runs `make -j2 ci`) |
| `make synth` | Synthesis of the block (`make synth-lanes` for 4 and 5 lanes) |
| `make layout-route` | Layout from the netlist to GDS |
| `make equiv` | Equivalence of the placed netlist against the RTL |
| `make position-check` | Back-to-back vertices in every frame cycle and the records of all orders of their slots (`position-check-fault` shows it failing; `SIM_LANES=5` for five lanes) |
| `make views` | The hand-off views in `build/views`: merged GDS, abstract LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes |
| `make views-check` | The views held together: LEF pins and obstructions against the DEF, Liberty arcs against flat timing within 2 ps and input capacitances against the block's cell pins and SPEF wire within 0.001 fF (`views-check-damage` shows it failing) |
| `make views-update` | Copies the LEF and both Liberty files into `views/` after a layout change |
| `make spare-check` | The spare groups of the routed block: mix, ties, clocks, chains and reach per clock (`spare-check-fault` shows it failing) |
| `make layout-eco` | A metal-only change on the spare cells of the routed block (`ECO_SCRIPT`), as its own layout variant; no change is pending |
| `make bench-faults` | The testbench on the design without culling by facing, with the facing fields sampled late, with the `record_low` clock gate opening a cycle late and with it closed in write cycles; each must fail |
| `make gate-check` | Clock edges of each SRAM macro against its read and write cycles on the sign-off workload (`gate-check-fault` shows it failing) |
| `make layout-classes` | What each setup stage's worst path is made of, the path classes at SS and the port registers' clock arrivals at SS and FF, on the routed block |
| `make layout-hold-pairs` | The data-input hold cells of the routed block by register pair at FF, each pin's own delay, skew and slack without its cells, and their causes against another layout's pin file (`HOLD_PAIRS_BASE`) |
| `make layout-slvt` | The SLVT share after synthesis and after each layout step that resizes cells |
| `make signoff` | The layout to GDS, the views, the whole sign-off run and the project's own checks, which run to their end |
| `make signoff-power-943` | The sign-off power check on the same layout at 943 ps (1.06 GHz), for the top's budget |
| `make release` | The same with the sign-off command's release bars |

Stages are redone only when the content of their inputs changes. The views
that the GPU top reads are built by `make views` from a clean checkout of the
release commit. The LEF and the Liberty files are also kept in `views/`, and
every sign-off run holds them equal to the rebuilt ones.
