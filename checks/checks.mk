# ============================================================================
# checks.mk   Project checks beyond the sign-off command
# ============================================================================

include tools/checks_tools.mk

CHECK_THREADS        ?= 4

# The grade (GRADES in the Makefile) sets the clk period of the constraints
# and the benches, the build folder and the sign-off run whose drop files
# the IR map reads. A check run must name it, because the period that the
# Makefile exports is the layout's.
GRADE                ?=
CHECKS_PERIOD_PS      = $(GRADE_PERIOD_$(GRADE))
CHECKS_BUILD_base     = build/checks
CHECKS_BUILD_g12      = build/checks_g12
CHECKS_BUILD_l4       = build/checks_l4
CHECKS_BUILD         ?= $(CHECKS_BUILD_$(GRADE))
CHECKS_LOGS           = $(CHECKS_BUILD)/logs

ifneq ($(filter checks checks-selftest check-%,$(MAKECMDGOALS)),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES) for the checks, not '$(GRADE)')
endif
endif

# The routed layout once it exists, else the placed one
CHECKS_STAGE         ?= $(if $(wildcard $(DB)/final.def),final,place)
CHECKS_DEF           ?= $(DB)/$(CHECKS_STAGE).def
CHECKS_PLACED_DEF    ?= $(DB)/place.def
CHECKS_SPEF          ?= $(if $(filter final,$(CHECKS_STAGE)),$(CHECKS_BUILD)/final.spef)
CHECKS_NETLIST        = $(CHECKS_BUILD)/netlist/bpe.v
CHECKS_SYNTH_NETLIST  = $(BUILD)/synth/bpe.v
CHECKS_FINAL_NETLIST ?= $(DB)/final.v
CHECKS_CELL_MODELS    = $(CHECKS_BUILD)/models/files.f
CHECKS_IR_FOLDER     ?= $(GRADE_SIGNOFF_$(GRADE))/ir

CHECKS_CLOCK_RUNS     = SS_func TT_func FF_func SS_scan_shift TT_scan_shift FF_scan_shift
CHECKS_WORKLOADS      = workload crc_only idle
CHECKS_NAMES          = scan_shift xstate_rtl xstate_netlist seq_loop barred_cells vt_mix clock_gating \
                        $(addprefix clock_tree_,$(CHECKS_CLOCK_RUNS)) $(addprefix clock_signoff_rc_,$(CHECKS_CLOCK_RUNS)) \
                        utilization power power_split ir_map paths

# The sequencer holds the word of a one-step loop, so the program memory
# must stay disabled on CRC-only.
CHECKS_POWER_RULES   ?= --program-held
POWER_SPLIT_TITLE    ?= $(SIZE) layout at the $(GRADE) grade, clk $(CHECKS_PERIOD_PS) ps

# The mission-mode constraints hold scan_en at 0 unless SCAN_EN_FREE is set.
CHECKS_ENV            = env -u SCAN_EN_FREE PLATFORM_DIR=$(PLATFORM_DIR) CELL_MODELS=$(CHECKS_CELL_MODELS) \
                        CLK_PERIOD_PS=$(CHECKS_PERIOD_PS) \
                        CHECK_SIM_RUN='$(CHECK_SIM_RUN)' CHECK_SIM_WINDOW='$(CHECK_SIM_WINDOW)' \
                        CHECK_PNR_RUN='$(CHECK_PNR_RUN)'

# Runs one check, keeps its log and prints its result lines
define run_check
	@mkdir -p $(CHECKS_LOGS)
	@echo "check $(1)"
	@$(2) > $(CHECKS_LOGS)/$(1).log 2>&1; status=$$?; \
	    grep -h '^RESULT' $(CHECKS_LOGS)/$(1).log || echo "  no result; see $(CHECKS_LOGS)/$(1).log"; \
	    exit $$status
endef

.PHONY: checks checks-selftest check-scan_shift check-xstate check-xstate_rtl check-xstate_netlist check-seq_loop \
        check-barred_cells check-vt_mix check-clock_gating check-clocks check-utilization check-power check-power_split \
        check-ir_map

# ----------------------------------------------------------------------------
# Views for the checks
# ----------------------------------------------------------------------------

$(CHECKS_NETLIST): $(CHECKS_DEF) checks/write_netlist.tcl
	@mkdir -p $(dir $@)
	DEF_IN=$< NETLIST_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_PNR_RUN) checks/write_netlist.tcl > $@.log 2>&1 \
	    || (tail -5 $@.log; false)

$(CHECKS_CELL_MODELS): checks/cell_models.sh $(wildcard tb/models/fakeram*.sv)
	checks/cell_models.sh $(PLATFORM_DIR)/verilog/stdcell tb/models $(dir $@)

