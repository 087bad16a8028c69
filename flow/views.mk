# ==============================================================================
# views.mk
# Hand-off views of the routed block and their check
# ==============================================================================

# VIEWS_LAYOUT is the folder of the routed layout (6_final.odb, .def and
# .gds). It defaults to the layout flow's results, which `views` then brings
# up to date first. Any other folder is read as it stands.
VIEWS_LAYOUT ?= $(FLOW_RESULTS)
VIEWS_DIR    ?= $(FLOW_ROOT)/build/views$(OUTLINE_NAME)
VIEWS_WORK   ?= $(VIEWS_DIR)/work
VIEWS_TOP    ?= attribute_setup
VIEWS_PYTHON ?= $(or $(PYTHON),python3)

VIEWS_FROM   := $(abspath $(VIEWS_LAYOUT))
VIEWS_OUT    := $(abspath $(VIEWS_DIR))
VIEWS_TEMP   := $(abspath $(VIEWS_WORK))
VIEWS_ROUTE  := $(if $(filter $(abspath $(FLOW_RESULTS)),$(VIEWS_FROM)),layout-route)
VIEWS_STAGE   = $(FLOW_DIR)/stage.sh $(VIEWS_TEMP)/stamps
VIEWS_FILES  := $(addprefix $(VIEWS_OUT)/$(VIEWS_TOP), .gds .lef .v _ss.lib _ff.lib \
                  _ss.spef _ff.spef _func.sdc _shift.sdc)

.PHONY: views views-files views-check views-tables views-check-damage views-damage views-update

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

views: $(VIEWS_ROUTE)
	@$(MAKE) --no-print-directory views-files

# The timing views are written from the functional SDC without its port
# drivers, which would be counted into every arc of the model.
VIEWS_SDC    := $(VIEWS_TEMP)/func_views.sdc
VIEWS_HELPER ?= $(or $(SIGNOFF_DIR),/opt/signoff)/sdc.tcl
VIEWS_ENV     = env VIEW_LAYOUT=$(VIEWS_FROM) VIEW_FOLDER=$(VIEWS_OUT) VIEW_SDC=$(VIEWS_SDC)

