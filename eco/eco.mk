# ==============================================================================
# eco.mk : ECO 2 on patched copies of the sources
# ==============================================================================

ECO_DIR      ?= $(BUILD)/eco
ECO_SOURCE   := $(ECO_DIR)/src
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_INPUTS    = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f tb/cells/*.sv)) \
                design.json $(ECO_PATCHES) eco/design.py

ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_NETLIST   = $(ECO_DIR)/synth/lanes$(LANES)/$(TOP).v

.PHONY: eco-source eco-synth eco-netlist eco-equiv

# $(call eco_patch,FOLDER,PATCHES) applies each patch to the copies in FOLDER
define eco_patch
	@for patch in $(2); do \
	  patch -d $(1) -p1 --forward --quiet --no-backup-if-mismatch < $$patch \
	    || { echo "$@: $$patch does not apply"; exit 1; }; \
	done
endef

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

eco-source: $(ECO_DESIGN)

$(ECO_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO_INPUTS),eco source)

# The copies are made afresh each time, so that no patch meets its own output.
$(ECO_DESIGN): $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE) $@
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb $(ECO_SOURCE)/
	$(call eco_patch,$(ECO_SOURCE),$(ECO_PATCHES))
	@$(PYTHON) eco/design.py design.json $(ECO_SOURCE) -o $@
	@echo "eco-source: patched copies in $(ECO_SOURCE), design in $@"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The project's own synthesis rule, on the patched RTL and into the ECO
# folder, with the constraints of eco/synth.sdc. A constraint that names
# nothing is dropped with a warning, which stops the target here.
ECO_SYNTH_SDC := eco/synth.sdc

eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory BUILD=$(ECO_DIR) ECO_DIR=$(ECO_DIR) \
	    RTL_FILES="$(ECO_RTL_FILES)" FUNC_SDC=$(ECO_SYNTH_SDC) $(ECO_NETLIST)
	@! grep -q '$(SYNTH_DROPPED)' $(dir $(ECO_NETLIST))synth.log || \
	  { grep '$(SYNTH_DROPPED)' $(dir $(ECO_NETLIST))synth.log; echo "eco-synth: a constraint was dropped"; exit 1; }

# The registers whose next state the change gives, new ones included. Their
# cones are copied from the patched synthesis into the released netlist and
# into each routed block.
ECO_REGISTERS := u_axi_regs.w_data_reg[4] u_axi_regs.cull_small \
                 u_axi_regs.axi_rdata[4] u_axi_regs.axi_rdata[8] \
                 u_setup_front.box_x2_q[*] u_setup_front.box_y2_q[*] \
                 u_setup_front.box_empty_q u_setup_front.cull

# The netlist that the ECO's layouts are proved against: the released
# synthesized netlist with those cones copied in. A fresh synthesis builds
# other cones another way, which the equivalence check need not decide.
ECO_PATCHED   := $(ECO_DIR)/patched/lanes$(LANES)/$(TOP).v
ECO_CELLS     := $(ECO_DIR)/patched/lanes$(LANES)/cells.tcl

eco-netlist: $(ECO_PATCHED)

$(ECO_DIR)/patched/lanes$(LANES)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@$(MAKE) --no-print-directory eco-synth
	$(call content_stamp,$(SYNTH_NETLIST) $(ECO_NETLIST) eco/patch_netlist.py $(ECO_SYNTH_SDC),$(ECO_REGISTERS))

$(ECO_PATCHED) $(ECO_CELLS) &: $(ECO_DIR)/patched/lanes$(LANES)/inputs.sha256
	$(PYTHON) eco/patch_netlist.py $(SYNTH_NETLIST) $(ECO_NETLIST) \
	  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') \
	  --cells $(ECO_CELLS) -o $(ECO_PATCHED)

# ------------------------------------------------------------------------------
# Equivalence of the spliced netlist
# ------------------------------------------------------------------------------

# The sign-off command proves each ECO layout against the spliced netlist
# (files.synth), and this proves the spliced netlist against the patched RTL
# in full, so that a wrongly copied cone cannot pass both.
ECO_EQ := $(ECO_DIR)/eq/netlist-lanes$(LANES)

eco-equiv: $(ECO_EQ)/verdict.txt

$(ECO_EQ)/inputs.sha256: $(ECO_PATCHED) FORCE
	$(call content_stamp,$(ECO_PATCHED) $(ECO_RTL_FILES) $(EQ_TOOL_FILES),lanes=$(LANES) $(EQ_SETTINGS))

$(ECO_EQ)/verdict.txt: $(ECO_EQ)/inputs.sha256
	@$(MAKE) --no-print-directory BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	    EQ_NETLIST=$(ECO_PATCHED) EQ_STAGES=$(BUILD)/synth/lanes$(LANES)/stages $@

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

include eco/bench.mk
