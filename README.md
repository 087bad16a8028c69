# Hilsa-ASU: attribute setup block

`attribute_setup` is the perspective attribute setup unit of one shader core of
a tile-based mobile GPU. It takes vertices and triangles from the tile-list
reader, computes each triangle's plane equations (the determinant, 1/det, the
x and y gradients of lambda1/w, lambda2/w and 1/w), premultiplies each new
vertex's varyings by its 1/w, and serves both to the fragment front end
through two quad ports and a plane port. It is hardened as one flat ASAP7
block at 1.06 GHz (943 ps at SS) with ten SRAM macros, and handed to the GPU
top as GDS, LEF, netlist and Liberty.

<img src="doc/layout_small.png" alt="Routed block" width="160" align="right">

The picture shows the routed block of release 1.1 (run route-final, north
up, supply wiring left out): the
eight parameter banks in two columns on the east side, the record macros in
the northeast and the position table in the west half. It is a reduced copy
of `runs/route.png`, drawn by `make layout-route-image` and scaled with
ImageMagick.

The design is described in `doc/specification.rst` (function, arithmetic,
frame schedule, size, floorplan, clocking and power grid), `doc/interface.rst`
(ports, registers, cycle-exact behaviour), `doc/design_review.rst` and, for the
GPU top, `doc/integration.rst` (outline, pin map, supply, clock, budgets,
scan and the views). The tools that run each step, and their versions, are
listed in `tools/README.rst`.

## Release

Release 1.1 is commit c1eaf03. It takes back the clock power that release
1.0 spent on the position table's clock gate clones: a group gate above
every sixteen entry gates stops the clock of 256 clones in every cycle that
writes none of its entries (`runs/clock_power.rst`). Release 1.0 is commit
c8316f6, whose files are unchanged there.

| Change from 1.0 | Release 1.0 | Release 1.1 |
|---|---|---|
| Position table clocking | 256 entry gates, 4,096 clones on the ungated tree | 16 group gates above them, on a branch of their own from the first trunk buffer |
| Clock tree power, sign-off workload | 14.4 mW | 5.34 mW (target at most 6.0) |
| Block power, sign-off workload | 91.3 mW | 82.5 mW: clock 5.34, sequential 10.74, combinational 12.19, macros 54.24 |
| Hold cells | 2,770 of 96,086 (2.9%) | 2,383 of 94,899 (2.5%) |
| Hold repair on routes | pads narrowly met ends | mends only ends under 2 ps, then an ECO at FF alone |
| `test_mode` and `scan_en` trees | `scan_en` by place, `test_mode` by repair | both by place |
| Port buffers | left to the repairs | the stock port buffers kept from them |
| Scan chain ends | reordered freely after the tree | kept within reach of the fixed scan pins, checked on the routed block |
| `scan_en` timing | case analysis in both modes | timed in shift mode as an input |
| Pins | placed by the placer | fixed where the 1.0 LEF draws them; LEF unchanged |
| Views check | LEF pins, Liberty arcs | also input capacitances and LEF obstructions |

The release run, `make release` on a fresh clone of the release commit with
an empty build folder beside the specification's lock (run release-1.1),
ended SIGNOFF PASS with 30 checks passed (the lock and the record check of
all 17 recorded figures among them), nothing open and `signoff/pending`
empty, and every project check after it passed (`runs/signoff.rst`, section
11). Its final DEF, netlist and every view but the GDS are byte for byte
those of run signoff-final. Later commits change documents, records and the
layout picture only.

The hand-off views are built by `make views` into `build/views` from a clean
checkout of the release commit: the merged GDS, the abstract LEF, the
Verilog netlist, Liberty and SPEF at SS and FF, and stand-alone SDC of the
functional and shift modes. `doc/integration.rst` tells the GPU top owner how
to place, supply, clock, time and test the ten instances. The outline, the
macro places, the pin map and the LEF are those of release 1.0.

## Targets and results

