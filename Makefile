# ============================================================================
# Makefile   Checks, benches and layout stages of the bpe block
# ============================================================================

DESIGN        := bpe
DESIGN_JSON   ?= design.json
BUILD         ?= build/$(DESIGN)
NUM_CORES     ?= 8
SYNTH_EFFORT  ?= medium
LANES         ?= 3

include tools/tools.mk

RTL_FILES      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CONSTRAINTS    = $(wildcard constraints/*.sdc)
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
MACRO_NAMES    = fakeram7_256x32 fakeram7_128x64 fakeram_256x128

BUILD_PATH     = $(abspath $(BUILD))
RESULTS        = $(BUILD_PATH)/orfs/results/asap7/$(DESIGN)/base
LOGS           = $(BUILD_PATH)/orfs/logs/asap7/$(DESIGN)/base
DB             = $(BUILD)/db
STAMPS         = $(BUILD)/stamps
STAGE          = flow/stage.sh

# DFFHQx4 has no scan twin. Scan cells and clock gates are placed by the
# scan step and the RTL alone.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD_PATH)/orfs \
                 BPE_BUILD=$(BUILD_PATH) NUM_CORES=$(NUM_CORES) TABLE_LANES=$(LANES) \
                 DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOL_VARS)

FLOW_SETTINGS  = flow/config.mk =NUM_CORES=$(NUM_CORES) =LANES=$(LANES) \
                 =DIE_WIDTH_UM=$(DIE_WIDTH_UM) =DIE_HEIGHT_UM=$(DIE_HEIGHT_UM)

.PHONY: all rtl-check synth floorplan scan-swap global-place scan-stitch place \
        cts route final signoff early bench bench-lanes4 model ci-flow floorplan-check clean

all: place

# ----------------------------------------------------------------------------
# Source checks and benches
# ----------------------------------------------------------------------------

# Memory models: the kit's for the table and payload memories, and the
# project's own for the program memory, of which the kit ships an empty stub.
LINT_MODELS    = $(PLATFORM_DIR)/verilog/fakeram7_256x32.sv $(PLATFORM_DIR)/verilog/fakeram_256x128.v \
                 $(filter-out $(RTL_FILES),$(firstword $(wildcard rtl/fakeram7_128x64.sv) $(PLATFORM_DIR)/verilog/fakeram7_128x64.sv))
CELL_MODEL     = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LIB_VIEWS      = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
                 $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The kit's cell models have no timescale and a specify block.
rtl-check:
	verilator --lint-only -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(DESIGN) \
	    -v $(CELL_MODEL) $(LINT_MODELS) $(RTL_FILES)
	yosys -q -p 'read_liberty -lib $(LIB_VIEWS); read_slang --top $(DESIGN) $(RTL_FILES); hierarchy -check -top $(DESIGN)'

bench:
	tb/run.sh

bench-lanes4:
	tb/run.sh LANES=4

model:
	python3 -m pytest -q model/tests

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	@mkdir -p $(BUILD)/synth
	@$(STAGE) $(STAMPS)/synth.stamp $(RESULTS)/1_synth.odb \
	    $(DESIGN_JSON) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk \
	    =SYNTH_EFFORT=$(SYNTH_EFFORT) =LANES=$(LANES) -- \
	    $(MAKE) --no-print-directory do-synth

.PHONY: do-synth
do-synth:
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(BUILD)/synth LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	MACRO_LIBS="$(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)" \
	RTL_FILES="$(RTL_FILES)" SYNTH_LANES=$(LANES) SYNTH_SDC=constraints/bpe_func.sdc SCAN_EN_FREE=1 \
	SYNTH_EFFORT=$(SYNTH_EFFORT) NUM_CORES=$(NUM_CORES) \
	$(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; false)
	$(ORFS) do-yosys do-1_synth > $(BUILD)/synth/orfs.log 2>&1 || (tail -30 $(BUILD)/synth/orfs.log; false)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage starts from the database that the stage before saved in $(DB).

floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan.stamp $(DB)/floorplan.odb \
	    $(STAMPS)/synth.stamp $(FLOW_SETTINGS) \
	    flow/outline.tcl flow/notch.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/bumps.tcl -- \
	    $(MAKE) --no-print-directory do-floorplan

.PHONY: do-floorplan
do-floorplan:
	@mkdir -p $(DB)
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn
	cp $(RESULTS)/2_4_floorplan_pdn.odb $(DB)/floorplan.odb
	$(MAKE) --no-print-directory def STAGE_DB=floorplan
	ODB_IN=$(DB)/floorplan.odb BUMPS_OUT=$(DB)/bumps.toml $(PNR_RUN) flow/bumps.tcl > $(DB)/bumps.log 2>&1 \
	    || (tail -5 $(DB)/bumps.log; false)

scan-swap: floorplan
	@$(STAGE) $(STAMPS)/scan_swap.stamp $(DB)/scan_swap.odb \
	    $(STAMPS)/floorplan.stamp flow/scan_swap.tcl -- \
	    $(MAKE) --no-print-directory do-scan-swap

.PHONY: do-scan-swap
do-scan-swap:
	cp $(DB)/floorplan.odb $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=2_5_scan_swap
	cp $(RESULTS)/2_5_floorplan_scan.odb $(DB)/scan_swap.odb

global-place: scan-swap
	@$(STAGE) $(STAMPS)/global_place.stamp $(DB)/global_place.odb \
	    $(STAMPS)/scan_swap.stamp $(FLOW_SETTINGS) flow/pins.tcl -- \
	    $(MAKE) --no-print-directory do-global-place

.PHONY: do-global-place
do-global-place:
	cp $(DB)/scan_swap.odb $(RESULTS)/2_floorplan.odb
	$(ORFS) do-2_floorplan.sdc do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(DB)/global_place.odb

scan-stitch: global-place
	@$(STAGE) $(STAMPS)/scan_stitch.stamp $(DB)/scan_stitch.odb \
	    $(STAMPS)/global_place.stamp flow/scan_stitch.tcl -- \
	    $(MAKE) --no-print-directory do-scan-stitch

.PHONY: do-scan-stitch
do-scan-stitch:
	cp $(DB)/global_place.odb $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_3_scan_stitch
	cp $(RESULTS)/3_3_place_gp_scan.odb $(DB)/scan_stitch.odb
	$(MAKE) --no-print-directory def STAGE_DB=scan_stitch

place: scan-stitch
	@$(STAGE) $(STAMPS)/place.stamp $(DB)/place.odb \
	    $(STAMPS)/scan_stitch.stamp $(FLOW_SETTINGS) flow/place_repair.tcl -- \
	    $(MAKE) --no-print-directory do-place

.PHONY: do-place
do-place:
	cp $(DB)/scan_stitch.odb $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp
	cp $(RESULTS)/3_5_place_dp.odb $(DB)/place.odb
	$(MAKE) --no-print-directory def STAGE_DB=place

# Clock tree, routing, final views and the full sign-off run follow the same
# pattern and start from $(DB)/place.odb.
cts route final signoff:
	@echo "$@: not part of the flow yet" >&2; false

# A DEF beside a saved database, for the open tools and the checks
.PHONY: def
def:
	ODB_IN=$(DB)/$(STAGE_DB).odb DEF_OUT=$(DB)/$(STAGE_DB).def $(PNR_RUN) flow/write_def.tcl > $(DB)/$(STAGE_DB).def.log 2>&1

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

floorplan-check:
	DEF_IN=$(CHECK_DEF) FLOW_CONFIG=flow/config.mk LANES=$(LANES) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/check_floorplan.tcl

CHECK_DB      ?= place
CHECK_DEF     ?= $(DB)/$(CHECK_DB).def

# The design check times the stitched database in both sign-off modes. An
# SDC line whose object list matches nothing is only a warning of the timer,
# so the logs are searched for those.
ci-flow: scan-stitch
	$(MAKE) --no-print-directory floorplan-check CHECK_DB=scan_stitch
	for mode in func scan_shift; do \
	    ODB_IN=$(BUILD_PATH)/db/scan_stitch.odb CHECK_MODE=$$mode PROJECT_DIR=$(CURDIR) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_design.tcl RUN_LOG_NAME_STEM=ci_design_$$mode || exit 1; \
	done
	! grep -E 'STA-[0-9]+.*(not found|matches no|no objects)' $(LOGS)/ci_design_func.log $(LOGS)/ci_design_scan_shift.log

early: place
	signoff run signoff/bpe.toml --early $(DB)/place.def

clean:
	rm -rf $(BUILD)

# Project checks beyond the sign-off command
-include checks/checks.mk
