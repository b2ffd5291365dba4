# ============================================================================
# eco.mk   Equivalence of the ECO netlists with the patched RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

# The job of equiv.mk without hints. The stages of the release synthesis
# describe the old sequencer and led the search astray: the edited netlist
# got no answer in 13 minutes with them and was proved in 40 s without.
define ECO_EQUIV_JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/$(DESIGN).v', 'inputs/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(call equiv_list,$(EQUIV_LIBS))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(call equiv_list,$(EQUIV_CLOCKS))]
control_rule: off
constants: {scan_en: 0}
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The edited netlist of eco-netlist must pass (exit 0), and the same proof
# must not pass on the unedited start netlist. The checker ends that one
# with exit 2 (differences at the program memory pins, but no trace) rather
# than exit 1, so either counts. Exit 3 to 5 mean that it could not run,
# and fail the check.
ECO_EQUIV_DIR  ?= $(shell realpath -m $(ECO_BUILD))/equiv_edit

define eco_equiv_inputs
	rm -rf $(ECO_EQUIV_DIR)/$(1)
	mkdir -p $(ECO_EQUIV_DIR)/$(1)/inputs
	$(EQUIV_REF) --remove-port scan_out --findings $(ECO_EQUIV_DIR)/$(1)/findings.txt \
	    -o $(ECO_EQUIV_DIR)/$(1)/inputs/ref.v $(ECO_RTL_FILES) \
	    > $(ECO_EQUIV_DIR)/$(1)/ref.log 2>&1 || (cat $(ECO_EQUIV_DIR)/$(1)/ref.log; false)
	cp $(2) $(ECO_EQUIV_DIR)/$(1)/inputs/$(DESIGN).v
	printf '%s\n' "$$JOB_TEXT" > $(ECO_EQUIV_DIR)/$(1)/job.yaml
endef

ECO_EQUIV_FAILS = cd $(1) && start=$$(date +%s) && status=0 && \
                  { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
                  tail -5 eqcheck.out && \
                  echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s, log in $(1)" && \
                  test $$status -eq 1 -o $$status -eq 2

.PHONY: eco-equiv eco-equiv-edit eco-equiv-start
.NOTPARALLEL: eco-equiv

eco-equiv-edit eco-equiv-start: export JOB_TEXT = $(ECO_EQUIV_JOB)

eco-equiv: eco-equiv-edit eco-equiv-start

eco-equiv-edit: eco-rtl eco-netlist
	$(call eco_equiv_inputs,edit,$(ECO_NETLIST)/$(DESIGN)_equiv.v)
	@$(call EQUIV_RUN,$(ECO_EQUIV_DIR)/edit,$@)

eco-equiv-start: eco-rtl eco-netlist-start
	$(call eco_equiv_inputs,start,$(ECO_NETLIST)/start/$(DESIGN)_equiv.v)
	@$(call ECO_EQUIV_FAILS,$(ECO_EQUIV_DIR)/start,$@)