$(CHECKS_BUILD)/final.spef: $(CHECKS_DEF) checks/extract.tcl
	@mkdir -p $(dir $@)
	DEF_IN=$< SPEF_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_PNR_RUN) checks/extract.tcl > $@.log 2>&1 \
	    || (tail -5 $@.log; false)

# ----------------------------------------------------------------------------
# Scan and reset simulations
# ----------------------------------------------------------------------------

check-scan_shift: $(CHECKS_NETLIST) $(CHECKS_CELL_MODELS)
	$(call run_check,scan_shift,$(CHECKS_ENV) python3 checks/scan_shift.py --netlist $(CHECKS_NETLIST) \
	    --models $(CHECKS_CELL_MODELS) --work $(CHECKS_BUILD)/scan_shift)

check-xstate: check-xstate_rtl check-xstate_netlist

check-xstate_rtl: $(CHECKS_CELL_MODELS)
	$(call run_check,xstate_rtl,$(CHECKS_ENV) python3 checks/xstate.py --view rtl --design $(DESIGN_JSON) \
	    --models $(CHECKS_CELL_MODELS) --work $(CHECKS_BUILD)/xstate_rtl)

check-xstate_netlist: $(CHECKS_CELL_MODELS)
	$(call run_check,xstate_netlist,$(CHECKS_ENV) python3 checks/xstate.py --view $(CHECKS_SYNTH_NETLIST) \
	    --models $(CHECKS_CELL_MODELS) --work $(CHECKS_BUILD)/xstate_netlist)

# ----------------------------------------------------------------------------
# Bench of one-step loops
# ----------------------------------------------------------------------------

# An extra bench of both sign-off configurations, which sign-off runs under
# coverage and mutants only and not at a release. Here it runs on the RTL
# at the grade's period, which it takes as +period_ns.
SEQ_LOOP_BENCH        = tests/eco/seq_loop_tb.sv
SEQ_LOOP_TOP          = bpe_seq_loop_tb
SEQ_LOOP_PLUSARGS     = +test=seq_loops

check-seq_loop: $(CHECKS_CELL_MODELS)
	$(call run_check,seq_loop,$(CHECKS_ENV) python3 checks/seq_loop.py --design $(GRADE_DESIGN_$(GRADE)) \
	    --models $(CHECKS_CELL_MODELS) --bench $(SEQ_LOOP_BENCH) --top $(SEQ_LOOP_TOP) --plusargs "$(SEQ_LOOP_PLUSARGS)" \
	    --period-ps $(CHECKS_PERIOD_PS) --work $(CHECKS_BUILD)/seq_loop)

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

# The flow's barred list, against the netlist that the final stage writes
check-barred_cells:
	$(call run_check,barred_cells,python3 checks/barred_cells.py --netlist $(CHECKS_FINAL_NETLIST) --barred "$(DONT_USE)")

check-vt_mix:
	$(call run_check,vt_mix,$(CHECKS_ENV) DEF_IN=$(CHECKS_DEF) $(CHECK_PNR_RUN) checks/vt_mix.tcl)

check-clock_gating:
	$(call run_check,clock_gating,$(CHECKS_ENV) DEF_IN=$(CHECKS_DEF) $(CHECK_PNR_RUN) checks/clock_gating.tcl)

check-clocks: $(addprefix check-clock_tree_,$(CHECKS_CLOCK_RUNS))

# One corner and mode a run, named CORNER_MODE
check_mode = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))

check-clock_tree_%: $(CHECKS_SPEF)
	$(call run_check,clock_tree_$*,$(CHECKS_ENV) DEF_IN=$(CHECKS_DEF) CHECK_SPEF=$(CHECKS_SPEF) \
	    CHECK_CORNER=$(firstword $(subst _, ,$*)) CHECK_MODE=$(call check_mode,$*) \
	    CHECK_SDC=constraints/bpe_$(call check_mode,$*).sdc \
	    $(CHECK_PNR_RUN) checks/clock_tree.tcl)

# The ratio of routed to estimated clock slew at every tree pin, at SS,
# from which the tree's aim is derived (specification, section 4.5). The
# estimate is the tree builder's, on the saved tree.
CHECKS_SLEW_RATIO     = $(CHECKS_BUILD)/slew_ratio

