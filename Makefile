# ==============================================================================
# Makefile : build of the attribute_setup block
# ==============================================================================

TOP            := attribute_setup
LANES          ?= 4

# The 2:1 block (tall) or the square block: each has its own layout settings,
# results, views and sign-off configuration
OUTLINE        ?= tall
OUTLINE_NAME   := $(if $(filter tall,$(OUTLINE)),,-$(OUTLINE))
BUILD          := build
PYTHON         ?= python3

RTL_FILES      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC       := constraints/func.sdc

SIGNOFF        ?= signoff
SIGNOFF_DIR    ?= /opt/signoff
SIGNOFF_CONFIG  = signoff/$(TOP)$(subst -,_,$(OUTLINE_NAME)).toml
SIGNOFF_FLAGS  ?=
SIGNOFF_JOBS   ?= $(THREADS)

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth synth-lanes equiv-synth equiv equiv-merge-fault slvt signoff-design signoff-early signoff signoff-base signoff-eco signoff-power-943-eco ir-feeds-eco signoff-own-eco views-eco views-eco-update signoff-own signoff-power-943 ir-feeds release release-layouts ci ci-function ci-layout ci-outline FORCE
.PHONY: setup-stages-fault readme-picture pin-map pin-map-check spare-check spare-check-fault clock-wires clock-wires-fault

all: synth

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call content_stamp,FILES,WORDS) rewrites $@ only when the content of FILES
# or the WORDS change. A fresh checkout gives every file a new date, and the
# build folder outlives it, so stages are redone by content alone. The
# release builds both outlines side by side, whose makes check the same
# stamps, so each writes its own scratch copy.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(strip $(2))'; } > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@: inputs changed"; fi
endef

FORCE:

# ------------------------------------------------------------------------------
# Tools and layout
# ------------------------------------------------------------------------------

include tools/tools.mk

SYNTH_NETLIST  := $(BUILD)/synth/lanes$(LANES)/$(TOP).v

# The layout flow starts from the synthesized netlist and the functional SDC.
LAYOUT_NETLIST ?= $(CURDIR)/$(SYNTH_NETLIST)
LAYOUT_SDC     ?= $(CURDIR)/$(FUNC_SDC)

include flow/flow.mk
include flow/eco.mk
include eco/eco.mk
include flow/views.mk
include tools/sim.mk
include tests/bench/bench.mk

# The layout flow starts once synthesis has written its netlist.
layout-synth: $(SYNTH_NETLIST)

# The layout flow's netlist and DEF after global placement, with the scan
# flip-flops swapped and the chains stitched
PLACED_NETLIST ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS)/3_3_place_gp.v)
PLACED_DEF     ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS)/3_3_place_gp.def)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

synth-lanes: $(BUILD)/synth/lanes4/$(TOP).v $(BUILD)/synth/lanes5/$(TOP).v

$(BUILD)/synth/lanes%/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) design.json $(SIGNOFF_DIR)/sdc.tcl \
	    $(SYNTH_TOOL_FILES) scripts/slvt_share.py, \
	    lanes=$* $(SYNTH_SETTINGS))

slvt: $(SYNTH_NETLIST)
	$(PYTHON) scripts/slvt_share.py --limit 32 $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

equiv-synth: $(BUILD)/eq/synth-lanes$(LANES)/verdict.txt

equiv: $(BUILD)/eq/place$(OUTLINE_NAME)/verdict.txt

$(BUILD)/eq/synth-lanes%/inputs.sha256: $(BUILD)/synth/lanes%/$(TOP).v FORCE
	$(call content_stamp,$< $(RTL_FILES) $(EQ_TOOL_FILES), \
	    lanes=$* $(EQ_SETTINGS))

$(BUILD)/eq/place$(OUTLINE_NAME)/inputs.sha256: $(PLACED_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(PLACED_NETLIST) $(RTL_FILES) $(EQ_TOOL_FILES), \
	    lanes=$(LANES) $(EQ_SETTINGS))