# The sessions keep their logs under VIEWS_WORK, never in the layout flow's
# folder. A target with its own FLOW_WORK has no prerequisites, so that the
# setting cannot reach the layout steps.
views-files: FLOW_WORK = $(VIEWS_TEMP)
views-files:
	@mkdir -p $(VIEWS_OUT) $(VIEWS_TEMP)
	@test -s $(VIEWS_FROM)/6_final.odb || { echo "views: no routed layout in $(VIEWS_FROM)"; exit 1; }
	@sed '/^set_driving_cell/d' $(LAYOUT_SDC) > $(VIEWS_SDC)
	@! grep -n 'set_driving_cell' $(VIEWS_SDC) || { echo "views: a port driver is left in $(VIEWS_SDC)"; exit 1; }
	@$(VIEWS_STAGE) views_gds $(VIEWS_OUT)/$(VIEWS_TOP).gds $(STAGE_CONFIG) Design \
	  -- $(VIEWS_FROM)/6_final.gds \
	  -- bash -c 'rm -f $(VIEWS_OUT)/$(VIEWS_TOP).gds && \
	       cp $(VIEWS_FROM)/6_final.gds $(VIEWS_OUT)/$(VIEWS_TOP).gds'
	@$(VIEWS_STAGE) views_abstract $(VIEWS_OUT)/$(VIEWS_TOP).lef $(STAGE_CONFIG) Design \
	  -- $(VIEWS_FROM)/6_final.odb $(FLOW_DIR)/views_abstract.tcl $(FLOW_DIR)/views_label.tcl \
	  -- bash -c 'rm -f $(VIEWS_OUT)/$(VIEWS_TOP).lef $(VIEWS_OUT)/$(VIEWS_TOP).v && \
	       $(VIEWS_ENV) $(call run_script,6_final,$(FLOW_DIR)/views_abstract.tcl,views_abstract)'
	@$(VIEWS_STAGE) views_timing_ss $(VIEWS_OUT)/$(VIEWS_TOP)_ss.spef $(STAGE_CONFIG) Design \
	  -- $(VIEWS_FROM)/6_final.odb $(VIEWS_SDC) $(DESIGN_JSON) $(VIEWS_HELPER) $(FLOW_DIR)/views_timing.tcl \
	     $(FLOW_DIR)/views_label.tcl \
	  -- bash -c 'rm -f $(VIEWS_OUT)/$(VIEWS_TOP)_ss.lib $(VIEWS_OUT)/$(VIEWS_TOP)_ss.spef && \
	       $(VIEWS_ENV) VIEW_CORNER=ss \
	       $(call run_corner,6_final,$(FLOW_DIR)/views_timing.tcl,views_timing_ss,slow)'
	@$(VIEWS_STAGE) views_timing_ff $(VIEWS_OUT)/$(VIEWS_TOP)_ff.spef $(STAGE_CONFIG) Design \
	  -- $(VIEWS_FROM)/6_final.odb $(VIEWS_SDC) $(DESIGN_JSON) $(VIEWS_HELPER) $(FLOW_DIR)/views_timing.tcl \
	     $(FLOW_DIR)/views_label.tcl \
	  -- bash -c 'rm -f $(VIEWS_OUT)/$(VIEWS_TOP)_ff.lib $(VIEWS_OUT)/$(VIEWS_TOP)_ff.spef && \
	       $(VIEWS_ENV) VIEW_CORNER=ff \
	       $(call run_corner,6_final,$(FLOW_DIR)/views_timing.tcl,views_timing_ff,fast)'
	@$(VIEWS_STAGE) views_sdc $(VIEWS_OUT)/$(VIEWS_TOP)_shift.sdc $(STAGE_CONFIG) Design \
	  -- $(VIEWS_FROM)/6_final.odb $(TIMING_INPUTS) $(VIEWS_HELPER) $(FLOW_DIR)/views_sdc.tcl \
	     $(FLOW_DIR)/views_label.tcl \
	  -- bash -c 'rm -f $(VIEWS_OUT)/$(VIEWS_TOP)_func.sdc $(VIEWS_OUT)/$(VIEWS_TOP)_shift.sdc && \
	       $(VIEWS_ENV) $(call run_script,6_final,$(FLOW_DIR)/views_sdc.tcl,views_sdc)'
	@for file in $(VIEWS_FILES); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@ls -l $(VIEWS_FILES)

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

VIEWS_CHECK  := $(VIEWS_TEMP)/check
VIEWS_VERIFY  = $(VIEWS_PYTHON) $(FLOW_ROOT)/scripts/check_views.py --def $(VIEWS_FROM)/6_final.def \
                  --geometry $(VIEWS_CHECK)/geometry.txt

# Input capacitances of a view Liberty against the block at one corner:
# $(call views_loads,CORNER,LIBERTY)
views_loads = --capacitance $(1) $(2) $(VIEWS_CHECK)/block_$(1)_loads.txt $(VIEWS_OUT)/$(VIEWS_TOP)_$(1).spef

# Port figures of the flat block (hand-off netlist and SPEF) or of the model
# in a one-instance top, one corner a session:
# $(call views_table,OF,CORNER,FLOW_CORNER)
define views_table
	@$(VIEWS_STAGE) views_table_$(1)_$(2) $(VIEWS_CHECK)/$(1)_$(2).txt $(STAGE_CONFIG) Design \
	  -- $(VIEWS_FILES) $(FLOW_ROOT)/scripts/view_timing.tcl \
	  -- bash -c 'rm -f $(VIEWS_CHECK)/$(1)_$(2).txt $(VIEWS_CHECK)/$(1)_$(2)_loads.txt && \
	       env VIEW_FOLDER=$(VIEWS_OUT) VIEW_CORNER=$(2) VIEW_TIMING_OF=$(1) \
	         VIEW_TIMING_TABLE=$(VIEWS_CHECK)/$(1)_$(2).txt VIEW_LOAD_TABLE=$(VIEWS_CHECK)/$(1)_$(2)_loads.txt \
	         $(call run_corner,6_final,$(FLOW_ROOT)/scripts/view_timing.tcl,views_table_$(1)_$(2),$(3))'
