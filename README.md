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

The picture shows the routed block of release 2.0 (run route-r20a, north
up, supply wiring left out): the two position macros in the west, the
eight parameter banks in two columns in the southeast, and the two record
macros on the north edge. It is a reduced copy of `runs/route.png`, drawn by
the flow's picture script (`flow/image.tcl`, as `make layout-route-image`
runs it) from the final DEF and scaled with ImageMagick.

The design is described in `doc/specification.rst` (function, arithmetic,
frame schedule, size, floorplan, clocking and power grid), `doc/interface.rst`
(ports, registers, cycle-exact behaviour), `doc/design_review.rst` and, for the
GPU top, `doc/integration.rst` (outline, pin map, supply, clock, budgets,
scan and the views). The tools that run each step, and their versions, are
listed in `tools/README.rst`.

## Release

Release 2.0 is a derivative whose position table is two SRAM macros of the
kit's `fakeram_256x64` in place of 20,480 flip-flops, 272 clock gates and an
80-bit 256-to-1 read multiplexer, with the function and port behaviour of
release 1.3 and an outline derived again from the synthesized area
(specification, sections 4.6 and 12). ECO 1 of release 1.3 is folded into the
RTL, model, testbench and reset check; the testbench and model are those of
release 1.3, which the specification's lock holds. Releases 1.0 to 1.3 were
signed off against the testbench of their time, and each is rebuilt from its
own commit: `git checkout 5c1faba && make release` builds release 1.2's
layout, makes ECO 1 on it and signs off both configurations (release 1.3).
Release 2.0 is commit 080fb57, release 1.3 commit 5c1faba, release 1.2
commit c338eb3, release 1.1 commit c1eaf03 and release 1.0 commit c8316f6;
the files of each are unchanged in its commit. Commits after 080fb57 change
documents and records only.

| Change | Release 1.3 | Release 2.0 |
|---|---|---|
| Position table | 20,480 flip-flops, 272 clock gates, read multiplexer | two `fakeram_256x64` macros, x and y in both, 1/w in halves; reads at the accept edge and the next two, writes in frame cycles 3 to 6, one held write |
| Setup front | three read stages from the multiplexer | differences and FP32 in the cycle after each macro read; 12 setup stages |
| Cells, synthesized / routed | 70,890 / 95,243 | 40,143 / 49,016 |
| Die | 154.44 x 308.88 um (47,703.4 um2) | 128.52 x 257.04 um (33,034.8 um2) |
| Macros | ten | twelve, on new places; each clocked from a tap one buffer below the root |
| Pins | pin map of release 1.0 | same names, edges, layers and order, new pitches; new LEF |
| M9 supply straps | 10.8 um pitch | 5.4 um pitch, fed every 80 um as before |
| Power | 82.6 mW (macros 54.3) | 91.0 mW (macros 64.4) |
| Hold cells | 1,709 (1.8%) | 666 (1.36%) |
| Spare cells | 94 groups, 1,410 (1.48%) | 79 groups, 1,185 (2.42%), reach to every cell of a group, the AXI corner holding what ECO 1 took |

The record of the change is `runs/release20.rst`: the first synthesis, the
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
top takes again for release 2.0.

## Targets and results