# The clone folding of the equivalence run must refuse a clone whose enable
# differs from its gate's. A copy of the placed netlist has the enable of its
# first clone moved to the scan enable, and the script must fail on it.
equiv-merge-fault: $(PLACED_NETLIST)
	@rm -rf $(BUILD)/eq/merge-fault
	@mkdir -p $(BUILD)/eq/merge-fault
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  clone = re.search(r"_split1\s+\(\.ENA\(([^()]*)\)", text); \
	  clone or sys.exit("no clone in " + sys.argv[1]); \
	  start = clone.start(1); \
	  open(sys.argv[2], "w").write(text[:start] + "scan_en" + text[clone.end(1):])' \
	  $(PLACED_NETLIST) $(BUILD)/eq/merge-fault/netlist.v
	@if $(PYTHON) scripts/merge_gate_clones.py $(BUILD)/eq/merge-fault/netlist.v \
	    -o $(BUILD)/eq/merge-fault/merged.v > $(BUILD)/eq/merge-fault/log.txt; then \
	  echo "FAIL equiv-merge-fault: a clone on another enable was folded"; exit 1; \
	fi
	@grep -q 'has ENA on scan_en' $(BUILD)/eq/merge-fault/log.txt || \
	  { cat $(BUILD)/eq/merge-fault/log.txt; echo "FAIL equiv-merge-fault: failed for another reason"; exit 1; }
	@cat $(BUILD)/eq/merge-fault/log.txt
	@echo "PASS equiv-merge-fault: the clone on another enable was refused"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff-design:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff-design$(OUTLINE_NAME)

signoff-early: $(PLACED_DEF)
	$(if $(PLACED_DEF),,$(error no placed layout: the layout flow names none in PLACED_DEF))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff-early$(OUTLINE_NAME)

# The whole sign-off: the layout from a clean checkout to GDS, the sign-off
# command in both modes and every group, and the project's own checks
FINAL_NETLIST ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS)/6_final.v)

signoff-base: layout-route
	$(MAKE) views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) signoff-own

# The release signs off ECO 2 on the routed block of release 3.0, which
# layout-eco rebuilds and holds to its DEF by hash first.
signoff: signoff-eco

# ------------------------------------------------------------------------------
# ECO 2
# ------------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG  = signoff/$(TOP)$(subst -,_,$(OUTLINE_NAME))_eco2.toml
ECO_VIEWS           = $(BUILD)/views$(OUTLINE_NAME)-eco2
ECO_VIEWS_KEPT      = views/$(if $(OUTLINE_NAME),$(OUTLINE)-eco2,eco2)
ECO_OWN_DIR         = $(BUILD)/own$(OUTLINE_NAME)-eco2

# The top simulates the block as RTL, so the ECO's views also hold the
# patched RTL and its file list.
views-eco: layout-eco eco-source
	$(MAKE) views VIEWS_LAYOUT=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS)
	@rm -rf $(ECO_VIEWS)/rtl
	@mkdir -p $(ECO_VIEWS)/rtl
	@cp $(ECO_RTL_FILES) $(ECO_VIEWS)/rtl/
	@printf '%s\n' $(addprefix rtl/,$(notdir $(RTL_FILES))) > $(ECO_VIEWS)/$(TOP)_rtl.f
	@echo "views-eco: patched RTL in $(ECO_VIEWS)/rtl, file list $(ECO_VIEWS)/$(TOP)_rtl.f"

views-eco-update: views-eco
	@mkdir -p $(ECO_VIEWS_KEPT)
	cp $(ECO_VIEWS)/$(TOP)_ss.lib $(ECO_VIEWS)/$(TOP)_ff.lib $(ECO_VIEWS_KEPT)/

signoff-eco: layout-eco eco-netlist
	$(MAKE) views-eco
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) signoff-own-eco

# The project's checks on the ECO's variant: the layout checks read its
# folders, the simulations the patched copies.
ECO_OWN_CHECKS := pin-map-check spare-check spare-check-fault views-check-damage slvt-share \
                  layout-clock setup-stages setup-stages-fault scan-shift clock-wires clock-wires-fault eco-hold-classes \
                  eco-sram-leads eco-reset-check eco-reset-check-fault eco-gate-check eco-position-check \
                  eco-bench-lanes5 eco-bench-faults eco-equiv

