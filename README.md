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

The picture shows the routed block (north up, supply wiring left out): the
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

Release 1.0 is commit c8316f6. The release run, `make release` on a fresh
clone of that commit with an empty build folder (run release-1.0, the whole
sign-off with the sign-off command's release bars and the project's own
checks), ended SIGNOFF PASS with 29 checks passed, nothing open and
`signoff/pending` empty. Its clone could not see the specification's lock;
a second release run of the same commit from a clone beside it
(release-1.0b) passed the lock check too, 30 checks in all, with the same
figures and views (`runs/signoff.rst`, section 9). Its report excerpts
of the job's two deliverables, the setup latency of every triangle and the
routed timing of the setup stages, are in `runs/stages.rst`. Later commits
change records, documents and comments only. One comment lies in
`scripts/stage_report.tcl`, an input of the two stage reports: rebuilt from
commit 649e714 on the release run's build folder, only those two report
steps ran again, and both reports came out byte for byte the same.

The hand-off views are built by `make views` into `build/views` from a clean
checkout of the release commit: the merged GDS, the abstract LEF, the
Verilog netlist, Liberty and SPEF at SS and FF, and stand-alone SDC of the
functional and shift modes. `doc/integration.rst` tells the GPU top owner how
to place, supply, clock, time and test the ten instances.

## Targets and results

The figures below come from the release run, release-1.0, on commit
c8316f6 (RTL of commit 6ee2236, frozen; layout flow of commit 223b879), and
name the run that measured each. Its final DEF and netlist, and all views
but the GDS, are byte for byte those of the earlier runs route-slew and
signoff-record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Triangle interval, sustained workload | at most 7 cycles | 7 | release-1.0, bench |
| Setup latency, every triangle | at most 32 cycles, fixed | 15 for each of the 4,049 triangles of the 12 runs | release-1.0, bench; `runs/stages.rst` |
| Quad fetch latency without conflicts | at most 7 cycles | 5 | release-1.0, bench |
| Coverage, lines and branches | 90% | 100%, 100% (4 unreachable points excluded) | release-1.0, coverage |
| Mutants caught, all and control | 85%, 70% | 100%, 95% (the survivor proved equivalent) | release-1.0, mutants; `make mutant-proof` |
| Synthesized cells (LANES 4) | at most 156,000 | 71,133 | `runs/synthesis.rst` |
| Planned size | about 52,000 placed cells | 87,074 placed, 96,086 routed; restated | route-slew; specification, section 12.1 |
| Die area (goal) | at most 47,704 um2 | 47,703.4 um2 (154.44 x 308.88 um) | release-1.0, goals |
| Utilization at RTL freeze | 53% | 53.0% at the outline | `runs/placement.rst`, `make layout-check` |
| Setup and hold, func and shift, SS, TT and FF, 5% OCV | met | setup +20.8 ps (SS), hold +6.3 ps (FF) | release-1.0, slack |
| Setup stages, routed, SS | positive, at least 60% of the period | 13 of 13, 85.7% to 90.9% | release-1.0, `runs/stages.rst` |
| Insertion delay, clk_core / clk_axi, latest sink | 350 / 420 ps | 316.5 / 294.6 ps at SS (33.5 ps margin) | release-1.0, `make layout-clock` |
| Skew | 80 ps | 35.3 ps | release-1.0, clocks |
| Hold repair | a few percent of the cells | 2,770 hold cells of 96,086 (2.9%) | route-slew and release-1.0, `6_final_hold_cells.rpt`; `runs/hold.rst` |
| SLVT share | at most 32% of cells | 20.1% of the routed cells | release-1.0, `make signoff-own` |
| Routing on M1 to M7 | no violation | 0 | release-1.0, routing |
| Static IR drop | 3% per rail | 0.62% (4.3 mV) at 91.3 mW | release-1.0, ir |
| Scan shift through all 16 chains | no error | 0 errors, 27,375 flops | release-1.0, `make scan-shift` on the routed netlist |
| Four-state reset | no unknown control output | 0 errors | release-1.0, `make reset-check` |
| DRC, LVS, routing | no marker beyond a stock block | 0, pass, 0 | release-1.0 |
| Hand-off views | LEF pins equal and every routed shape under an obstruction, Liberty arcs within 2 ps and input capacitances within 0.001 fF | 1,105 pins equal, 0 of 7,292,288 shapes outside, worst 0.65 ps and 0.00007 fF | views-1 (commit bfd33a0, the layout of release-1.0), `make views-check` |
| Full sign-off, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, nothing open | release-1.0 |