.PHONY: clock-slew-ratio
clock-slew-ratio: $(CHECKS_SPEF)
	@mkdir -p $(CHECKS_SLEW_RATIO)
	ODB_IN=$(DB)/cts.odb DEF_OUT=$(CHECKS_SLEW_RATIO)/cts.def $(CHECK_PNR_RUN) flow/write_def.tcl \
	    > $(CHECKS_SLEW_RATIO)/cts.def.log 2>&1
	$(CHECKS_ENV) DEF_IN=$(CHECKS_SLEW_RATIO)/cts.def CHECK_CORNER=SS CHECK_SDC=constraints/bpe_func.sdc \
	    SLEWS_OUT=$(CHECKS_SLEW_RATIO)/estimate.txt $(CHECK_PNR_RUN) checks/clock_slews.tcl \
	    > $(CHECKS_SLEW_RATIO)/estimate.log 2>&1
	$(CHECKS_ENV) DEF_IN=$(CHECKS_DEF) CHECK_SPEF=$(CHECKS_SPEF) CHECK_CORNER=SS CHECK_SDC=constraints/bpe_func.sdc \
	    SLEWS_OUT=$(CHECKS_SLEW_RATIO)/routed.txt $(CHECK_PNR_RUN) checks/clock_slews.tcl \
	    > $(CHECKS_SLEW_RATIO)/routed.log 2>&1
	python3 checks/clock_slew_ratio.py --estimate $(CHECKS_SLEW_RATIO)/estimate.txt \
	    --routed $(CHECKS_SLEW_RATIO)/routed.txt | tee $(CHECKS_SLEW_RATIO)/ratio.txt

# The same check on the parasitics that the grade's last whole sign-off run
# extracted at each corner, so that the tree's figures can be read in both
# extractions
CHECKS_SIGNOFF_RC     = $(GRADE_SIGNOFF_$(GRADE))/parasitics

check-clock_signoff_rc_%:
	$(call run_check,clock_signoff_rc_$*,$(CHECKS_ENV) DEF_IN=$(CHECKS_DEF) \
	    CHECK_SPEF=$(CHECKS_SIGNOFF_RC)/$(firstword $(subst _, ,$*)).spef CHECK_LABEL=signoff_rc \
	    CHECK_CORNER=$(firstword $(subst _, ,$*)) CHECK_MODE=$(call check_mode,$*) \
	    CHECK_SDC=constraints/bpe_$(call check_mode,$*).sdc \
	    $(CHECK_PNR_RUN) checks/clock_tree.tcl)

# The floorplan check holds utilization to its planned window. It reads the
# placed layout, because fill and decap cells of the routed one count as
# cell area there. The make command is named through a variable, so that
# make -n prints this line rather than running it and writing the log.
CHECKS_FLOORPLAN      = $(MAKE) --no-print-directory floorplan-check

check-utilization:
	$(call run_check,utilization,$(CHECKS_FLOORPLAN) CHECK_DEF=$(CHECKS_PLACED_DEF) \
	    NUM_CORES=$(CHECK_THREADS) > $(CHECKS_LOGS)/floorplan_check.log 2>&1; \
	    checks/utilization.sh $(CHECKS_LOGS)/floorplan_check.log)

# ----------------------------------------------------------------------------
# Workload power and memory enables
# ----------------------------------------------------------------------------

# The memories' views are the sign-off copies without power groups. The
# bench runs at the grade's period, and the report rejects activity of
# another. The log holds each workload's window, clock gates and enable
# counts as well.
check-power: $(CHECKS_NETLIST) $(CHECKS_CELL_MODELS) $(MACRO_VIEWS) $(CHECKS_SPEF)
	$(call run_check,power,(for workload in $(CHECKS_WORKLOADS); do \
	    rm -f $(CHECKS_BUILD)/power/$$workload/power.json; \
	    $(CHECKS_ENV) python3 checks/workload_activity.py --netlist $(CHECKS_NETLIST) --models $(CHECKS_CELL_MODELS) \
	        --workload $$workload --period-ps $(CHECKS_PERIOD_PS) --work $(CHECKS_BUILD)/power/$$workload \
	    && $(CHECKS_ENV) DEF_IN=$(CHECKS_DEF) CHECK_SPEF=$(CHECKS_SPEF) CHECK_CORNER=TT \
	        CHECK_SDC=constraints/bpe_func.sdc CHECK_MACRO_LIBS="$(MACRO_VIEWS)" \
	        CHECK_ACTIVITY=$(CHECKS_BUILD)/power/$$workload/pins.saif \
	        CHECK_POWER_JSON=$(CHECKS_BUILD)/power/$$workload/power.json \
	        $(CHECK_PNR_RUN) checks/power.tcl > $(CHECKS_BUILD)/power/$$workload/power.log 2>&1; \
	    done; python3 checks/power_report.py --folder $(CHECKS_BUILD)/power --table $(CHECKS_BUILD)/power/table.rst \
	    --period-ps $(CHECKS_PERIOD_PS) --limits $(GRADE_LIMITS_$(GRADE)) $(CHECKS_POWER_RULES) \
	    --goals checks/power_goals.toml --grade $(GRADE)))