signoff-own-eco: eco-source
	@rm -rf $(ECO_OWN_DIR) && mkdir -p $(ECO_OWN_DIR)
	-@$(MAKE) -k $(addprefix own-,$(ECO_OWN_CHECKS)) FLOW_VARIANT=$(ECO_VARIANT) OWN_DIR=$(ECO_OWN_DIR) \
	    VIEWS_LAYOUT=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS) VIEWS_ROUTE=
	@missed=""; for check in $(ECO_OWN_CHECKS); do \
	  [ -f $(ECO_OWN_DIR)/$$check.passed ] || missed="$$missed $$check"; done; \
	if [ -n "$$missed" ]; then echo "signoff-own-eco: missed:$$missed"; exit 1; fi; \
	echo "signoff-own-eco: all $(words $(ECO_OWN_CHECKS)) checks passed"

own-clock-wires own-clock-wires-fault own-eco-reset-check own-eco-reset-check-fault own-eco-hold-classes \
own-eco-sram-leads own-eco-position-check own-eco-bench-lanes5 own-eco-bench-faults own-eco-equiv \
own-eco-gate-check:
	$(MAKE) $(patsubst own-%,%,$@)
	@touch $(OWN_DIR)/$(patsubst own-%,%,$@).passed

# The block's power at 943 ps (1.06 GHz) on the same layout, for the top's
# budget: the design file with the period of release 2.1, from which the
# constraints and the power run take it
POWER_943 := $(BUILD)/power-943$(OUTLINE_NAME)

signoff-power-943:
	@mkdir -p $(POWER_943)
	sed -e 's/"period_ns": *[0-9.]*/"period_ns": 0.943/' -e 's/"target_ns": *[0-9.]*/"target_ns": 0.943/' \
	  design.json > $(POWER_943)/design.json
	DESIGN_JSON=$(CURDIR)/$(POWER_943)/design.json $(SIGNOFF) run $(SIGNOFF_CONFIG) \
	  -D design_file=$(POWER_943)/design.json --only power -j $(SIGNOFF_JOBS) --out $(POWER_943)/signoff

# The same for the ECO's layout, from the patched design file
POWER_943_ECO := $(BUILD)/power-943$(OUTLINE_NAME)-eco2

signoff-power-943-eco: eco-source
	@mkdir -p $(POWER_943_ECO)
	sed -e 's/"period_ns": *[0-9.]*/"period_ns": 0.943/' -e 's/"target_ns": *[0-9.]*/"target_ns": 0.943/' \
	  $(ECO_DESIGN) > $(POWER_943_ECO)/design.json
	DESIGN_JSON=$(CURDIR)/$(POWER_943_ECO)/design.json $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) \
	  -D design_file=$(POWER_943_ECO)/design.json --only power -j $(SIGNOFF_JOBS) --out $(POWER_943_ECO)/signoff

# Static drop with the supply fed at points at most 80 um apart along each
# M9 strap, as the top feeds it, in place of the whole strap length that
# sign-off takes. Each rail must keep its drop within the block's share of
# 18 mV (specification, section 12.6).
IR_FEEDS       := $(BUILD)/ir-feeds$(OUTLINE_NAME)
IR_FEED_UM     ?= 80
IR_SHARE_MV    ?= 18

ir-feeds:
	@rm -rf $(IR_FEEDS) && mkdir -p $(IR_FEEDS)
	$(PYTHON) scripts/feed_points.py $(FLOW_RESULTS)/6_final.def --config $(SIGNOFF_CONFIG) \
	  --interval $(IR_FEED_UM) -o $(IR_FEEDS)/$(TOP)-feeds.toml
	$(SIGNOFF) run $(IR_FEEDS)/$(TOP)-feeds.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(IR_FEEDS)/signoff
	$(PYTHON) scripts/ir_share.py $(IR_FEEDS)/signoff/report.json --share-mv $(IR_SHARE_MV)

ir-feeds-eco:
	$(MAKE) ir-feeds FLOW_VARIANT=$(ECO_VARIANT) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
	  IR_FEEDS=$(BUILD)/ir-feeds$(OUTLINE_NAME)-eco2

# The release run is the whole sign-off with the release bars, under which
# nothing may be open, of both outlines one after the other: the 2:1 block
# of the first GPU configuration and the square block of the second.
release: release-layouts
	@status=0; \
	$(MAKE) signoff-eco OUTLINE=tall SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) signoff-eco OUTLINE=square SIGNOFF_FLAGS=--release || status=1; \
	exit $$status

# Both layouts side by side once synthesis is done, each at its own threads
release-layouts:
	$(MAKE) synth
	$(MAKE) eco-netlist
	$(MAKE) -j2 release-layout-tall release-layout-square