The figures below come from the layout of commit 6defad8 (RTL of commit
01a9e99), which the release commit c1eaf03 builds unchanged: the layout run
route-final, the sign-off run signoff-final on that layout (`make signoff
SIGNOFF_FLAGS=--record`) and the release run release-1.1. Each row names
the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Triangle interval, sustained workload | at most 7 cycles | 7 | signoff-final, bench |
| Setup latency, every triangle | at most 32 cycles, fixed | 15 for every triangle of the 12 runs | signoff-final, bench; `runs/stages.rst` (release-1.0) |
| Quad fetch latency without conflicts | at most 7 cycles | 5 | signoff-final, bench |
| Coverage, lines and branches | 90% | 100%, 100% (4 unreachable points excluded) | signoff-final, coverage |
| Mutants caught, all and control | 85%, 70% | 100%, 95% (the survivor proved equivalent) | signoff-final, mutants; `make mutant-proof` |
| Synthesized cells (LANES 4) | at most 156,000 | 70,890 | signoff-final, size |
| Planned size | about 52,000 placed cells | 94,899 routed; restated | route-final; specification, section 12.1 |
| Die area (goal) | at most 47,704 um2 | 47,703.4 um2 (154.44 x 308.88 um) | signoff-final, goals |
| Utilization at RTL freeze | 53% | 53.0% at the outline | `runs/placement.rst`, `make layout-check` |
| Setup and hold, func and shift, SS, TT and FF, 5% OCV | met | setup +20.6 ps (SS), hold +2.4 ps (FF) | signoff-final, slack |
| Setup stages, routed, SS | positive, at least 60% of the period | 13 of 13, 83.3% to 90.4% | route-final, `6_final_stages.rpt` |
| Insertion delay, clk_core / clk_axi, latest sink | 350 / 420 ps; 1.1: clk_core at most 330 ps | 320.2 / 290.9 ps at SS | signoff-final, `make layout-clock` |
| Skew | 80 ps | 40.7 ps | signoff-final, clocks |
| Clock tree power, sign-off workload (1.1) | at most 6.0 mW | 5.34 mW (14.4 in 1.0) | signoff-final, power; `runs/clock_power.rst` |
| Block power, sign-off workload (1.1) | reported with its parts | 82.5 mW: clock 5.34, sequential 10.74, combinational 12.19, macros 54.24 | signoff-final, power |
| Hold repair (1.1: at most 3%) | a few percent of the cells | 2,383 hold cells of 94,899 (2.5%) | route-final, `6_final_hold_cells.rpt`; `runs/hold.rst` |
| SLVT share | at most 32% of cells | 26.2% of the routed cells | signoff-final, `make signoff-own` |
| Routing on M1 to M7 | no violation | 0 | signoff-final, routing |
| Static IR drop | 3% per rail | 0.50% (3.5 mV) at 82.5 mW | signoff-final, ir |
| Scan shift through all 16 chains | no error | 0 errors, 27,375 flops; chain ends at most 60.1 um from their pins | signoff-final, `make scan-shift` on the routed netlist; route-final, scan check |
| Four-state reset | no unknown control output | 0 errors | signoff-final, `make reset-check` |
| Group gates open only in their writes | no error | 0 errors in 20,456 cycles | signoff-final, `make gating-check` |
| DRC, LVS, routing | no marker beyond a stock block | 0, pass, 0 | signoff-final |
| Hand-off views | LEF pins equal and every routed shape under an obstruction, Liberty arcs within 2 ps and input capacitances within 0.001 fF | 1,105 pins equal, 0 of 7,516,487 shapes outside, worst 0.72 ps and 0.00009 fF | signoff-final, `make views-check` |
| LEF of release 1.0 kept | unchanged | same file (094e476e57d8) | route-final, `make views` |
| Full sign-off, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 checks, nothing open | release-1.1 |

The block is one flat level, so the flat timing across a hierarchy that the
requirements ask of hierarchical designs does not apply.

## Closed and open

Closed: the specification, interface, review table and integration notes;
the reference model and the full RTL, frozen at commit 6ee2236 and changed
after the freeze only by the position table's group gates, with the power
report that asked for them (specification, section 12.3) and their review
(`doc/design_review.rst`, section 5); the self-checking bench (12 runs),
locked by the specification, with coverage and mutants, and the one
surviving mutant (104, numbered 103 before the group gates) proved to
change no output (`make mutant-proof`); the group gate check and its fault
case (`make gating-check`); synthesis at both lane counts with LANES set to
4; the layout with clock gates cloned by placement cluster below the group
gates, scan chains dealt by group and ordered by clock leaf with their ends
kept near the pins, hold repair on routes of the ends under 2 ps only, the
stock port buffers kept from the repairs, and the pins of release 1.0; every target of
release 1.1 (`runs/clock_power.rst`); the power grid
(`runs/grid.rst`); the hand-off views built by `make views` and held
together by `make views-check`, with the LEF and both Liberty files kept in
`views/`; `make signoff` and `make release` (runs
signoff-final and release-1.1) and `.ci/run` from a clean clone with a bare
environment (run ci-7). `signoff/pending` is empty, and the release run
left nothing open.

