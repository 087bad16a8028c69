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

The picture shows the routed block of release 1.3 (run eco1-r12k, north
up, supply wiring left out): the eight parameter banks in two columns on the
east side, the record macros in the northeast and the position table in the
west half. It is a reduced copy of `runs/route.png`, drawn by the flow's
picture script (`flow/image.tcl`, as `make layout-route-image` runs it) from
the ECO's final DEF and scaled with ImageMagick.

The design is described in `doc/specification.rst` (function, arithmetic,
frame schedule, size, floorplan, clocking and power grid), `doc/interface.rst`
(ports, registers, cycle-exact behaviour), `doc/design_review.rst` and, for the
GPU top, `doc/integration.rst` (outline, pin map, supply, clock, budgets,
scan and the views). The tools that run each step, and their versions, are
listed in `tools/README.rst`.

## Release

Main now carries the work on release 2.0, the derivative whose position
table is two SRAM macros. ECO 1 of release 1.3 is folded into the
repository's RTL, model, testbench and reset check, so main's function is
that of release 1.3 and its testbench and model are the locked ones. The
ECO's patches, its script and its sign-off configuration stay in release
1.3's commit: `git checkout 5c1faba && make release` rebuilds release 1.2's
layout, makes ECO 1 on it and signs off both. The figures below are those
of the 1.x releases until release 2.0 replaces them. Releases 1.0 to 1.3
were signed off against the testbench of their time.

Release 1.3 is ECO 1, culling by facing, made on the metal and via layers of
release 1.2 alone with its spare cells: CONTROL bits 2 and 3 (CULL_CW,
CULL_CCW) cull clockwise or counter-clockwise triangles, and IDENT reads
revision 0x02 (specification, section 2.2; interface, section 4). The RTL,
model, testbench and reset check changes are patches in `eco/`, which make
applies to copies; the repository's RTL and testbench stay those of release
1.2, whose layout `make` rebuilds before the ECO is made on it
(`runs/eco1.rst`). Release 1.2 designed the spare cells into the base
layers (specification, section 12.7; `runs/spares.rst`) and fixed the cause
of the SRAM hold work that release 1.1 left unexplained (`runs/hold.rst`,
section 7). Release 1.3 is commit 5c1faba, release 1.2 commit c338eb3,
release 1.1 commit c1eaf03 and release 1.0 commit c8316f6; the files of each
are unchanged in its commit. Commits after 5c1faba change documents and
records only.

| Change | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Function | zero-area culling | as 1.1 | culling by facing too (CONTROL bits 3:2), IDENT revision 0x02 |
| Spare cells | none | 94 groups, 1,410 cells (1.48%), 188 spare flip-flops (6 on `clk_axi`), every register within 20 um of a spare flip-flop of its clock | 38 of them wired into ECO 1 |
| Base layers | - | new layout | those of 1.2: no cell added, removed, moved or resized |
| Bank SRAM clocks | on the nearest ungated leaf | a buffer of its own, three levels below the root | as 1.2 |
| Hold cells | 2,383 of 94,899 (2.5%) | 1,709 of 95,243 (1.8%), 732 of them on SRAM inputs (1,465 in 1.1) | as 1.2 |
| Setup at SS, hold at FF (sign-off) | +20.6 ps, +2.4 ps | +31.1 ps, +4.9 ps | +31.1 ps, +4.9 ps |
| Clock tree power, block power | 5.34 mW, 82.5 mW | 5.29 mW, 82.6 mW | 5.29 mW, 82.6 mW |
| Ports read | `axi_wdata[1:0]` of the write data | as 1.1 | also `axi_wdata[3:2]`, timed at 945 ps |
| Views | LEF of 1.0, Liberty of 1.1 | LEF of 1.0, Liberty in `views/` | LEF of 1.0, Liberty in `views/eco1/`, patched RTL and its file list |