endef

views-check: views
	@$(MAKE) --no-print-directory views-tables
	$(VIEWS_VERIFY) --lef $(VIEWS_OUT)/$(VIEWS_TOP).lef \
	  --timing ss $(VIEWS_CHECK)/block_ss.txt $(VIEWS_CHECK)/model_ss.txt \
	  --timing ff $(VIEWS_CHECK)/block_ff.txt $(VIEWS_CHECK)/model_ff.txt \
	  $(call views_loads,ss,$(VIEWS_OUT)/$(VIEWS_TOP)_ss.lib) \
	  $(call views_loads,ff,$(VIEWS_OUT)/$(VIEWS_TOP)_ff.lib)

views-tables: FLOW_WORK = $(VIEWS_TEMP)
views-tables:
	@mkdir -p $(VIEWS_CHECK)
	$(call views_table,block,ss,slow)
	$(call views_table,model,ss,slow)
	$(call views_table,block,ff,fast)
	$(call views_table,model,ff,fast)
	@$(VIEWS_STAGE) views_geometry $(VIEWS_CHECK)/geometry.txt $(STAGE_CONFIG) Design \
	  -- $(VIEWS_FROM)/6_final.odb $(FLOW_ROOT)/scripts/view_geometry.tcl \
	  -- bash -c 'rm -f $(VIEWS_CHECK)/geometry.txt && \
	       env VIEW_LAYOUT=$(VIEWS_FROM) VIEW_GEOMETRY=$(VIEWS_CHECK)/geometry.txt \
	         $(call run_script,6_final,$(FLOW_ROOT)/scripts/view_geometry.tcl,views_geometry)'

# ------------------------------------------------------------------------------
# Check on damaged views
# ------------------------------------------------------------------------------

# Four damaged copies: the LEF with one pin moved by 0.192 um and with the
# largest obstruction of one layer shrunk by 5 um on every side, the SS
# Liberty with one setup arc raised by 30 ps and with one input's
# capacitance raised by half. The target passes only if the check fails on
# each, and on the damaged pin or layer.
VIEWS_DAMAGE       := $(VIEWS_TEMP)/damage
VIEWS_MOVED_PIN    ?= vtx_valid
VIEWS_RAISED_PIN   ?= tri_valid
VIEWS_LOADED_PIN   ?= tri_data[3]
VIEWS_SHRUNK_LAYER ?= M2
VIEWS_SS_CHECK      = --timing ss $(VIEWS_CHECK)/block_ss.txt $(VIEWS_CHECK)/model_ss.txt \
                      $(call views_loads,ss,$(VIEWS_OUT)/$(VIEWS_TOP)_ss.lib)

# Runs the check on one damaged copy and asks for the fault:
# $(call views_damaged,NAME,CHECK ARGUMENTS,FAULT,DAMAGE)
define views_damaged
	@if $(VIEWS_VERIFY) $(2) > $(VIEWS_DAMAGE)/$(1).txt; then \
	  echo "FAIL views-check-damage: the check passed the $(4)"; exit 1; \
	fi
	@grep -qF 'FAULT  $(strip $(3))' $(VIEWS_DAMAGE)/$(1).txt || \
	  { cat $(VIEWS_DAMAGE)/$(1).txt; echo "FAIL views-check-damage: the $(4) failed, not on '$(strip $(3))'"; exit 1; }
	@grep -E '^(FAULT|FAIL)' $(VIEWS_DAMAGE)/$(1).txt
endef

views-check-damage: views-check
	@$(MAKE) --no-print-directory views-damage