release-layout-%:
	$(MAKE) layout-eco OUTLINE=$*

# The project's own checks run to their end, each in its own make call, and
# the target fails afterwards with the list of those that missed.
OWN_DIR    := $(BUILD)/own$(OUTLINE_NAME)
OWN_CHECKS := layout-check pin-map-check spare-check spare-check-fault views-check-damage \
              slvt-share layout-clock setup-stages setup-stages-fault scan-shift reset-check reset-check-fault \
              reset-check-axi-fault reset-check-gate-fault gate-check gate-check-fault \
              gate-check-mutant position-check position-check-lanes5 position-check-fault \
              bench-faults

.PHONY: $(addprefix own-,$(OWN_CHECKS))

signoff-own:
	@rm -rf $(OWN_DIR) && mkdir -p $(OWN_DIR)
	-@$(MAKE) -k $(addprefix own-,$(OWN_CHECKS))
	@missed=""; for check in $(OWN_CHECKS); do \
	  [ -f $(OWN_DIR)/$$check.passed ] || missed="$$missed $$check"; done; \
	if [ -n "$$missed" ]; then echo "signoff-own: missed:$$missed"; exit 1; fi; \
	echo "signoff-own: all $(words $(OWN_CHECKS)) checks passed"

own-layout-check own-pin-map-check own-spare-check own-spare-check-fault own-views-check-damage \
own-layout-clock own-reset-check own-reset-check-fault own-reset-check-gate-fault own-gate-check \
own-gate-check-fault own-gate-check-mutant own-position-check own-position-check-fault \
own-bench-faults:
	$(MAKE) $(patsubst own-%,%,$@)
	@touch $(OWN_DIR)/$(patsubst own-%,%,$@).passed

own-slvt-share:
	$(PYTHON) scripts/slvt_share.py --limit 32 $(FINAL_NETLIST)
	@touch $(OWN_DIR)/slvt-share.passed

own-setup-stages:
	grep -q ', 0 missing the slack or the floor' $(FLOW_REPORTS)/6_final_stages.rpt
	@touch $(OWN_DIR)/setup-stages.passed

own-setup-stages-fault:
	$(MAKE) setup-stages-fault
	@touch $(OWN_DIR)/setup-stages-fault.passed

# The stage report on the routed block with the endpoints of A+6 cut to the
# cull register, which alone loaded at A+6 before the determinant was spread
# over A+3 to A+6, must count A+6 short.
STAGES_FAULT := $(BUILD)/stages-fault$(OUTLINE_NAME)

setup-stages-fault:
	@rm -rf $(STAGES_FAULT) && mkdir -p $(STAGES_FAULT)
	@STAGE_ROW='A+6: u_setup_front.cull$$*' STAGE_REPORT=$(abspath $(STAGES_FAULT))/stages.rpt \
	  $(call run_corner,6_final,$(FLOW_DIR)/stage_timing.tcl,6_final_stages_fault,slow) \
	  > $(STAGES_FAULT)/log.txt 2>&1 || { tail -20 $(STAGES_FAULT)/log.txt; echo "FAIL setup-stages-fault: no report"; exit 1; }
	@grep -E '^A\+6 .* short ' $(STAGES_FAULT)/stages.rpt || \
	  { cat $(STAGES_FAULT)/stages.rpt; echo "FAIL setup-stages-fault: A+6 was not counted short"; exit 1; }
	@grep -q ', 1 missing the slack or the floor' $(STAGES_FAULT)/stages.rpt || \
	  { cat $(STAGES_FAULT)/stages.rpt; echo "FAIL setup-stages-fault: another stage missed"; exit 1; }
	@echo "PASS setup-stages-fault: A+6 with the cull register alone was counted short"

own-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	@touch $(OWN_DIR)/scan-shift.passed

own-reset-check-axi-fault:
	$(MAKE) reset-check-fault RESET_FAULT_SOURCE=rtl/axi_regs.sv RESET_FAULT_REGISTER=cull_cw
	@touch $(OWN_DIR)/reset-check-axi-fault.passed