The block is one flat level, so the flat timing across a hierarchy that the
requirements ask of hierarchical designs does not apply.

## Closed and open

Closed: the specification, interface, review table and integration notes;
the reference model and the full RTL, frozen at commit 6ee2236; the
self-checking bench (12 runs), which holds every triangle's setup latency to
15 cycles, with coverage and mutants, and the one surviving mutant (103)
proved to change no output (`make mutant-proof`); synthesis at both lane
counts with LANES set to 4; the layout with clock gates cloned by placement
cluster and scan chains ordered by clock leaf, which brought the hold cells
from 20,769 to 2,770 (2.9% of the cells) and the latest `clk_core` sink at SS
to 316.5 ps, 33.5 ps inside its limit (`runs/hold.rst`); the power grid,
derived from the sign-off current and the 3% limit (specification, section
12.6; `runs/grid.rst`); the hand-off views built by `make views` and held
together by `make views-check`, with the LEF and both Liberty files kept in
`views/` and held current by the sign-off run; the die-area goal of the
limits; `make signoff` and `make release` from a fresh clone (runs
signoff-record, release-1.0 and release-1.0b) and `.ci/run` from a clean
clone with a bare environment (run ci-4, 10.4 minutes). `signoff/pending` is
empty, and the release runs left nothing open.

Open or weak:
- The clock gate clones cost clock power: the sign-off power analysis of the
  workload reads 14.4 mW in the clock tree against 5.0 mW before them, of
  91.3 mW in all (`runs/hold.rst`, section 4).
- The sign-off command's own mutant check still lists survivor 103, since
  its proof stops after 20 s of CPU whatever the patience. The project's
  proof of it starts from the all-zero state, as that check does.
- The equivalence checker pairs no clock gate clone with its gate, so
  `make equiv` folds the clones back after checking that each is the same
  cell on the same nets, and proves the folded netlist. The sign-off command's equiv and rtl checks
  read the netlist with its clones (`tools/README.rst`, section 4).
- The kit has one set of extraction rules, so the SS and FF SPEF views hold
  the same wiring, and the SRAM timing views are typical only, so paths
  through the macros are estimates. The shift-mode SDC view is not compared
  with the block by any check (`doc/integration.rst`, section 11). The kit
  has no layout of the SRAM macros, so the GDS holds them empty.
- The top must feed every M9 strap at most 80 um apart (specification,
  section 12.6). The sign-off drop analysis feeds the whole straps, and the
  top's bump plan was not available to check it.
- The stock DRC deck breaks 12 rules on any block, and the sign-off run does
  not judge those markers.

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
| `make views` | The hand-off views in `build/views`: merged GDS, abstract LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes |
| `make views-check` | The views held together: LEF pins and obstructions against the DEF, Liberty arcs against flat timing within 2 ps and input capacitances against the block's cell pins and SPEF wire within 0.001 fF (`views-check-damage` shows it failing) |
| `make views-update` | Copies the LEF and both Liberty files into `views/` after a layout change |
| `make signoff` | Layout to GDS, the views, the whole sign-off run and the project's own checks |
| `make release` | The same with the sign-off command's release bars |

Stages are redone only when the content of their inputs changes. The views
that the GPU top reads are built by `make views` from a clean checkout of the
release commit. The LEF and the Liberty files are also kept in `views/`, and
every sign-off run holds them equal to the rebuilt ones.
