# ============================================================================
# paths.mk   Worst path report of the routed layout
# ============================================================================

PATHS_BUILD      ?= $(CHECKS_BUILD)
PATHS_FOLDER      = $(PATHS_BUILD)/paths
PATHS_SPEF_SS    ?= $(CHECKS_SPEF)
PATHS_SPEF_FF    ?= $(CHECKS_SPEF)

.PHONY: check-paths

# One corner and mode a run: setup at SS, hold at FF
paths_run = { $(CHECKS_ENV) DEF_IN=$(CHECKS_DEF) CHECK_SPEF=$(PATHS_SPEF_$(1)) CHECK_CORNER=$(1) CHECK_MODE=$(2) \
            CHECK_SDC=constraints/bpe_$(2).sdc PATHS_OUT=$(PATHS_FOLDER)/$(1)_$(2).tsv \
            $(CHECK_PNR_RUN) checks/paths.tcl > $(PATHS_FOLDER)/$(1)_$(2).log 2>&1 \
            || { echo "fault: the $(1) $(2) run failed"; tail -5 $(PATHS_FOLDER)/$(1)_$(2).log; false; }; }

check-paths: $(sort $(PATHS_SPEF_SS) $(PATHS_SPEF_FF))
	@rm -rf $(PATHS_FOLDER)
	@mkdir -p $(PATHS_FOLDER)
	$(call run_check,paths,{ $(call paths_run,SS,func) && $(call paths_run,FF,func) \
	    && $(call paths_run,SS,scan_shift) && $(call paths_run,FF,scan_shift) \
	    && PATHS_REPORT=$(PATHS_FOLDER)/report.txt PATHS_DEF=$(CHECKS_DEF) \
	    PATHS_SPEF_SS="$(or $(PATHS_SPEF_SS),placement estimate)" \
	    PATHS_SPEF_FF="$(or $(PATHS_SPEF_FF),placement estimate)" tclsh checks/paths.tcl; })
