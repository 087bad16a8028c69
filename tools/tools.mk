# ==============================================================================
# tools.mk : tool commands and options of the build
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

GATESYN         := gatesyn
EQCHECK         := eqcheck
POPPY           := poppy
LAYPNR          := /usr/local/bin/laypnr
TCLSH           := tclsh

GATESYN_VERSION := $(shell $(GATESYN) --version)
EQCHECK_VERSION := $(shell $(EQCHECK) --version)

# Every tool run is held to four threads, so that runs repeat.
THREADS         := 4

comma           := ,
space           := $(subst ,, )

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(ASAP7_DIR)/lib/NLDM

# LVT comes first, as the first library sets the units. The fakeram views are
# last because their units differ.
SS_LVT_LIBS  := $(addprefix $(ASAP7_LIBS)/asap7sc7p5t_, \
                  AO_LVT_SS_nldm_211120.lib.gz     \
                  INVBUF_LVT_SS_nldm_220122.lib.gz \
                  OA_LVT_SS_nldm_211120.lib.gz     \
                  SEQ_LVT_SS_nldm_220123.lib       \
                  SIMPLE_LVT_SS_nldm_211120.lib.gz)
SS_SLVT_LIBS := $(subst _LVT_,_SLVT_,$(SS_LVT_LIBS))
SS_CELL_LIBS := $(SS_LVT_LIBS) $(SS_SLVT_LIBS)
SS_RVT_LIBS  := $(subst _LVT_,_RVT_,$(SS_LVT_LIBS))
SS_RVT_BUFS  := $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SRAM_LIBS    := $(ASAP7_LIBS)/fakeram_256x64.lib $(ASAP7_LIBS)/fakeram7_256x256.lib

CELL_LEFS    := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef          \
                $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef   \
                $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef  \
                $(ASAP7_DIR)/lef/fakeram_256x64.lef                \
                $(ASAP7_DIR)/lef/fakeram7_256x256.lef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# High effort met the estimated clock where medium missed it by about 110 ps,
# for three minutes of run time in place of one.
SYNTH_EFFORT     ?= high
SYNTH_DONT_USE   ?=
SYNTH_TOOL_FILES := tools/tools.mk tools/synth.tcl

# The message with which synthesis drops a constraint that names nothing
SYNTH_DROPPED    := SDC-002
SYNTH_SETTINGS   := effort=$(SYNTH_EFFORT) dont_use=$(SYNTH_DONT_USE) $(GATESYN_VERSION)

# gatesyn writes the netlist, reports and the stage folder that guides eqcheck.
# The log's FLOW-040 note holds the estimate of cells, area and slack.
$(BUILD)/synth/lanes%/$(TOP).v: $(BUILD)/synth/lanes%/inputs.sha256
	@echo "gatesyn: $(TOP), LANES $*, log in $(@D)/synth.log"
	@rm -f $@
	@SYNTH_OUT=$(@D) SYNTH_TOP=$(TOP) SYNTH_LANES=$* SYNTH_RTL="$(RTL_FILES)"         \
	SYNTH_SDC=$(FUNC_SDC) SIGNOFF_DIR=$(SIGNOFF_DIR) SYNTH_THREADS=$(THREADS)         \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(SYNTH_DONT_USE)"                   \
	SYNTH_CELL_LIBS="$(SS_CELL_LIBS)" SYNTH_DRIVER_LIBS="$(SS_RVT_BUFS)"              \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_LEFS="$(CELL_LEFS)"                         \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-6]' $(@D)/synth.log > $(@D)/summary.txt
	@$(PYTHON) scripts/slvt_share.py --limit 32 $@ > $(@D)/slvt.txt || { cat $(@D)/slvt.txt; exit 1; }
	@cat $(@D)/summary.txt $(@D)/slvt.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its working folder, so
# each job runs in the resolved build folder with its inputs in in/. The RVT
# views are read because layout repair may use those cells.
EQ_WALL          ?= 3600
EQ_LIBERTY       := $(SS_CELL_LIBS) $(SS_RVT_LIBS) $(SRAM_LIBS)
EQ_TOOL_FILES    := tools/tools.mk tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.tcl \
                    scripts/merge_gate_clones.py
EQ_SETTINGS      := wall=$(EQ_WALL) $(GATESYN_VERSION) $(EQCHECK_VERSION)

# $(call run_eqcheck,NETLIST,STAGES,LANES): proves NETLIST against the RTL in $(@D)
define run_eqcheck
	$(if $(1),,$(error no netlist to prove: the layout flow names none in PLACED_NETLIST))
	@echo "eqcheck: $(1) against the RTL, LANES $(3), log in $(@D)/run.log"
	@rm -rf $(@D)/in $@
	@mkdir -p $(@D)/in
	@$(GATESYN) ref --top $(TOP) -G LANES=$(3) --ignore-assertions --threads $(THREADS) \
	    $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out                       \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(RTL_FILES)                \
	    > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	@$(TCLSH) tools/eqcheck/drop_ports.tcl $(1) $(@D)/in/net.v $(TOP) scan_out
	@cp -r $(2) $(@D)/in/stages
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQ_WALL)|' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBERTY),'$(lib)'))|" \
	    tools/eqcheck/job.yaml.in > $(@D)/job.yaml
	@cd "$$(realpath $(@D))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	    || { tail -30 run.log; exit 1; }
	@grep -h 'Verdict' $(@D)/run.log | tee $@
endef

$(BUILD)/eq/synth-lanes%/verdict.txt: $(BUILD)/eq/synth-lanes%/inputs.sha256
	$(call run_eqcheck,$(BUILD)/synth/lanes$*/$(TOP).v,$(BUILD)/synth/lanes$*/stages,$*)

# Any netlist against the RTL of RTL_FILES, with the stage folder of the
# synthesis whose cells it holds (EQ_NETLIST, EQ_STAGES), as the ECO's
# spliced netlist is proved against the patched RTL
$(BUILD)/eq/netlist-lanes%/verdict.txt: $(BUILD)/eq/netlist-lanes%/inputs.sha256
	$(call run_eqcheck,$(EQ_NETLIST),$(EQ_STAGES),$*)

# eqcheck pairs no clone of a clock gate with the gate it copies, and its
# search on the placed netlist ended undecided after 15 minutes in every
# mode. Each clone is first checked to be the same cell on the same input
# nets as its gate and folded back into it, and the folded netlist is proved.
$(BUILD)/eq/place$(OUTLINE_NAME)/verdict.txt: $(BUILD)/eq/place$(OUTLINE_NAME)/inputs.sha256
	@mkdir -p $(@D)
	@$(PYTHON) scripts/merge_gate_clones.py $(PLACED_NETLIST) -o $(@D)/merged.v
	$(call run_eqcheck,$(@D)/merged.v,$(BUILD)/synth/lanes$(LANES)/stages,$(LANES))

# ------------------------------------------------------------------------------
# Presence
# ------------------------------------------------------------------------------

.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(EQCHECK) $(POPPY) $(LAYPNR); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(GATESYN_VERSION); $(EQCHECK_VERSION)"