# Power of each workload by clock tree part, unit and threshold class, from
# the power check's activity. A gate closed for a whole window must leave
# its subtree still.
check-power_split: $(CHECKS_NETLIST) $(CHECKS_CELL_MODELS) $(MACRO_VIEWS) $(CHECKS_SPEF)
	$(call run_check,power_split,(for workload in $(CHECKS_WORKLOADS); do \
	    mkdir -p $(CHECKS_BUILD)/power/$$workload/split; rm -f $(CHECKS_BUILD)/power/$$workload/split/*; \
	    test -f $(CHECKS_BUILD)/power/$$workload/pins.saif || { echo "no activity of $$workload from the power check"; exit 1; }; \
	    $(CHECKS_ENV) DEF_IN=$(CHECKS_DEF) CHECK_SPEF=$(CHECKS_SPEF) CHECK_CORNER=TT \
	        CHECK_SDC=constraints/bpe_func.sdc CHECK_MACRO_LIBS="$(MACRO_VIEWS)" \
	        CHECK_ACTIVITY=$(CHECKS_BUILD)/power/$$workload/pins.saif \
	        CHECK_POWER_JSON=$(CHECKS_BUILD)/power/$$workload/split/power.json \
	        CHECK_POWER_CELLS=$(CHECKS_BUILD)/power/$$workload/split/cells.txt \
	        $(CHECK_PNR_RUN) checks/power_split.tcl > $(CHECKS_BUILD)/power/$$workload/split/power.log 2>&1 || exit 1; \
	    done; python3 checks/power_split.py --netlist $(CHECKS_NETLIST) --folder $(CHECKS_BUILD)/power \
	    --title "$(POWER_SPLIT_TITLE)" --output $(CHECKS_BUILD)/power/split.rst))

# ----------------------------------------------------------------------------
# IR map
# ----------------------------------------------------------------------------

# Drawn from the drop files of the grade's last whole sign-off run
check-ir_map:
	$(call run_check,ir_map,python3 checks/ir_map.py --folder $(CHECKS_IR_FOLDER) --def $(CHECKS_DEF) \
	    --config $(GRADE_CONFIG_$(GRADE)) --output $(CHECKS_BUILD)/ir/ir_map.png)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

checks:
	@rm -rf $(CHECKS_LOGS)
	@echo "checks on $(CHECKS_DEF) at the $(GRADE) grade, clk $(CHECKS_PERIOD_PS) ps"
	@for name in $(CHECKS_NAMES); do $(MAKE) --no-print-directory check-$$name || true; done
	@python3 checks/summary.py $(CHECKS_LOGS) $(CHECKS_NAMES)

# Each check must fail once on a bad input made from the current views.
checks-selftest: $(CHECKS_NETLIST) $(CHECKS_CELL_MODELS) $(CHECKS_SPEF)
	$(CHECKS_ENV) checks/tests/run.sh $(CHECKS_DEF) $(CHECKS_PLACED_DEF) $(CHECKS_NETLIST) $(CHECKS_SYNTH_NETLIST) \
	    "$(CHECKS_SPEF)" $(CHECKS_BUILD)/selftest $(HANDOFF) $(CHECKS_FINAL_NETLIST) "$(DONT_USE)" \
	    $(GRADE_DESIGN_$(GRADE)) $(GRADE_DESIGN_base) $(GRADE_DESIGN_g12) $(GRADE_PERIOD_g12) \
	    $(GRADE_DESIGN_l4) $(GRADE_PERIOD_base) $(GRADE_CONFIG_$(GRADE))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every grade of the size is signed off, each in its own folder, then
# checked, and the hand-off views are written and read back. The three-lane
# size then does the same for the four-lane derivative, whose layout was
# built beside its own (layouts in the Makefile). SIGNOFF OPEN, with every
# miss on the pending list, passes like SIGNOFF PASS. Every step runs after
# a failed one. Each is a make of its own, so that make -n runs none of them.
SIGNOFF_FLAGS        ?=

.PHONY: $(addprefix signoff-,$(GRADES)) signoff-size
signoff:
	@status=0; \
	    $(MAKE) --no-print-directory signoff-size || status=1; \
	    $(if $(filter l3,$(SIZE)),$(SIZE_MAKE)l4 signoff-size || status=1;) \
	    exit $$status

signoff-size: final macro-views bumps-check
	@status=0; \
	    for grade in $(GRADES); do $(MAKE) --no-print-directory signoff-$$grade || status=1; done; \
	    for grade in $(GRADES); do $(MAKE) --no-print-directory checks GRADE=$$grade || status=1; done; \
	    $(MAKE) --no-print-directory handoff || status=1; \
	    exit $$status

$(addprefix signoff-,$(GRADES)): signoff-%:
	signoff run $(GRADE_CONFIG_$*) --out $(GRADE_SIGNOFF_$*) $(SIGNOFF_FLAGS)

include checks/paths.mk
-include checks/ir_estimate.mk
