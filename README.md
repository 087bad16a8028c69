# Hilsa-ASU: attribute setup block

`attribute_setup` is the perspective attribute setup unit of one shader core of
a tile-based mobile GPU. It takes vertices and triangles from the tile-list
reader, computes each triangle's plane equations (the determinant, 1/det, the
x and y gradients of lambda1/w, lambda2/w and 1/w), premultiplies each new
vertex's varyings by its 1/w, and serves both to the fragment front end
through two quad ports and a plane port. It is hardened as one flat ASAP7
block at 1.06 GHz (943 ps at SS) with ten SRAM macros, and handed to the GPU
top as GDS, LEF, netlist and Liberty.

<img src="doc/layout_small.png" alt="Placed block" width="160" align="right">

The picture shows the placed block (north up): the eight parameter banks in
two columns on the east side, the record macros in the northeast and the
position table in the west half. It is a reduced copy of `runs/placement.png`,
drawn by `make layout-image` and scaled with ImageMagick.

The design is described in `doc/specification.rst` (function, arithmetic,
frame schedule, floorplan and clocking), `doc/interface.rst` (ports,
registers, cycle-exact behaviour) and `doc/design_review.rst`. The tools
that run each step, and their versions, are listed in `tools/README.rst`.

## Targets and results

The figures below come from commit 51efea5 (RTL of commit 6ee2236) unless a
row names another run. Each names the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Triangle interval, sustained workload | at most 7 cycles | 7 | sign-off bench check, `build/signoff-bench` |
| Setup latency, every triangle | at most 32 cycles, fixed | 15 | sign-off bench check |
| Quad fetch latency without conflicts | at most 7 cycles | 5 | sign-off bench check |
| Synthesized cells (LANES 4) | at most 156,000 (1.5 x 104,000) | 71,133 | `runs/synthesis.rst` |
| Planned size | about 52,000 placed cells | 82,001 placed | `runs/placement.rst`; restated in the specification, section 12.1 |
| Utilization at the outline | 53% | 53.0% (55.7% placed) | `runs/placement.rst` |
| Setup at placement, SS, func | WNS no worse than -47 ps | +43.3 ps, TNS 0 | `runs/placement.rst` |
| Setup stages at placement | positive slack, at least 60% of the period | 13 of 13 | `runs/placement.rst` |
| SLVT share | at most 32% of cells | 23.8% placed | `runs/placement.rst` |
| Equivalence of the placed netlist | proved | proved | `runs/synthesis.rst` |
| Early sign-off on the placed DEF | pass | PARTIAL, every check run passed | `runs/placement.rst` |
| Setup and hold in every mode, routed | met with 5% OCV | not yet routed | |
| Insertion delay, skew | 350 / 420 ps, 80 ps | not yet measured | |
| Static IR drop | 3% per rail | 9.0% by the flow's own estimate at placement | `runs/placement.rst` |
| Full sign-off | SIGNOFF PASS | not yet run | |

## Closed and open

Closed: the specification and interface, the reference model, the full RTL
at full size, the self-checking bench (12 runs, all passing in the sign-off
bench check), synthesis at both lane counts with LANES set to 4, the layout
flow through placement with scan swap and 16 stitched chains, placed timing
at SS within the target, the per-stage setup report at placement, the
equivalence proof of the placed netlist, and the early sign-off run on the
placed DEF.

Open: clock tree, routing, GDS and the full sign-off run in both modes; the
static IR drop (the flow's own estimate exceeds 3%); coverage and mutants in
CI are being measured. Every failing sign-off item stands in
`signoff/pending` with its figure. The block is not signed off.

## Use

The project needs the installed tools named in `tools/README.rst` and the
sign-off command `signoff`, whose verdict SIGNOFF PASS is the project's
sign-off. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks, layout through global placement, equivalence, floorplan check and early sign-off (CI runs `make -j2 ci`) |
| `make synth` | Synthesis of the block (`make synth-lanes` for 4 and 5 lanes) |
| `make layout-place` | Layout through detailed placement |
| `make equiv` | Equivalence of the placed netlist against the RTL |
| `make signoff` | The full sign-off run |

Stages are redone only when the content of their inputs changes.
