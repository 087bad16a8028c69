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

.PHONY: eco-source eco-synth eco-netlist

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

# The project's own synthesis rule, on the patched RTL and into the ECO folder
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory BUILD=$(ECO_DIR) ECO_DIR=$(ECO_DIR) \
	    RTL_FILES="$(ECO_RTL_FILES)" $(ECO_NETLIST)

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
	$(call content_stamp,$(SYNTH_NETLIST) $(ECO_NETLIST) eco/patch_netlist.py,$(ECO_REGISTERS))

$(ECO_PATCHED) $(ECO_CELLS) &: $(ECO_DIR)/patched/lanes$(LANES)/inputs.sha256
	$(PYTHON) eco/patch_netlist.py $(SYNTH_NETLIST) $(ECO_NETLIST) \
	  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') \
	  --cells $(ECO_CELLS) -o $(ECO_PATCHED)

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

include eco/bench.mk