Open or weak:
- The sign-off command's own mutant check still lists survivor 104, since
  its proof stops after 20 s of CPU whatever the patience. The project's
  proof of it starts from the all-zero state, as that check does.
- The equivalence checker pairs no clock gate clone with its gate, so
  `make equiv` folds the clones back after checking that each is the same
  cell on the same nets, traced back through buffers, and proves the folded
  netlist. The sign-off command's equiv and rtl checks read the netlist with
  its clones (`tools/README.rst`, section 4).
- The SRAM inputs took 1,465 hold cells against 898 in release 1.0, which
  was not studied, and the hold cells varied from 1,941 to 2,383 over the
  last three layouts (`runs/hold.rst`, section 6). The worst hold slack at
  sign-off is +2.4 ps (FF, a scan link), against +6.3 ps in release 1.0,
  since the repairs no longer pad ends that meet hold. The chain ends lie
  up to 60.1 um from their fixed scan pins, against a reach of 61.8 um.
- The kit has one set of extraction rules, so the SS and FF SPEF views hold
  the same wiring, and the SRAM timing views are typical only, so paths
  through the macros are estimates. The shift-mode SDC view is not compared
  with the block by any check (`doc/integration.rst`, section 11). The kit
  has no layout of the SRAM macros, so the GDS holds them empty.
- The Liberty views give each bus a capacitance of 0 at the bus level and
  the values on its bits, which the views check reads; a tool that takes
  the bus's value would see 0. The views check's table of rotated
  orientations (R90, R270 and their mirrors) looked swapped on reading. No
  cell or macro of the block stands rotated, so it was not exercised.
- The flow's own repairs load both corners, and their port budgets count
  from a register chosen for both, while the flow's timing one corner a
  session and the sign-off command with its three corners each choose their
  own. The flow therefore ends the route with a hold ECO at FF alone
  (`flow/README.rst`, section 9), and its figures differ from the sign-off
  command's by a few ps. Capture with `test_mode` at 1 and `scan_en` at 0 is
  not a constrained mode.
- The top must feed every M9 strap at most 80 um apart (specification,
  section 12.6). The sign-off drop analysis feeds the whole straps, and the
  top's bump plan was not available to check it.
- The stock DRC deck breaks 12 rules on any block, and the sign-off run does
  not judge those markers.
- Release 1.0 (commit c8316f6) was not built again during this work; its
  files are unchanged in that commit.

## Use

The project needs the installed tools named in `tools/README.rst` and the
sign-off command `signoff`, whose verdict SIGNOFF PASS is the project's
sign-off. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (bench, coverage, mutants, the proof of the one surviving mutant), layout through global placement, equivalence, floorplan check and early sign-off (CI runs `make -j2 ci`) |
| `make synth` | Synthesis of the block (`make synth-lanes` for 4 and 5 lanes) |
| `make layout-route` | Layout from the netlist to GDS |
| `make equiv` | Equivalence of the placed netlist against the RTL |
| `make gating-check` | The group gate bench of the position table (`gating-check-fault` shows it failing) |
| `make views` | The hand-off views in `build/views`: merged GDS, abstract LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes |
| `make views-check` | The views held together: LEF pins and obstructions against the DEF, Liberty arcs against flat timing within 2 ps and input capacitances against the block's cell pins and SPEF wire within 0.001 fF (`views-check-damage` shows it failing) |
| `make views-update` | Copies the LEF and both Liberty files into `views/` after a layout change |
| `make signoff` | Layout to GDS, the views, the whole sign-off run and the project's own checks |
| `make release` | The same with the sign-off command's release bars |

Stages are redone only when the content of their inputs changes. The views
that the GPU top reads are built by `make views` from a clean checkout of the
release commit. The LEF and the Liberty files are also kept in `views/`, and
every sign-off run holds them equal to the rebuilt ones.