Each release run (`make release` on a fresh clone of the release commit
beside the specification's lock, with an empty build folder) is recorded in
`runs/signoff.rst`: release 1.2 in section 12 and release 1.3, which builds
release 1.2, makes the ECO and signs off both configurations, in section 13.

The hand-off views are built by `make views` into `build/views` from a clean
checkout of the release commit: the merged GDS, the abstract LEF, the
Verilog netlist, Liberty and SPEF at SS and FF, and stand-alone SDC of the
functional and shift modes. `doc/integration.rst` tells the GPU top owner how
to place, supply, clock, time and test the ten instances. The outline, the
macro places, the pin map and the LEF are those of release 1.0 (the LEF's
SHA-256 begins 094e476e57d8). The ECO's views are built by `make views-eco`
into `build/views-eco1`, with the patched RTL and its file list for the top's
simulation, and `doc/integration.rst`, section 12, says what the top takes
again for releases 1.2 and 1.3.

## Targets and results

The figures below come from the layout of commit 523156d (RTL of commit
01a9e99, which release 1.1 had as well): the layout run route-r12k, the
sign-off run signoff-r12k on that layout (`make signoff
SIGNOFF_FLAGS=--record`) and the release runs. The rows marked 1.3 come from
ECO 1 on that layout: its layout run eco1-r12k (`make layout-eco`, commit
b9fa820's scripts), its sign-off runs signoff-eco2 and signoff-equiv, and
the project's checks of the change. The ECO leaves the base figures above
them as they are but where a row says otherwise. Each row names the run that
measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Triangle interval, sustained workload | at most 7 cycles | 7 | signoff-r12k, bench |
| Setup latency, every triangle | at most 32 cycles, fixed | 15 for every triangle of the 12 runs | signoff-r12k, bench; `runs/stages.rst` (release-1.0) |
| Quad fetch latency without conflicts | at most 7 cycles | 5 | signoff-r12k, bench |
| Coverage, lines and branches | 90% | 100%, 100% (4 unreachable points excluded) | signoff-r12k, coverage |
| Mutants caught, all and control | 85%, 70% | 100%, 95% (the survivor proved equivalent) | signoff-r12k, mutants; `make mutant-proof` |
| Synthesized cells (LANES 4) | at most 156,000 | 70,890 | signoff-r12k, size |
| Planned size | about 52,000 placed cells | 95,243 routed, 1,410 of them spares; restated | route-r12k; specification, section 12.1 |
| Die area (goal) | at most 47,704 um2 | 47,703.4 um2 (154.44 x 308.88 um) | signoff-r12k, goals |
| Utilization at RTL freeze | 53% | 53.0% at the outline | `runs/placement.rst`, `make layout-check` |
| Setup and hold, func and shift, SS, TT and FF, 5% OCV | met | setup +31.1 ps (SS), hold +4.9 ps (FF) | signoff-r12k, slack |
| Setup stages, routed, SS | positive, at least 60% of the period | 13 of 13 | route-r12k, `6_final_stages.rpt` |
| Insertion delay, clk_core / clk_axi, latest sink | 350 / 420 ps; from 1.1: clk_core at most 330 ps | 318.9 / 289.4 ps at SS | route-r12k, `make layout-clock` |
| Skew | 80 ps | 73.5 ps over all sinks with the SRAM clock pins, 41.0 ps over the registers (SS) | route-r12k, `make layout-clock` |
| Clock tree power, sign-off workload (from 1.1) | at most 6.0 mW | 5.29 mW | signoff-r12k, power |
| Block power, sign-off workload | reported with its parts | 82.6 mW: clock 5.29, sequential 11.02, combinational 12.02, macros 54.25 | signoff-r12k, power |
| Hold repair (from 1.1: at most 3%) | a few percent of the cells | 1,709 hold cells of 95,243 (1.8%) | route-r12k, `6_final_hold_cells.rpt`; `runs/hold.rst` |
| Spare cells (1.2) | about 1%, every register within 20 um of a group, the mix in each | 1.48%; 18.4 um (`clk_core`), 5.8 um (`clk_axi`); 94 of 94 groups whole | signoff-r12k, `make spare-check` |
| Metal-only ECO (1.3) | no cell added, removed, moved or resized; no net rerouted but the change's | 0, 0, 0, 0; 66 nets, all the change's | signoff-eco2, frozen and goals |
| Frozen base of the ECO (1.3) | ports, pins, pin order, outline, base layers, clock tree, M8 and M9 unchanged | 0 changes in each | signoff-eco2, frozen |
| Clock wires of the ECO (1.3) | every clock net's routed shapes those of 1.2 | 9,738 clock nets, every shape equal | `make clock-wires` on eco1-r12k |
| ECO function (1.3) | equal to the patched RTL | equal to the patched netlist (equiv) and to the patched RTL (rtl); 12 runs of the patched testbench on RTL and netlists | signoff-eco2 (rtl, gatesim, bench), signoff-equiv (equiv) |
| SLVT share | at most 32% of cells | 26.3% of the routed cells | signoff-r12k, `make signoff-own` |
| Routing on M1 to M7 | no violation | 0 | signoff-r12k, routing |
| Static IR drop | 3% per rail | 0.51% (3.6 mV) at 82.6 mW | signoff-r12k, ir |
| Scan shift through all 16 chains | no error | 0 errors, 27,563 flops; chain ends at most 60.0 um from their pins | signoff-r12k, `make scan-shift` on the routed netlist; route-r12k, scan check |
| Four-state reset | no unknown control output | 0 errors | signoff-r12k, `make reset-check` |
| Group gates open only in their writes | no error | 0 errors in 20,456 cycles | signoff-r12k, `make gating-check` |
| DRC, LVS, routing | no marker beyond a stock block | 0, pass, 0 | signoff-r12k |
| Hand-off views | LEF pins equal and every routed shape under an obstruction, Liberty arcs within 2 ps and input capacitances within 0.001 fF | pass | signoff-r12k, `make views-check` |
| LEF of release 1.0 kept | unchanged | same file (094e476e57d8) | route-r12k, `make views` |
| Full sign-off, release bars | SIGNOFF PASS, nothing open | 1.2: SIGNOFF PASS, 30 checks (lock and record 17 of 17 among them), nothing open; 1.3: both configurations in one run, release 1.2's with 30 checks and the ECO's with 31 (lock, frozen, equiv, goals and record 17 of 17 among them), nothing open | release-1.2, release-1.3 |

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
kept near the pins, hold repair on routes of the ends under 5 ps only, the
port cells kept from the repairs, the pins of release 1.0, the bank SRAM
clock taps and the spare cells of release 1.2 with their review
(`doc/design_review.rst`, section 6) and their check (`make spare-check`,
with four damaged copies in `make spare-check-fault`); every target of
release 1.1 and 1.2; ECO 1 of release 1.3 on the metal layers with its
function review (`doc/design_review.rst`, section 7), its patched testbench
cases in the twelve runs, its reset check, its layout on 38 spare cells with
only its 66 nets routed, its frozen base, its clock wire check (`make
clock-wires`, with a moved segment in `make clock-wires-fault`) and its
views; the power grid (`runs/grid.rst`); the hand-off views built by `make
views` and `make views-eco` and held together by `make views-check`, with
the LEF and the Liberty files kept in `views/` and `views/eco1/`; `make
signoff` on release 1.2's layout and the ECO (runs signoff-r12k,
signoff-eco2 and signoff-equiv); `make release` of release 1.2 from a fresh
clone (run release-1.2, SIGNOFF PASS, nothing open) and of release 1.3,
which signs off both configurations in one run (run release-1.3, SIGNOFF
PASS on both, nothing open, every project check passed); `.ci/run` from a clean
clone with a bare environment (run ci-13, 7.2 minutes). `signoff/pending` is
empty.

Open or weak:
- The ECO's layout is proved against release 1.2's synthesized netlist with
  the cones of the nine changed registers copied in from a synthesis of the
  patched RTL (`eco/patch_netlist.py`), since a fresh synthesis builds the
  lanes' products another way and the equivalence check left 151 lane
  registers undecided against it (run signoff-eco2). The rtl check holds the
  layout to the patched RTL itself. The wrong designs of the function review
  were run once by hand and are not make targets (`runs/eco1.rst`).
- One inverter of the change stands 50.5 um from the pins it joins, since
  the AXI corner's three groups hold fewer inverters than the change takes;
  its paths meet timing with room (`runs/eco1.rst`, section 3).
- The sign-off command's own mutant check still lists survivor 104, since
  its proof stops after 20 s of CPU whatever the patience. The project's
  proof of it starts from the all-zero state, as that check does.
- The equivalence checker pairs no clock gate clone with its gate, so
  `make equiv` folds the clones back after checking that each is the same
  cell on the same nets, traced back through buffers, and proves the folded
  netlist. The sign-off command's equiv and rtl checks read the netlist with
  its clones (`tools/README.rst`, section 4).
- The hold cells still vary by several hundred between layouts of one
  structure (1,507 to 2,107 over the layouts with the bank taps), in the
  data inputs fed from the ports and in the repairs on routes
  (`runs/hold.rst`, section 7); a tree-step estimate closer to the routed
  wires was not tried. The skew over all sinks, with the bank clocks taken
  ahead on purpose, is 73.5 ps at SS, 6.5 ps inside the limit. The chain
  ends lie up to 60.0 um from their fixed scan pins, against a reach of
  61.8 um.
- The spare check measures a register's reach to the centre of its nearest
  group, not to each of the group's cells; a gated clock on a spare flop and
  far ``clk_axi`` spares fail its clock and reach rules but have no damaged
  copy of their own (`runs/spares.rst`, section 4).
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
- Releases 1.0 and 1.1 (commits c8316f6 and c1eaf03) were not built again
  during this work; their files are unchanged in those commits.

## Use

The project needs the installed tools named in `tools/README.rst` and the
sign-off command `signoff`, whose verdict SIGNOFF PASS is the project's
sign-off. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (bench, coverage, mutants, the proof of the one surviving mutant, the late-sampling fault of the testbench), layout through global placement, equivalence, floorplan and spare checks and early sign-off (CI runs `make -j2 ci`) |
| `make synth` | Synthesis of the block (`make synth-lanes` for 4 and 5 lanes) |
| `make layout-route` | Layout from the netlist to GDS |
| `make equiv` | Equivalence of the placed netlist against the RTL |
| `make gating-check` | The group gate bench of the position table (`gating-check-fault` shows it failing) |
| `make views` | The hand-off views in `build/views`: merged GDS, abstract LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes |
| `make views-check` | The views held together: LEF pins and obstructions against the DEF, Liberty arcs against flat timing within 2 ps and input capacitances against the block's cell pins and SPEF wire within 0.001 fF (`views-check-damage` shows it failing) |
| `make views-update` | Copies the LEF and both Liberty files into `views/` after a layout change |
| `make spare-check` | The spare groups of the routed block: mix, ties, clocks, chains and reach per clock (`spare-check-fault` shows it failing) |
| `make layout-eco` | A metal-only change on the spare cells of the routed block (`ECO_SCRIPT`), as its own layout variant; no change is pending |
| `make bench-faults` | The testbench on the design without culling by facing and with the facing fields sampled late; each must fail |
| `make signoff` | The layout to GDS, the views, the whole sign-off run and the project's own checks |
| `make release` | The same with the sign-off command's release bars |

Stages are redone only when the content of their inputs changes. The views
that the GPU top reads are built by `make views` from a clean checkout of the
release commit. The LEF and the Liberty files are also kept in `views/`, and
every sign-off run holds them equal to the rebuilt ones.
