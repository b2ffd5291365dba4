# ============================================================================
# ir_estimate.mk   Static drop estimate on a saved layout
# ============================================================================

# The estimate runs on any saved stage from the floorplan on, in a build
# folder of its own for each layout, stage and grade. Sign-off measures the
# drop on the routed block alone.
IR_STAGE             ?= global_route
IR_ODB                = $(DB)/$(IR_STAGE).odb
IR_BUMPS              = $(DB)/bumps.toml
IR_BUILD             ?= build/irest_$(notdir $(BUILD))_$(IR_STAGE)_$(GRADE)
IR_DEF                = $(IR_BUILD)/$(IR_STAGE).def
IR_NETLIST            = $(IR_BUILD)/netlist/bpe.v
IR_CELL_MODELS        = $(IR_BUILD)/models/files.f
IR_MACRO_VIEWS        = $(foreach m,$(MACRO_NAMES),$(IR_BUILD)/views/$(m).lib)
IR_ACTIVITY           = $(IR_BUILD)/activity/activity.json
IR_CONFIG             = $(GRADE_CONFIG_$(GRADE))

# Stages before the clock tree are estimated with ideal clocks.
IR_UNTREED_STAGES     = floorplan scan_swap global_place scan_stitch place
IR_CLOCKS             = $(if $(filter $(IR_STAGE),$(IR_UNTREED_STAGES)),ideal,propagated)

# Limits in seconds of the workload runs and of the layout session
IR_SIM_TIMEOUT       ?= 5400
IR_PNR_TIMEOUT       ?= 2400

ifneq ($(filter ir-estimate-selftest,$(MAKECMDGOALS)),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES) for the estimate, not '$(GRADE)')
endif
endif

IR_ENV                = env -u SCAN_EN_FREE PLATFORM_DIR=$(PLATFORM_DIR) CLK_PERIOD_PS=$(CHECKS_PERIOD_PS) \
                        CHECK_SIM_RUN='$(CHECK_SIM_RUN)' CHECK_SIM_WINDOW='$(CHECK_SIM_WINDOW)' \
                        CHECK_PNR_RUN='$(CHECK_PNR_RUN)' IR_PNR_TIMEOUT=$(IR_PNR_TIMEOUT)

.PHONY: check-ir_estimate ir-estimate-selftest

# ----------------------------------------------------------------------------
# Views of the stage
# ----------------------------------------------------------------------------

# The DEF and netlist are written into the estimate's folder, so that the
# layout's own folder is only read.
$(IR_DEF): $(IR_ODB)
	@mkdir -p $(dir $@)
	ODB_IN=$< DEF_OUT=$@ $(CHECK_PNR_RUN) flow/write_def.tcl > $@.log 2>&1 || (tail -5 $@.log; false)

$(IR_NETLIST): $(IR_DEF) checks/write_netlist.tcl
	@mkdir -p $(dir $@)
	DEF_IN=$< NETLIST_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_PNR_RUN) checks/write_netlist.tcl > $@.log 2>&1 \
	    || (tail -5 $@.log; false)

$(IR_CELL_MODELS): checks/cell_models.sh $(wildcard tb/models/fakeram*.sv)
	checks/cell_models.sh $(PLATFORM_DIR)/verilog/stdcell tb/models $(dir $@)

$(IR_BUILD)/views/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/macro_views.tcl
	@mkdir -p $(dir $@)
	tclsh flow/macro_views.tcl $< $@

# ----------------------------------------------------------------------------
# Full-load activity
# ----------------------------------------------------------------------------

# The workload bench on the stage's netlist, over its full-load window at
# the grade's period
$(IR_ACTIVITY): $(IR_NETLIST) $(IR_CELL_MODELS)
	@mkdir -p $(dir $@)
	rm -f $@
	$(IR_ENV) timeout $(IR_SIM_TIMEOUT) python3 checks/workload_activity.py --netlist $(IR_NETLIST) \
	    --models $(IR_CELL_MODELS) --workload workload --period-ps $(CHECKS_PERIOD_PS) \
	    --work $(dir $@) > $(dir $@)workload.log 2>&1 || (tail -5 $(dir $@)workload.log; false)

# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

IR_ESTIMATE_ARGS      = --odb $(IR_ODB) --def $(IR_DEF) --bumps $(IR_BUMPS) --config $(IR_CONFIG) \
                        --activity $(IR_ACTIVITY) --macro-views "$(IR_MACRO_VIEWS)" --period-ps $(CHECKS_PERIOD_PS) \
                        --clocks $(IR_CLOCKS)

check-ir_estimate: $(IR_DEF) $(IR_ACTIVITY) $(IR_MACRO_VIEWS)
	$(call run_check,ir_estimate,$(IR_ENV) python3 checks/ir_estimate.py $(IR_ESTIMATE_ARGS) --work $(IR_BUILD)/estimate)

# Fails once on a bump file without the northmost VSS pad, and on bad inputs
ir-estimate-selftest: $(IR_DEF) $(IR_ACTIVITY) $(IR_MACRO_VIEWS)
	$(IR_ENV) checks/tests/ir_estimate_bad.sh $(IR_BUMPS) $(IR_BUILD)/selftest $(IR_ESTIMATE_ARGS)