own-position-check-lanes5:
	$(MAKE) position-check SIM_LANES=5
	@touch $(OWN_DIR)/position-check-lanes5.passed

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The README's picture: both released layouts at one scale, side by side,
# from the routed pictures of their ECO layouts (make layout-route-image
# FLOW_VARIANT=base-eco2, and the same with OUTLINE=square
# FLOW_VARIANT=square-eco2 ROUTE_IMAGE_PNG=runs/route_square.png)
README_PICTURE := doc/layout_small.png

readme-picture:
	convert \( runs/route.png -resize x305 \) \
	  \( runs/route_square.png -resize x215 -background white -gravity west -splice 8x0 \) \
	  -gravity south +append -strip $(README_PICTURE)

# ------------------------------------------------------------------------------
# Pin map
# ------------------------------------------------------------------------------

# The pin tables of the integration notes are generated from the routed DEF,
# and sign-off holds the committed tables to it.
PIN_MAP_DEF    ?= $(FLOW_RESULTS)/6_final.def
PIN_MAP_SOURCE ?= the routed DEF of the layout flow (make layout-route$(if $(OUTLINE_NAME), OUTLINE=$(OUTLINE)))
PIN_MAP        := $(PYTHON) scripts/pin_map.py $(PIN_MAP_DEF) --each 'scan_*' --source '$(PIN_MAP_SOURCE)'

PIN_MAP_DOC    := doc/pin_map$(subst -,_,$(OUTLINE_NAME)).rst

pin-map:
	$(PIN_MAP) -o $(PIN_MAP_DOC)

pin-map-check:
	$(PIN_MAP) --check $(PIN_MAP_DOC)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every register of the routed block must lie within reach of each cell of
