# Hilsa-ASU: attribute setup block

`attribute_setup` is the perspective attribute setup unit of one shader core of
a tile-based mobile GPU. It takes vertices and triangles from the tile-list
reader, computes each triangle's plane equations (the determinant, 1/det, the
x and y gradients of lambda1/w, lambda2/w and 1/w), premultiplies each new
vertex's varyings by its 1/w, and serves both to the fragment front end
through two quad ports and a plane port. It is hardened as one flat ASAP7
block at 1.06 GHz (943 ps at SS) with twelve SRAM macros, and handed to the GPU
top as GDS, LEF, netlist and Liberty.

<img src="doc/layout_small.png" alt="Routed block" width="160" align="right">

The picture shows the routed block of release 2.1 (run route-r21n, north
up, supply wiring left out): the two position macros in the west, the
eight parameter banks in two columns in the southeast, and the two record
macros on the north edge, each clocked through a gate of its own. It is a
reduced copy of `runs/route.png`, drawn by the flow's picture script
(`flow/image.tcl`, as `make layout-route-image` runs it) from the final DEF
and scaled with ImageMagick.

The design is described in `doc/specification.rst` (function, arithmetic,
frame schedule, size, floorplan, clocking and power grid), `doc/interface.rst`
(ports, registers, cycle-exact behaviour), `doc/design_review.rst` and, for the
GPU top, `doc/integration.rst` (outline, pin map, supply, clock, budgets,
scan and the views). The tools that run each step, and their versions, are
listed in `tools/README.rst`.

## Release

Release 2.1 gates the clock of each of the twelve SRAM macros in its
wrapper, enabled by the macro's own chip enable, so that a macro's clock pin
toggles only in the cycles in which it reads or writes. Function, ports,
cycle behaviour, outline, pins and macro places are those of release 2.0;
the RTL differs from release 2.0's (frozen at f7627de) only in the two
macro wrappers and the `test_mode` wiring to them (commit 68d6f64), for the
cause that release 2.0's power record found (specification, section 12.3).
The record of the change is `runs/release21.rst`: the measurement before
the RTL, the decision, the layouts that decided something with their
commits, the macro clocks beside release 2.0's and a before-and-after
table against releases 2.0 and 1.3.

| Change | Release 2.0 | Release 2.1 |
|---|---|---|
| Macro clocks | ungated; tap of two inverters one buffer below the root | one `clock_gate` a macro, enabled by its chip enable, SE at `test_mode`; the gate ends the macro's tap, beside the tree |
| Bank launching registers | on the tree | a BUFx16f lag on 11 of their 43 leaf nets, so that each bank leads them at FF by at least release 2.0's lead |
| Power, sign-off workload | 91.0 mW (macros 64.4) | 75.0 mW (macros 48.9), goal 82.6 mW in the sign-off configuration |
| Hold cells | 666 (1.36%) | 498 (1.04%) on route-r21n |
| SLVT share | 27.7% | 30.0%, after a step that swaps SLVT cells of 100 ps slack to LVT |
| Spare cells | 79 groups, 1,185 (2.42%) | 89 groups, 1,335 (2.79%), a lattice point kept where a register could move out of reach |
| Project checks | | gate check (each gated clock edge against its chip enable, every cycle, with fault cases), two testbench fault cases of a wrong gate, gate enables in the reset check |
| Pins, LEF, outline | | unchanged |

Releases 1.0 to 2.0 were signed off against the testbench of their time,
and each is rebuilt from its own commit: `git checkout 080fb57 && make
release` builds release 2.0, and `git checkout 5c1faba && make release`
builds release 1.2's layout, makes ECO 1 on it and signs off both
configurations (release 1.3). Release 2.0 is commit 080fb57, release 1.3
commit 5c1faba, release 1.2 commit c338eb3, release 1.1 commit c1eaf03 and
release 1.0 commit c8316f6; the files of each are unchanged in its commit.
Release 2.1 is commit 4a4ad63, signed off by the release run release-2.1.