views-damage: FLOW_WORK = $(VIEWS_TEMP)
views-damage:
	@rm -rf $(VIEWS_DAMAGE)
	@mkdir -p $(VIEWS_DAMAGE)
	@$(VIEWS_PYTHON) $(FLOW_ROOT)/tests/views/damage.py --pin $(VIEWS_MOVED_PIN) --step 0.192 \
	  --lef $(VIEWS_OUT)/$(VIEWS_TOP).lef $(VIEWS_DAMAGE)/$(VIEWS_TOP).lef
	@$(VIEWS_PYTHON) $(FLOW_ROOT)/tests/views/damage.py --layer $(VIEWS_SHRUNK_LAYER) --step 5 \
	  --lef $(VIEWS_OUT)/$(VIEWS_TOP).lef $(VIEWS_DAMAGE)/$(VIEWS_TOP)_obs.lef
	@$(VIEWS_PYTHON) $(FLOW_ROOT)/tests/views/damage.py --pin $(VIEWS_RAISED_PIN) --step 30 \
	  --lib $(VIEWS_OUT)/$(VIEWS_TOP)_ss.lib $(VIEWS_DAMAGE)/$(VIEWS_TOP)_ss.lib
	@$(VIEWS_PYTHON) $(FLOW_ROOT)/tests/views/damage.py --pin '$(VIEWS_LOADED_PIN)' --capacitance --step 1.5 \
	  --lib $(VIEWS_OUT)/$(VIEWS_TOP)_ss.lib $(VIEWS_DAMAGE)/$(VIEWS_TOP)_ss_load.lib
	@env VIEW_FOLDER=$(VIEWS_OUT) VIEW_CORNER=ss VIEW_TIMING_OF=model \
	  VIEW_TIMING_LIB=$(VIEWS_DAMAGE)/$(VIEWS_TOP)_ss.lib VIEW_TIMING_TABLE=$(VIEWS_DAMAGE)/model_ss.txt \
	  $(call run_corner,6_final,$(FLOW_ROOT)/scripts/view_timing.tcl,views_damage_model_ss,slow) \
	  > $(VIEWS_DAMAGE)/model_ss.log 2>&1 || { tail -20 $(VIEWS_DAMAGE)/model_ss.log; exit 1; }

	$(call views_damaged,lef,--lef $(VIEWS_DAMAGE)/$(VIEWS_TOP).lef $(VIEWS_SS_CHECK),\
	  pin $(VIEWS_MOVED_PIN) differs,LEF with $(VIEWS_MOVED_PIN) moved)
	$(call views_damaged,obs,--lef $(VIEWS_DAMAGE)/$(VIEWS_TOP)_obs.lef $(VIEWS_SS_CHECK),\
	  obs $(VIEWS_SHRUNK_LAYER):,LEF with an obstruction of $(VIEWS_SHRUNK_LAYER) shrunk)
	$(call views_damaged,lib,--lef $(VIEWS_OUT)/$(VIEWS_TOP).lef \
	  --timing ss $(VIEWS_CHECK)/block_ss.txt $(VIEWS_DAMAGE)/model_ss.txt \
	  $(call views_loads,ss,$(VIEWS_OUT)/$(VIEWS_TOP)_ss.lib),\
	  ss: $(VIEWS_RAISED_PIN) setup,Liberty with the arc of $(VIEWS_RAISED_PIN) raised)
	$(call views_damaged,load,--lef $(VIEWS_OUT)/$(VIEWS_TOP).lef \
	  --timing ss $(VIEWS_CHECK)/block_ss.txt $(VIEWS_CHECK)/model_ss.txt \
	  $(call views_loads,ss,$(VIEWS_DAMAGE)/$(VIEWS_TOP)_ss_load.lib),\
	  ss: capacitance of $(VIEWS_LOADED_PIN):,Liberty with the capacitance of $(VIEWS_LOADED_PIN) raised)
	@echo "PASS views-check-damage: the check failed on the moved pin, the shrunk obstruction, the raised arc and the raised capacitance"

# ------------------------------------------------------------------------------
# Kept copies
# ------------------------------------------------------------------------------

# The abstract and both timing models are kept in views/ (the square
# block's in views/square/), and sign-off holds them equal to the ones just
# built.
VIEWS_KEEP   ?= $(FLOW_ROOT)/views$(subst -,/,$(OUTLINE_NAME))

views-update: views
	@mkdir -p $(VIEWS_KEEP)
	cp $(VIEWS_OUT)/$(VIEWS_TOP).lef $(VIEWS_OUT)/$(VIEWS_TOP)_ss.lib $(VIEWS_OUT)/$(VIEWS_TOP)_ff.lib \
	  $(VIEWS_KEEP)/