# a spare group with a flop on its clock, each group must hold the whole mix
# with its inputs tied and its outputs open, spare flops must hang on
# ungated nets of their clock, and the clk_axi groups must hold what ECO 1
# took in the AXI corner. At global placement the registers may still stand
# over the macros, so the reach is judged on the routed block alone.
SPARE_DEF       ?= $(FLOW_RESULTS)/6_final.def
SPARE_LEFS      := $(addprefix $(ASAP7_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                     asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeram7_256x256.lef)
SPARE_AXI_KINDS := inv:9 buf:2 bufx4:2 nand:1 nor:4 aoi21:2 oai21:2 aoi22:2 oai22:2 xor:4 mux:2 flop:4
SPARE_REACH     ?=
SPARE_CHECK      = $(PYTHON) scripts/spare_check.py --reach-um 20 --min-axi-flops 4 $(SPARE_REACH) \
                     --axi-kinds $(SPARE_AXI_KINDS) --lef $(SPARE_LEFS) --

spare-check:
	$(SPARE_CHECK) $(SPARE_DEF)

# Damaged copies, each of which must fail on its own rule: every other group
# renamed away, a spare flop clocked from its tie cell, a register's pin hung
# on a spare tie net, a spare flop's output taken off its chain, a spare flop
# behind a design clock gate, the clk_axi groups moved half the die away, and
# one clk_axi group's flops put on clk_core
SPARE_FAULTS := groups:of+its+nearest+group clock:does+not+reach+clk_core \
                tie:tie_net:+drives chain:QN+is+not+on+a+scan+chain \
                gated:on+a+gated+clock axi-far:group+with+a+clk_axi+flop axi-kinds:AXI+corner:

spare-check-fault:
	@mkdir -p $(BUILD)/spare-fault
	@for fault in $(SPARE_FAULTS); do \
	  mode=$${fault%%:*}; says=$$(echo $${fault#*:} | tr + ' '); \
	  $(PYTHON) tests/spares/damage.py $$mode $(SPARE_DEF) $(BUILD)/spare-fault/damaged.def || exit 1; \
	  if $(SPARE_CHECK) $(BUILD)/spare-fault/damaged.def > $(BUILD)/spare-fault/$$mode.txt; then \
	    cat $(BUILD)/spare-fault/$$mode.txt; echo "FAIL spare-check-fault: the $$mode copy passed"; exit 1; \
	  fi; \
	  grep -F -m 1 "$$says" $(BUILD)/spare-fault/$$mode.txt || \
	    { cat $(BUILD)/spare-fault/$$mode.txt; echo "FAIL spare-check-fault: the $$mode copy failed for another reason"; exit 1; }; \
	done
	@rm -f $(BUILD)/spare-fault/damaged.def
	@echo "PASS spare-check-fault: the check failed on each of the $(words $(SPARE_FAULTS)) damaged copies"

# ------------------------------------------------------------------------------
# Clock wires of the ECO
# ------------------------------------------------------------------------------

# The sign-off command compares the clock tree's cells, places and sinks, not
# its wires, so every clock net of an ECO's DEF is held to the routed shapes
# of the base layout here. The leaf nets that the ECO's layout step lists
# may also gain the clock pins of new flops and the wires to them, and must
# keep every start shape. An empty CLOCK_SINK_NETS gives the exact check of
# a metal-only ECO.
CLOCK_SINK_NETS ?= $(ECO_RESULTS)/eco_clock_nets.txt
CLOCK_WIRES      = $(PYTHON) scripts/clock_wires.py $(if $(CLOCK_SINK_NETS),--sink-nets $(CLOCK_SINK_NETS)) \
                     --lef $(SPARE_LEFS) --

clock-wires:
	$(CLOCK_WIRES) $(ECO_BASE_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def

# Damaged copies of the ECO's DEF, each of which must fail on its own rule:
# a segment of an unlisted leaf net moved by one site, and a listed net
# without one of its start shapes
CLOCK_WIRES_FAULTS := moved:shapes+differ lost:start+shapes

clock-wires-fault:
	@mkdir -p $(BUILD)/clock-wires-fault
	@for fault in $(CLOCK_WIRES_FAULTS); do \
	  mode=$${fault%%:*}; says=$$(echo $${fault#*:} | tr + ' '); \
	  $(PYTHON) tests/clock_wires/damage.py $$mode $(ECO_BASE_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	    $(CLOCK_SINK_NETS) $(BUILD)/clock-wires-fault/damaged.def || exit 1; \
	  if $(CLOCK_WIRES) $(ECO_BASE_RESULTS)/6_final.def $(BUILD)/clock-wires-fault/damaged.def \
	      > $(BUILD)/clock-wires-fault/$$mode.txt; then \
	    cat $(BUILD)/clock-wires-fault/$$mode.txt; echo "FAIL clock-wires-fault: the $$mode copy passed"; exit 1; \
	  fi; \
	  grep -F -m 1 "$$says" $(BUILD)/clock-wires-fault/$$mode.txt || \
	    { cat $(BUILD)/clock-wires-fault/$$mode.txt; echo "FAIL clock-wires-fault: the $$mode copy failed for another reason"; exit 1; }; \
	done
	@rm -f $(BUILD)/clock-wires-fault/damaged.def
	@echo "PASS clock-wires-fault: the check failed on each of the $(words $(CLOCK_WIRES_FAULTS)) damaged copies"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The function checks need only the sources, so they run beside the layout
# chain (make -j2 ci).
ci: ci-function ci-layout ci-eco

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/ci/function
	$(MAKE) bench-faults BENCH_FAULTS=late
	$(MAKE) reset-check
	$(MAKE) reset-check-gate-fault
	$(MAKE) gate-check
	$(MAKE) gate-check-fault
	$(MAKE) gate-check-mutant
	$(MAKE) position-check
	$(MAKE) position-check SIM_LANES=5
	$(MAKE) position-check-fault

# ECO 2 on patched copies: its testbench with coverage and mutants, the
# fault case, the mutants drawn in the changed modules, the reset and
# position checks, and the spliced netlist proved against the patched RTL
ci-eco: | ci-layout
	$(MAKE) eco-source
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/ci/eco-function
	$(MAKE) eco-bench-faults
	$(MAKE) eco-mutants
	$(MAKE) eco-reset-check
	$(MAKE) eco-reset-check-fault
	$(MAKE) eco-position-check
	$(MAKE) eco-equiv

ci-layout:
	$(MAKE) ci-outline OUTLINE=tall
	$(MAKE) ci-outline OUTLINE=square
	$(MAKE) layout-check-fault

# Each outline through global placement in its own results folder, then
# the proof against the RTL, the floorplan check and the early sign-off
ci-outline:
	$(MAKE) layout-global-place
	$(MAKE) equiv
	$(MAKE) equiv-merge-fault
	$(MAKE) layout-check
	$(MAKE) spare-check SPARE_DEF=$(PLACED_DEF) SPARE_REACH=--no-reach
	$(MAKE) signoff-early