The record of release 2.0 is `runs/release20.rst`: the first synthesis, the
outline, the layouts that decided something, a before-and-after table and
the answer on power. The sign-off runs are in `runs/signoff.rst`, section
14: the release run release-2.0 (`make release` on a fresh clone of commit
080fb57 beside the specification's lock, with an empty build folder) ended
SIGNOFF PASS with 30 checks, nothing open, every project check passed and
the layout of route-r20a rebuilt byte for byte (the GDS but for its dates),
in 18 minutes.

The hand-off views are built by `make views` into `build/views` from a clean
checkout of the release commit: the merged GDS, the abstract LEF, the
Verilog netlist, Liberty and SPEF at SS and FF, and stand-alone SDC of the
functional and shift modes. The LEF and both Liberty files are also kept in
`views/`. `doc/integration.rst` tells the GPU top owner how to place, supply,
clock, time and test the ten instances, and its section 12.4 says what the
top takes again for release 2.0; section 12.5 gives release 2.1's power
for the top's budget.

## Targets and results

The figures below are of release 2.1 and come from commit f4240a6: the
layout run route-r21n (`make layout-route`) and the sign-off run
signoff-r21d on it (`make signoff SIGNOFF_FLAGS=--record`), which ended
SIGNOFF PASS; the project checks (`make signoff-own`) are those of
signoff-r21c on route-r21m (commit 6838344), which differs from route-r21n
only in 14 hold cells. Each row names the run that
measured it; release 2.0's figure (route-r20a, signoff-r20b) is given where
the change moved it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Triangle interval, sustained workload | at most 7 cycles | 7 | signoff-r21c, bench |
| Setup latency, every triangle | 15 cycles, as release 1.3 (limit 32) | 15 | signoff-r21c, bench |
| Quad fetch latency without conflicts | 5 cycles, as release 1.3 (limit 7) | 5 | signoff-r21c, bench |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | pass; 30 of 30 and 19 of 20 caught, the survivor caught by the gate check | func-r21 |
| Synthesized cells (LANES 4) | at most 156,000 | 39,502 | signoff-r21c, size |
| Die area (goal) | at most 33,035 um2 | 33,034.8 um2 (128.52 x 257.04 um), unchanged | signoff-r21c, goals |
| Block power, sign-off workload (goal) | at most 82.6 mW | 75.00 mW: clock 5.38, sequential 9.66, combinational 11.06, macros 48.89 (2.0: 91.03) | signoff-r21d, power |
| Clock tree power | at most 6.0 mW | 5.38 mW | signoff-r21d, power |
| Setup and hold, func and shift, SS, TT and FF, 5% OCV | met; hold at FF not under release 2.0's +3.8 ps | setup +45.5 ps (SS), hold +5.2 ps (FF) (2.0: +30.8, +3.8) | signoff-r21d, slack |
| Setup stages, routed, SS | positive, at least 60% of the period; A+1 and A+2 at least 20 ps | 12 of 12; A+1 +57.1, A+2 +49.1 ps (2.0: +29.4, +31.4) | route-r21n, `6_final_stages.rpt` |
| Macro clock lead at FF | at least release 2.0's, each macro | every macro, by 1.1 to 9.3 ps more | route-r21n, `6_final_sram_clock_fast.rpt` |
| Insertion delay, clk_core / clk_axi, latest sink | 350 / 420 ps; clk_core at most 330 ps | 245.5 / 234.1 ps at SS | route-r21m, `make layout-clock`; route-r21n's tree is the same |
| Skew | 80 ps, not over release 2.0's 70.4 ps | 69.9 ps over all sinks, 28.5 ps over the registers (SS) | route-r21m, `make layout-clock` |
| Hold cells | at most 3% of routed cells, budget by class | 498 of 47,928 (1.04%), every class in budget | route-r21n, `6_final_hold_cells.rpt`; `runs/hold.rst`, section 9 |
| Spare cells | every register within 20 um of each cell of a group | 2.79%, pass | signoff-r21c, `make spare-check` |
| SLVT share | at most 32% of cells | 30.0% | signoff-r21c, `make signoff-own` |
| Routing on M1 to M7 | no violation | 0 | signoff-r21c, routing |
| Static IR drop | 3% per rail | 0.92% (6.4 mV, VSS) | signoff-r21d, ir |
| Gate check, workload | each gated edge in a cycle of its chip enable, and the reverse | 12 macros, 0 cycles apart; its fault cases fail | signoff-r21c, `make signoff-own` |
| Four-state reset | no unknown control output or gate enable | 0 errors; its fault cases fail | signoff-r21c, `make reset-check` |
| DRC, LVS, routing | no marker beyond a stock block | 0, pass, 0 | signoff-r21c |
| Hand-off views | LEF pins equal, Liberty arcs within 2 ps | pass; LEF unchanged | signoff-r21c, `make views-check` |
| Full sign-off, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 checks (lock and record 17 of 17 among them), nothing open, every project check passed | release-2.1 |

The block is one flat level, so the flat timing across a hierarchy that the
requirements ask of hierarchical designs does not apply.

## Closed and open

Closed for release 2.1: the measurement of the macros' enabled cycles and
the decision before the RTL (`runs/release21.rst`, sections 1 and 2); the
independent review of the plan, its faults and the findings of release 2.0
as rows with their tests (`doc/design_review.rst`, section 9); the RTL of
the macro gates; the gate check with its fault case and its check on the
mutant that survived the sign-off mutant run; the testbench fault cases of
a late gate and a write's gate held closed; the reset check of the gate
enables with its fault case; the flow brought to the gated taps, with the
macro clock report that stops on a macro clock through no gate; every
layout from a commit on main, failed ones recorded (runs table and record,
section 4); the outline's area difference traced (specification, section
12.2); `make signoff` on route-r21m (run signoff-r21c, SIGNOFF PASS at 74.99
mW, every project check passed) and on route-r21n (run signoff-r21d,
SIGNOFF PASS at 75.00 mW, hold at FF +5.2 ps, the figures recorded in
`runs/signoff.csv`); `.ci/run` on a clean clone of commit 3a8da33 with a
bare environment (run ci-15, 13.0 minutes beside a sign-off run). Release
2.1 is commit 4a4ad63: its release run (run release-2.1, `make release
SIGNOFF_JOBS=12` on a fresh clone beside the specification's lock, with an
empty build folder) rebuilt route-r21n, and its sign-off ended SIGNOFF PASS
with the release bars (30 checks, lock and record 17 of 17 among them, the
figures of signoff-r21d), with every project check of `make signoff-own`
passing, in 34.6 minutes. Hold at FF, which read +3.5 ps on route-r21m,
reads +5.2 ps with the repair at FF aimed at 7 ps. `signoff/pending` is
empty. Commits after 4a4ad63 change records and documents only.

Open or weak:
- The saving rests on the macros' typical Liberty, which charges the clock
  pin's energy on every edge; a compiled SRAM that stops its own clock when
  idle would gain less.
- The macro taps and the bank registers' lag are tuned to this placement;
  the macros' leads at FF stand 1.1 to 9.3 ps above release 2.0's, and the
  skew over all sinks is 69.9 ps, 0.5 ps inside release 2.0's.
- The spare cells are 2.79% of the routed cells, since the 20 um reach to
  every cell of a group governs.
- The SLVT share is held to 30% by a swap after routing; the repairs
  themselves leave 33.4%.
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
| `make signoff` | The layout to GDS, the views, the whole sign-off run and the project's own checks |
| `make release` | The same with the sign-off command's release bars |

Stages are redone only when the content of their inputs changes. The views
that the GPU top reads are built by `make views` from a clean checkout of the
release commit. The LEF and the Liberty files are also kept in `views/`, and
every sign-off run holds them equal to the rebuilt ones.