The figures below come from the layout of commit 54f2d55 on the RTL frozen at
commit f7627de: the layout run route-r20a (`make layout-route`) and the
sign-off run signoff-r20b on it (`make signoff SIGNOFF_FLAGS=--record`,
commit b21d53b), which ended
SIGNOFF PASS. Each row names the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Triangle interval, sustained workload | at most 7 cycles | 7 | signoff-r20b, bench |
| Setup latency, every triangle | 15 cycles, as release 1.3 (limit 32) | 15 | signoff-r20b, bench |
| Quad fetch latency without conflicts | 5 cycles, as release 1.3 (limit 7) | 5 | signoff-r20b, bench |
| Coverage, lines and branches | 90% | 100%, 100% (4 unreachable points excluded) | signoff-r20b, coverage |
| Mutants caught, all and control | 85%, 70% | 100%, 100% | signoff-r20b, mutants |
| Synthesized cells (LANES 4) | at most 156,000 | 40,143 (39,949 without buffers and ties) | signoff-r20b, size |
| Planned size | about 52,000 placed cells | 46,160 placed, 49,016 routed; restated | route-r20a; specification, section 12.1 |
| Die area (goal) | at most 33,035 um2 (the derived outline; the lock's 47,704) | 33,034.8 um2 (128.52 x 257.04 um) | signoff-r20b, goals |
| Utilization at RTL freeze | 53% | 52.8% at the outline, 56.3% routed | `make layout-check`; signoff-r20b, placement |
| Setup and hold, func and shift, SS, TT and FF, 5% OCV | met | setup +30.8 ps (SS), hold +3.8 ps (FF) | signoff-r20b, slack |
| Setup stages, routed, SS | positive, at least 60% of the period | 12 of 12, the position macros as launch points of A+1 and A+2 | route-r20a, `6_final_stages.rpt` |
| Insertion delay, clk_core / clk_axi, latest sink | 350 / 420 ps; clk_core at most 330 ps | 252.7 / 223.1 ps at SS | route-r20a, `make layout-clock` |
| Skew | 80 ps | 70.4 ps over all sinks with the macro clocks ahead, 23.7 ps over the registers (SS) | route-r20a, `make layout-clock` |
| Clock tree power, sign-off workload | at most 6.0 mW | 5.23 mW | signoff-r20b, power |
| Block power, sign-off workload | reported with its parts | 91.0 mW: clock 5.23, sequential 9.85, combinational 11.60, macros 64.36 | signoff-r20b, power |
| Hold cells | at most 3% of routed cells | 666 of 49,016 (1.36%), 30 on SRAM inputs | route-r20a, `6_final_hold_cells.rpt`; `runs/hold.rst`, section 8 |
| Spare cells | about 1%, every register within 20 um of each cell of a group with a flop of its clock, the AXI corner's kinds | 2.42% (the reach governs); 17.4 um (`clk_core`), 6.2 um (`clk_axi`); every kind in the AXI corner | signoff-r20b, `make spare-check` |
| SLVT share | at most 32% of cells | 27.7% of the routed cells | signoff-r20b, `make signoff-own` |
| Routing on M1 to M7 | no violation | 0 | signoff-r20b, routing |
| Static IR drop | 3% per rail | 0.89% (6.2 mV) at 91.0 mW | signoff-r20b, ir |
| Scan shift through all 16 chains | no error | 0 errors, 1,956 bits; chain ends within reach of their pins | signoff-r20b, `make scan-shift` on the routed netlist; route-r20a, scan check |
| Four-state reset | no unknown control output | 0 errors | signoff-r20b, `make reset-check` |
| Position writes of back-to-back vertices | no error, at 4 and 5 lanes | 0 errors in 89 and 78 records; the held write's fault fails | signoff-r20b, `make position-check` |
| DRC, LVS, routing | no marker beyond a stock block | 0, pass, 0 | signoff-r20b |
| Hand-off views | LEF pins equal and every routed shape under an obstruction, Liberty arcs within 2 ps and input capacitances within 0.001 fF | pass | signoff-r20b, `make views-check` |
| Full sign-off, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 checks (lock and record 17 of 17 among them), nothing open, every project check passed | release-2.0 |
| Continuous integration | within 20 minutes | passed in 5.7 minutes, bare environment | ci-14 |

The block is one flat level, so the flat timing across a hierarchy that the
requirements ask of hierarchical designs does not apply.

## Closed and open

Closed: the specification, interface, review table and integration notes
brought to release 2.0; the reference model and the RTL, frozen for release
2.0 at commit f7627de, with ECO 1 folded in and the position table in two
macros; the independent review of the position memory with the faults found
before it (`doc/design_review.rst`, section 8), every row with its test or
run; the locked testbench (12 runs) with coverage and mutants, its
late-sampling and no-facing fault cases (`make bench-faults`), the position
check at four and five lanes with its fault case, the reset check with two
fault cases; the layout on the derived outline with the macro clock taps,
the new pin pitches, the M9 pitch derived for the new density
(`runs/grid.rst`, section 5) and the hold budget by class made before the
first layout (`runs/hold.rst`, section 8); the spare check measuring reach
to every cell with seven damaged copies; the views, with the new LEF and
Liberty kept in `views/`; `make signoff` on release 2.0 (run signoff-r20b,
SIGNOFF PASS) and `make release` from a fresh clone of commit 080fb57 (run
release-2.0, SIGNOFF PASS with the release bars, nothing open); `.ci/run`
from a clean clone with a bare environment (run ci-14, 5.7 minutes).
`signoff/pending` is empty.

Open or weak:
- The two position macros take 10.1 mW, about 5 mW each like a parameter
  bank, where the flip-flops, gates and multiplexer of release 1.3 took
  about 1.7 mW, so the block draws 91.0 mW against 82.6 mW. Most of a
  macro's figure is the kit's clock-pin energy, charged in every cycle, and
  the specification's 2 mW a macro; the macros' clocks are not gated
  (`runs/release20.rst`, section 5).
- The spare cells are 2.42% of the routed cells, above the expected 1%,
  since the 20 um reach to every cell of a group governs on a block with
  half the cells of release 1.2 on two thirds of its area (specification,
  section 12.7).
- The side-by-side run of the new RTL against release 1.3's, made in the
  review, is not a make target (`doc/design_review.rst`, section 8).
- The skew over all sinks, with the macro clocks taken ahead on purpose,
  is 70.4 ps at SS, 9.6 ps inside the limit. The hold slack at FF is
  +3.8 ps at sign-off.
- The grid was derived for 82.6 mW; the block draws 91.0 mW, under the
  92 mW at which M9 keeps its share (`runs/grid.rst`, section 5). The
  sign-off drop analysis feeds the whole M9 straps, and the top's bump plan
  was not available to check the 80 um feed interval.
- The equivalence checker pairs no clock gate clone with its gate, so
  `make equiv` folds the clones back after checking that each is the same
  cell on the same nets, and proves the folded netlist. The sign-off
  command's equiv and rtl checks read the netlist with its clones
  (`tools/README.rst`, section 4).
- The kit has one set of extraction rules, so the SS and FF SPEF views hold
  the same wiring, and the SRAM timing views are typical only, so paths
  through the macros are estimates. The shift-mode SDC view is not compared
  with the block by any check. The kit has no layout of the SRAM macros, so
  the GDS holds them empty.
- The stock DRC deck breaks 12 rules on any block, and the sign-off run does
  not judge those markers.
- Releases 1.0 to 1.3 were not built again during this work; their files
  are unchanged in their commits.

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
