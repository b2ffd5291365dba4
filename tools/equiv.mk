# ============================================================================
# equiv.mk   Equivalence of the netlists with the RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

EQUIV_NETLIST  ?= $(BUILD)/synth/$(DESIGN).v
EQUIV_STAGES   ?= $(BUILD)/synth/stages
EQUIV_DB       ?= $(BUILD)/db/scan_stitch.odb
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 1800

EQUIV_CLOCKS    = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))

# The checker refuses a path through a link, and build/ is one, so the
# checks run in the real folder behind it. Each check keeps its inputs one
# folder below the folder that it runs in, as the checker requires.
EQUIV_DIR      ?= $(shell realpath -m $(dir $(BUILD)))/equiv/$(notdir $(BUILD))

# The same slow-corner libraries as synthesis, and the macros, which have
# no function and so are compared at their pins.
EQUIV_LIBS      = $(foreach vt,R L SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                      AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                      OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                      SEQ_$(vt)VT_SS_nldm_220123.lib)) \
                  $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

comma          := ,
equiv_list      = $(subst ' ','$(comma) ',$(strip $(patsubst %,'%',$(1))))

# The RTL reads past the end of config_word in bpe_regs, which gives x, so
# the reference holds x and golden_x is dont_care. Both clocks are listed,
# which needs control_rule off, so glitches and clock crossings stay
# unchecked here. Scan shift is held off.
define EQUIV_JOB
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
hints: ['inputs/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef

# ----------------------------------------------------------------------------
# Netlist of the stitched layout
# ----------------------------------------------------------------------------

# The full netlist is kept beside the check. The copy that is checked loses
# the scan outputs, which the RTL ties low, and the tap cells, which have no
# pins and no timing view.
define EQUIV_LAYOUT_TCL
read_db $$::env(ODB_IN)
write_verilog $$::env(NETLIST_OUT)

foreach port [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$$port getName]]} {
        odb::dbBTerm_destroy $$port
    }
}
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $$::env(NETLIST_COPY)
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

EQUIV_REF       = $(SYNTH_EXE) ref --top $(DESIGN) $(addprefix -D ,$(RTL_DEFINES)) --threads $(EQUIV_THREADS) \
                  $(addprefix --lib ,$(EQUIV_LIBS))

# Only exit 0 passes. The checker ends with 2 when it finds no answer
# within its budget, which can hide a real difference.
EQUIV_RUN       = cd $(1) && start=$$(date +%s) && status=0 && \
                  { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
                  tail -5 eqcheck.out && \
                  echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s, log in $(1)" && \
                  test $$status -eq 0

.PHONY: equiv equiv-synth equiv-layout
.NOTPARALLEL: equiv

equiv-synth equiv-layout: export JOB_TEXT = $(EQUIV_JOB)
equiv-layout: export NETLIST_TCL = $(EQUIV_LAYOUT_TCL)

equiv: equiv-synth equiv-layout

# Synthesized netlist, with every port of the RTL
equiv-synth: $(EQUIV_NETLIST) $(EQUIV_STAGES)
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/inputs
	$(EQUIV_REF) --findings $(EQUIV_DIR)/synth/findings.txt -o $(EQUIV_DIR)/synth/inputs/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/synth/ref.log 2>&1 || (cat $(EQUIV_DIR)/synth/ref.log; false)
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/synth/inputs/$(DESIGN).v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/synth/inputs/stages
	printf '%s\n' "$$JOB_TEXT" > $(EQUIV_DIR)/synth/job.yaml
	@$(call EQUIV_RUN,$(EQUIV_DIR)/synth,$@)

# Stitched layout, without the scan outputs on either side
equiv-layout: $(EQUIV_DB) $(EQUIV_STAGES)
	rm -rf $(EQUIV_DIR)/layout
	mkdir -p $(EQUIV_DIR)/layout/inputs
	$(EQUIV_REF) --remove-port scan_out --findings $(EQUIV_DIR)/layout/findings.txt \
	    -o $(EQUIV_DIR)/layout/inputs/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/layout/ref.log 2>&1 || (cat $(EQUIV_DIR)/layout/ref.log; false)
	printf '%s\n' "$$NETLIST_TCL" > $(EQUIV_DIR)/layout/netlist.tcl
	ODB_IN=$(abspath $(EQUIV_DB)) NETLIST_OUT=$(EQUIV_DIR)/layout/$(DESIGN)_scan_stitch.v \
	NETLIST_COPY=$(EQUIV_DIR)/layout/inputs/$(DESIGN).v \
	$(PNR_EXE) -exit -no_init -threads $(EQUIV_THREADS) $(EQUIV_DIR)/layout/netlist.tcl \
	    > $(EQUIV_DIR)/layout/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/layout/netlist.log; false)
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/layout/inputs/stages
	printf '%s\n' "$$JOB_TEXT" > $(EQUIV_DIR)/layout/job.yaml
	@$(call EQUIV_RUN,$(EQUIV_DIR)/layout,$@)
