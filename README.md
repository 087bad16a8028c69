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
frame schedule, size, floorplan and clocking), `doc/interface.rst` (ports,
registers, cycle-exact behaviour) and `doc/design_review.rst`. The tools that
run each step, and their versions, are listed in `tools/README.rst`.

## Targets and results

The figures below come from commit 0a3d8c9 (RTL of commit 6ee2236, frozen)
and name the run that measured each. `signoff-full4` is the whole sign-off
run on that commit's routed block, which ended SIGNOFF PASS and is recorded
in `runs/signoff.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Triangle interval, sustained workload | at most 7 cycles | 7 | signoff-full4, bench |
| Setup latency, every triangle | at most 32 cycles, fixed | 15 | signoff-full4, bench |
| Quad fetch latency without conflicts | at most 7 cycles | 5 | signoff-full4, bench |
| Coverage, lines and branches | 90% | 100%, 100% (4 unreachable points excluded) | signoff-full4, coverage |
| Mutants caught, all and control | 85%, 70% | 100%, 95% | signoff-full4, mutants |
| Synthesized cells (LANES 4) | at most 156,000 | 71,133 | `runs/synthesis.rst` |
| Planned size | about 52,000 placed cells | 105,944 placed cells after routing (22,800 hold cells) | signoff-full4; restated in the specification, section 12.1 |
| Utilization at RTL freeze | 53% | 53.0% at the outline, 55.6% placed | `runs/placement.rst`, `make layout-check` |
| Setup and hold, func and shift, SS, TT and FF, 5% OCV | met | setup +21.3 ps (SS), hold +2.1 ps (FF) | signoff-full4, slack |
| Setup stages, routed, SS | positive, at least 60% of the period | 13 of 13, 85.3% to 92.6% | `runs/route.rst` |
| Insertion delay, clk_core / clk_axi | 350 / 420 ps | 346.3 / 312.0 ps at SS | `runs/route.rst`, `make layout-clock` |
| Skew | 80 ps | 51.3 ps | signoff-full4, clocks |
| SLVT share | at most 32% of cells | 13.0% | `make signoff-own` |
| Routing on M1 to M7 | no violation | 0 | `runs/route.rst` |
| Static IR drop | 3% per rail | 0.49% (3.4 mV) at 81.5 mW | signoff-full4, ir |
| Scan shift through all 16 chains | no error | 0 errors, 27,375 flops | `make scan-shift` on the routed netlist |
| Four-state reset | no unknown control output | 0 errors | `make reset-check` |
| DRC, LVS, routing | no marker beyond a stock block | 0, pass, 0 | signoff-full4 |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-full4 |

The block is one flat level, so the flat timing across a hierarchy that the
requirements ask of hierarchical designs does not apply.

## Closed and open

Closed: the specification, interface and review table; the reference model
and the full RTL at full size, frozen at commit 6ee2236; the self-checking
bench (12 runs) with coverage and mutants; synthesis at both lane counts with
LANES set to 4; scan swap and 16 chains stitched by location; the layout
through clock tree, routing, fill and GDS; the whole sign-off run, which
ended SIGNOFF PASS with `runs/signoff.csv` as its recorded baseline; the
project's own checks (floorplan and scan targets, SLVT share, insertion and
skew, routed setup stages, scan shift, four-state reset); CI through global
placement with equivalence and the early sign-off run. `signoff/pending` is
empty.

Open: the hand-off views (LEF, Liberty for SS and FF, SPEF) are not yet
written by the Makefile. The planned size of 52,000 cells is restated in the
specification (section 12.1), since the flip-flop position table alone is
35,000 cells. The insertion delay at SS has 3.7 ps of margin. `make signoff`
was not run as one command from a clean checkout; its parts were, and the
clean rebuild gave the signed layout byte for byte (`runs/signoff.rst`).

## Use

The project needs the installed tools named in `tools/README.rst` and the
sign-off command `signoff`, whose verdict SIGNOFF PASS is the project's
sign-off. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (bench, coverage, mutants), layout through global placement, equivalence, floorplan check and early sign-off (CI runs `make -j2 ci`) |
| `make synth` | Synthesis of the block (`make synth-lanes` for 4 and 5 lanes) |
| `make layout-route` | Layout from the netlist to GDS |
| `make equiv` | Equivalence of the placed netlist against the RTL |
| `make signoff` | Layout to GDS, the whole sign-off run and the project's own checks |

Stages are redone only when the content of their inputs changes.
