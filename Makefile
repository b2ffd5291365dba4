# ============================================================================
# Makefile   Checks, benches and layout stages of the bpe block
# ============================================================================

DESIGN        := bpe
NUM_CORES     ?= 8
SYNTH_EFFORT  ?= medium

# The block is built at two sizes, each from its own design description and
# in its own build folder: l3, three table lanes, the released layout and
# the default, and l4, the four-lane derivative (specification, section 13).
# The design description's defines select the lane count, which synthesis
# and the benches read from it (BPE_LANES, 3 where it is not defined).
SIZE          ?= l3
SIZES          = l3 l4
SIZE_DESIGN_l3 = design.json
SIZE_DESIGN_l4 = design_l4.json
SIZE_BUILD_l3  = build/$(DESIGN)
SIZE_BUILD_l4  = build/$(DESIGN)_l4
ifeq ($(filter $(SIZE),$(SIZES)),)
$(error SIZE must be one of $(SIZES), not '$(SIZE)')
endif
DESIGN_JSON   ?= $(SIZE_DESIGN_$(SIZE))
BUILD         ?= $(SIZE_BUILD_$(SIZE))

RTL_DEFINES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_JSON))
LANES         := $(or $(patsubst BPE_LANES=%,%,$(filter BPE_LANES=%,$(RTL_DEFINES))),3)

# The constraints take the speed grade from the core clock's period in ps.
# The three-lane layout is built at the faster grade and signed off at both;
# the four-lane one is built and signed off at the base grade.
SIZE_PERIOD_l3 = 833.3
SIZE_PERIOD_l4 = 888.9
export CLK_PERIOD_PS ?= $(SIZE_PERIOD_$(SIZE))

# Each size has its own outline (specification, section 8).
SIZE_DIE_l3    = 258.768 162.000
SIZE_DIE_l4    = 269.568 168.480
export DIE_WIDTH_UM  ?= $(word 1,$(SIZE_DIE_$(SIZE)))
export DIE_HEIGHT_UM ?= $(word 2,$(SIZE_DIE_$(SIZE)))

# The four-lane derivative's program memory stands wholly east of the
# quarter line (flow/macros.tcl, specification section 8).
SIZE_PROGRAM_EAST_l3 = 0
SIZE_PROGRAM_EAST_l4 = 1
PROGRAM_EAST  ?= $(SIZE_PROGRAM_EAST_$(SIZE))

# T3's row and logic may stand in the long leg (flow/macros.tcl).
SIZE_T3_EAST_l3 = 0
SIZE_T3_EAST_l4 = 1
T3_EAST       ?= $(SIZE_T3_EAST_$(SIZE))

# Pitch of the M5 straps in um, 5.4 where it is empty (flow/pdn.tcl)
SIZE_PDN_M5_PITCH_l3 =
SIZE_PDN_M5_PITCH_l4 = 10.8
PDN_M5_PITCH  ?= $(SIZE_PDN_M5_PITCH_$(SIZE))

# The derivative's rails reach M5 through M3 and M4 straps (flow/pdn.tcl).
# The three-lane die keeps its via stacks from the rails to every M5
# strap: under its 12 bumps the placed drop estimate at 833.3 ps was 2.17%
# on VSS with the derivative's grid and 2.20% with M5 straps at 5.4 um fed
# through the rail straps, over the 1.8% that leaves room for the
# estimate's low reading (specification 13.4).
SIZE_PDN_RAIL_STRAPS_l3 = 0
SIZE_PDN_RAIL_STRAPS_l4 = 1
PDN_RAIL_STRAPS ?= $(SIZE_PDN_RAIL_STRAPS_$(SIZE))

# Global placement may hold the register file in a box, x0 y0 x1 y1 in um
# (flow/place_pre.tcl). None is set.
RF_CLUSTER_BOX ?=

# Global placement may hold the CRC funnel in a box, x0 y0 x1 y1 in um
# (flow/place_pre.tcl). None is set: with the three-lane funnel held by the
# stream pins (8 12 28 32) the placer moved LA to the long leg, and the
# T1 to LA class missed setup by 78.7 ps after routing (run p4d).
SIZE_FUNNEL_BOX_l3 =
SIZE_FUNNEL_BOX_l4 =
FUNNEL_BOX    ?= $(SIZE_FUNNEL_BOX_$(SIZE))

include tools/tools.mk
include tools/layout.mk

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

# The barred list of synthesis and of every layout step that sizes or adds
# cells. DFFHQx4 has no scan twin. Scan cells and clock gates are placed by
# the scan step and the RTL alone. The small x1p and xp cells are barred by
# the platform to ease routing (specification, Floorplan).
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD_PATH)/orfs \
                 BPE_BUILD=$(BUILD_PATH) NUM_CORES=$(NUM_CORES) TABLE_LANES=$(LANES) PROGRAM_EAST=$(PROGRAM_EAST) T3_EAST=$(T3_EAST) PDN_M5_PITCH=$(PDN_M5_PITCH) PDN_RAIL_STRAPS=$(PDN_RAIL_STRAPS) RF_CLUSTER_BOX="$(RF_CLUSTER_BOX)" FUNNEL_BOX="$(FUNNEL_BOX)" \
                 DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOL_VARS)

FLOW_SETTINGS  = flow/config.mk tools/tools.mk tools/layout.mk tools/layout_hook.tcl =NUM_CORES=$(NUM_CORES) =LANES=$(LANES) =CLK_PERIOD_PS=$(CLK_PERIOD_PS) \
                 =DIE_WIDTH_UM=$(DIE_WIDTH_UM) =DIE_HEIGHT_UM=$(DIE_HEIGHT_UM) "=RF_CLUSTER_BOX=$(RF_CLUSTER_BOX)" =PROGRAM_EAST=$(PROGRAM_EAST) =T3_EAST=$(T3_EAST) =PDN_M5_PITCH=$(PDN_M5_PITCH) =PDN_RAIL_STRAPS=$(PDN_RAIL_STRAPS)

.PHONY: all rtl-check synth floorplan scan-swap global-place scan-stitch place \
        cts global-route route eco final pictures macro-views signoff \
        early bench bench-lanes4 model ci ci-flow floorplan-check clean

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

# The locked bench script sets LANES in a copy of the top, which now takes
# its default from a define, so the derivative's bench runs under its own
# sign-off configuration, which passes the design description's defines.
bench-lanes4:
	signoff run $(GRADE_CONFIG_l4) --only design,bench --out $(SIZE_BUILD_l4)/bench

# Host port cases around resets and idle, on the whole top. Every host and
# stream output is compared cycle by cycle with the same stimulus on the RTL
# of a reference commit (release 3.0, before the host port had a clock
# gate). The self-test gives the bench a gate enable without its response
# term and expects it to fail.
HOST_BENCH_REFERENCE ?= b63e4ce
HOST_BENCH_WORK       = $(BUILD)/host_bench

.PHONY: host-bench host-bench-selftest
host-bench:
	CHECK_SIM_RUN='$(CHECK_SIM_RUN)' python3 tests/host/host_bench.py --design $(DESIGN_JSON) \
	    --reference $(HOST_BENCH_REFERENCE) --work $(HOST_BENCH_WORK)

host-bench-selftest:
	CHECK_SIM_RUN='$(CHECK_SIM_RUN)' tests/host/host_bench_bad.sh $(DESIGN_JSON) $(HOST_BENCH_REFERENCE) \
	    $(HOST_BENCH_WORK)_bad

model:
	python3 -m pytest -q model/tests

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	@mkdir -p $(BUILD)/synth
	@$(STAGE) $(STAMPS)/synth.stamp $(RESULTS)/1_synth.odb \
	    $(DESIGN_JSON) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk \
	    =SYNTH_EFFORT=$(SYNTH_EFFORT) =LANES=$(LANES) =CLK_PERIOD_PS=$(CLK_PERIOD_PS) "=DONT_USE=$(DONT_USE)" -- \
	    $(MAKE) --no-print-directory do-synth

.PHONY: do-synth
do-synth:
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(BUILD)/synth LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	MACRO_LIBS="$(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)" \
	RTL_FILES="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=constraints/bpe_func.sdc SCAN_EN_FREE=1 \
	SYNTH_EFFORT=$(SYNTH_EFFORT) NUM_CORES=$(NUM_CORES) SYNTH_DONT_USE="$(DONT_USE)" \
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
	    $(STAMPS)/scan_swap.stamp $(FLOW_SETTINGS) $(if $(FUNNEL_BOX),"=FUNNEL_BOX=$(FUNNEL_BOX)") flow/pins.tcl flow/place_pre.tcl flow/place_post.tcl -- \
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

cts: place
	@$(STAGE) $(STAMPS)/cts.stamp $(DB)/cts.odb \
	    $(STAMPS)/place.stamp $(FLOW_SETTINGS) $(CONSTRAINTS) \
	    flow/cts_pre.tcl flow/cts_post.tcl flow/clock_report.tcl flow/clock_slew.tcl -- \
	    $(MAKE) --no-print-directory do-cts

.PHONY: do-cts
do-cts:
	cp $(DB)/place.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	cp $(RESULTS)/4_cts.odb $(DB)/cts.odb
	cp $(RESULTS)/4_cts.sdc $(DB)/cts.sdc

global-route: cts
	@$(STAGE) $(STAMPS)/global_route.stamp $(DB)/global_route.odb \
	    $(STAMPS)/cts.stamp $(FLOW_SETTINGS) flow/grt_pre.tcl -- \
	    $(MAKE) --no-print-directory do-global-route

.PHONY: do-global-route
do-global-route:
	cp $(DB)/cts.odb $(RESULTS)/4_cts.odb
	cp $(DB)/cts.sdc $(RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(DB)/global_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(DB)/global_route.sdc

route: global-route
	@$(STAGE) $(STAMPS)/route.stamp $(DB)/route.odb \
	    $(STAMPS)/global_route.stamp $(FLOW_SETTINGS) -- \
	    $(MAKE) --no-print-directory do-route

.PHONY: do-route
do-route:
	cp $(DB)/global_route.odb $(RESULTS)/5_1_grt.odb
	cp $(DB)/global_route.sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(DB)/route.odb

eco: route
	@$(STAGE) $(STAMPS)/eco.stamp $(DB)/eco.odb \
	    $(STAMPS)/route.stamp $(FLOW_SETTINGS) flow/eco.tcl flow/vt_recover.tcl flow/clock_report.tcl flow/grt_pre.tcl flow/clock_slew.tcl -- \
	    $(MAKE) --no-print-directory do-eco

.PHONY: do-eco
do-eco:
	cp $(DB)/route.odb $(RESULTS)/5_2_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $(DB)/eco.odb

# Fill, the final database and DEF with parasitics and reports, and the GDS
# merged by the open tools with the platform's layer map and written again
# without time stamps.
final: eco
	@$(STAGE) $(STAMPS)/final.stamp $(DB)/final.gds \
	    $(STAMPS)/eco.stamp $(FLOW_SETTINGS) flow/final_post.tcl flow/clock_report.tcl flow/final_gds.py -- \
	    $(MAKE) --no-print-directory do-final

.PHONY: do-final
do-final:
	cp $(DB)/eco.odb $(RESULTS)/5_2_route.odb
	cp $(DB)/global_route.sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.odb $(DB)/final.odb
	cp $(RESULTS)/6_final.def $(DB)/final.def
	cp $(RESULTS)/6_final.v $(DB)/final.v
	$(or $(PYTHON_EXE),python3) flow/final_gds.py $(RESULTS)/6_final.gds $(DB)/final.gds

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# The one layout is signed off at two grades, each with its clk period in
# ps, sign-off configuration and folder, and design description. The data
# transition limit is derived in constraints/clocks.sdc and repeated here
# for the read-back of the constraints views.
# The four-lane derivative is signed off at the base grade alone, under its
# own configuration (grade l4).
SIZE_GRADES_l3         = base g12
SIZE_GRADES_l4         = l4
GRADES                 = $(SIZE_GRADES_$(SIZE))
GRADE_PERIOD_base      = 888.9
GRADE_PERIOD_g12       = 833.3
GRADE_PERIOD_l4        = 888.9
GRADE_TRANSITION_base  = 220
GRADE_TRANSITION_g12   = 208
GRADE_TRANSITION_l4    = 220
GRADE_CONFIG_base      = signoff/bpe.toml
GRADE_CONFIG_g12       = signoff/bpe_g12.toml
GRADE_CONFIG_l4        = signoff/bpe_l4.toml
GRADE_SIGNOFF_base     = build/signoff/bpe
GRADE_SIGNOFF_g12      = build/signoff/bpe_g12
GRADE_SIGNOFF_l4       = build/signoff/bpe_l4
GRADE_DESIGN_base      = design.json
GRADE_DESIGN_g12       = design_g12.json
GRADE_DESIGN_l4        = design_l4.json
GRADE_LIMITS_base      = signoff/bpe.limits.toml
GRADE_LIMITS_g12       = signoff/bpe_g12.limits.toml
GRADE_LIMITS_l4        = signoff/bpe_l4.limits.toml

# The fastest grade of the size, whose transition limits the timing views
# take
FAST_GRADE             = $(lastword $(GRADES))

# A make of the other size. The size's period and outline are exported, so
# they are taken out of the environment first.
SIZE_MAKE              = env -u CLK_PERIOD_PS -u DIE_WIDTH_UM -u DIE_HEIGHT_UM $(MAKE) --no-print-directory SIZE=

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One layout gives one GDS, netlist, abstract and set of timing views. The
# constraints are written for each grade in both modes. The four-lane
# derivative's base-grade constraints take the base grade's names in its
# own folder.
HANDOFF          = $(BUILD)/handoff
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func scan_shift
HANDOFF_SDC_base = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/bpe_$(mode).sdc)
HANDOFF_SDC_g12  = $(if $(filter g12,$(GRADES)),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/bpe_g12_$(mode).sdc))
HANDOFF_VIEWS    = $(HANDOFF)/bpe.gds $(HANDOFF)/bpe.v $(HANDOFF)/bpe.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bpe_$(corner).lib $(HANDOFF)/bpe_$(corner).spef) \
                   $(HANDOFF_SDC_base) $(HANDOFF_SDC_g12)
HANDOFF_RUN      = PLATFORM_DIR=$(PLATFORM_DIR) ODB_IN=$(DB)/final.odb HANDOFF_DIR=$(HANDOFF) $(PNR_RUN) flow/handoff.tcl
HANDOFF_PYTHON   = $(or $(PYTHON_EXE),python3)
HANDOFF_LAYERS   = $(PLATFORM_DIR)/KLayout/asap7.lyp

# Runs the command that writes a view, and keeps the command and its log
# beside the view for the release list
define handoff_write
	@mkdir -p $(HANDOFF)/logs
	@echo '$(2)' > $(HANDOFF)/logs/$(notdir $(1)).cmd
	$(2) > $(HANDOFF)/logs/$(notdir $(1)).log 2>&1 || (tail -5 $(HANDOFF)/logs/$(notdir $(1)).log; false)
endef

# The views are written from the saved final layout and run no flow stage.
# The stages hash the constraints, so a prerequisite on final would rebuild
# the layout from synthesis after any edit there.
.PHONY: handoff handoff-check handoff-arcs handoff-list
handoff: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory handoff-check
	@$(MAKE) --no-print-directory handoff-arcs

$(HANDOFF)/bpe.gds: $(DB)/final.gds flow/handoff_gds.py
	$(call handoff_write,$@,$(HANDOFF_PYTHON) flow/handoff_gds.py $(HANDOFF_LAYERS) $< $@)

$(HANDOFF)/bpe.v: $(DB)/final.v
	$(call handoff_write,$@,cp $< $@)

# An abstract that fails its check is set aside, so that the next run
# writes it again.
$(HANDOFF)/bpe.lef: $(DB)/final.odb $(DB)/final.def flow/handoff.tcl checks/abstract.py
	$(call handoff_write,$@,HANDOFF_VIEW=abstract $(HANDOFF_RUN))
	@$(HANDOFF_PYTHON) checks/abstract.py --lef $@ --def $(DB)/final.def > $(HANDOFF)/logs/bpe.lef.check 2>&1; \
	    status=$$?; grep -h '^RESULT' $(HANDOFF)/logs/bpe.lef.check; \
	    if [ $$status -ne 0 ]; then head -20 $(HANDOFF)/logs/bpe.lef.check; mv $@ $@.rejected; exit 1; fi

# Each corner has a session of its own, because with several corners loaded
# every view gets the slow clock-to-output. The timing views serve every
# grade of the size, so they take the transition limits of the fastest.
$(HANDOFF)/bpe_%.lib $(HANDOFF)/bpe_%.spef: $(DB)/final.odb flow/handoff.tcl flow/handoff_derate.py $(CONSTRAINTS)
	$(call handoff_write,bpe_$*.spef,CLK_PERIOD_PS=$(GRADE_PERIOD_$(FAST_GRADE)) HANDOFF_VIEW=timing HANDOFF_CORNER=$* \
	    $(HANDOFF_RUN))
	$(call handoff_write,bpe_$*.lib,python3 flow/handoff_derate.py --sdc constraints/clocks.sdc \
	    --input $(HANDOFF)/logs/bpe_$*.model.lib --output $(HANDOFF)/bpe_$*.lib)

# The constraints as sign-off reads them, at the slow corner, with the
# grade's period
$(HANDOFF_SDC_base): $(HANDOFF)/bpe_%.sdc: $(HANDOFF)/bpe_SS.spef flow/handoff.tcl $(CONSTRAINTS)
	$(call handoff_write,$@,CLK_PERIOD_PS=$(GRADE_PERIOD_base) HANDOFF_VIEW=constraints HANDOFF_CORNER=SS \
	    HANDOFF_MODE=$* HANDOFF_SDC=$@ $(HANDOFF_RUN))

$(HANDOFF_SDC_g12): $(HANDOFF)/bpe_g12_%.sdc: $(HANDOFF)/bpe_SS.spef flow/handoff.tcl $(CONSTRAINTS)
	$(call handoff_write,$@,CLK_PERIOD_PS=$(GRADE_PERIOD_g12) HANDOFF_VIEW=constraints HANDOFF_CORNER=SS \
	    HANDOFF_MODE=$* HANDOFF_SDC=$@ $(HANDOFF_RUN))

# Read-back by the open tools: the abstract against the L, the GDS in the
# layout viewer, the abstract in the layout reader, and the timing views and
# constraints in the timer
HANDOFF_READBACK = $(HANDOFF)/readback
HANDOFF_TIMER    = sta -exit -no_init -threads $(NUM_CORES)
HANDOFF_READER   = openroad -exit -no_init -threads $(NUM_CORES)
READBACK_RUNS    = abstract gds lef $(addprefix timing_,$(HANDOFF_CORNERS)) \
                   $(patsubst bpe_%.sdc,sdc_%,$(notdir $(HANDOFF_SDC_base) $(HANDOFF_SDC_g12)))
READBACK_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF) READBACK_DIR=$(HANDOFF_READBACK)

handoff-check:
	@mkdir -p $(HANDOFF_READBACK)
	@status=0; for run in $(READBACK_RUNS); do \
	    $(MAKE) --no-print-directory readback-$$run || status=1; \
	done; exit $$status

# Runs one read-back, keeps its log and prints its result lines
define handoff_read
	@echo "read-back $(1)"
	@$(2) > $(HANDOFF_READBACK)/$(1).log 2>&1; status=$$?; \
	    grep -h '^RESULT' $(HANDOFF_READBACK)/$(1).log || echo "  no result; see $(HANDOFF_READBACK)/$(1).log"; \
	    exit $$status
endef

readback-abstract:
	$(call handoff_read,abstract,$(HANDOFF_PYTHON) checks/abstract.py --lef $(HANDOFF)/bpe.lef --def $(DB)/final.def)

readback-gds:
	$(call handoff_read,gds,$(HANDOFF_PYTHON) checks/handoff_gds.py --gds $(HANDOFF)/bpe.gds --def $(DB)/final.def \
	    --layers $(HANDOFF_LAYERS))

readback-lef:
	$(call handoff_read,lef,$(READBACK_ENV) READBACK_VIEW=abstract READBACK_CORNER=TT \
	    $(HANDOFF_READER) checks/handoff_views.tcl)

readback-timing_%:
	$(call handoff_read,timing_$*,$(READBACK_ENV) READBACK_VIEW=timing READBACK_CORNER=$* \
	    $(HANDOFF_TIMER) checks/handoff_views.tcl)

# Each constraints view against its grade. Make takes the rule of the
# shorter stem, so sdc_g12_func goes to the second.
readback-sdc_%:
	$(call handoff_read,sdc_$*,$(READBACK_ENV) READBACK_VIEW=constraints READBACK_CORNER=SS READBACK_MODE=$* \
	    READBACK_SDC=bpe_$*.sdc READBACK_PERIOD_PS=$(GRADE_PERIOD_base) \
	    READBACK_TRANSITION_PS=$(GRADE_TRANSITION_base) $(HANDOFF_TIMER) checks/handoff_views.tcl)

readback-sdc_g12_%:
	$(call handoff_read,sdc_g12_$*,$(READBACK_ENV) READBACK_VIEW=constraints READBACK_CORNER=SS READBACK_MODE=$* \
	    READBACK_SDC=bpe_g12_$*.sdc READBACK_PERIOD_PS=$(GRADE_PERIOD_g12) \
	    READBACK_TRANSITION_PS=$(GRADE_TRANSITION_g12) $(HANDOFF_TIMER) checks/handoff_views.tcl)

# Liberty arcs of the ports against flat timing of the routed block, in
# mission mode at every corner. An arc more than 1 ps better than flat
# timing fails.
handoff-arcs:
	@mkdir -p $(HANDOFF)/arcs
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "flat timing $$corner"; \
	    PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF) ARCS_CORNER=$$corner $(HANDOFF_TIMER) checks/handoff_arcs.tcl \
	        > $(HANDOFF)/arcs/flat_$$corner.txt 2>&1 || { tail -5 $(HANDOFF)/arcs/flat_$$corner.txt; exit 1; }; \
	done
	@$(HANDOFF_PYTHON) checks/handoff_arcs.py --folder $(HANDOFF) --flat $(HANDOFF)/arcs --corners $(HANDOFF_CORNERS) \
	    > $(HANDOFF)/arcs/table.txt; status=$$?; sed -n '/^corner/,$$p' $(HANDOFF)/arcs/table.txt; exit $$status

# Checksums of the final layout and the hand-off views. A rebuild from a
# clean checkout is compared with those of the recorded run
# (make handoff-compare VIEW_SUMS=runs/NAME_views.sha256).
VIEW_SUMS      ?=
VIEW_FILES      = $(DB)/final.def $(DB)/final.gds $(DB)/final.v $(HANDOFF_VIEWS)

.PHONY: handoff-sums handoff-compare
handoff-sums:
	@cd $(BUILD) && sha256sum $(patsubst $(BUILD)/%,%,$(VIEW_FILES))

handoff-compare:
	@test -n "$(VIEW_SUMS)" || { echo "VIEW_SUMS names no file of checksums"; exit 1; }
	@cd $(BUILD) && sha256sum --check --strict $(abspath $(VIEW_SUMS))

# Views with their sizes, checksums and the commands that wrote them
handoff-list:
	@printf '%-20s %12s  %-16s  %s\n' view bytes sha256 command
	@for view in $(notdir $(HANDOFF_VIEWS)); do \
	    file=$(HANDOFF)/$$view; \
	    if [ -f $$file ]; then size=$$(stat -c %s $$file); sum=$$(sha256sum $$file | cut -c1-16); \
	    else size=missing; sum=-; fi; \
	    printf '%-20s %12s  %-16s  %s\n' $$view $$size $$sum "$$(cat $(HANDOFF)/logs/$$view.cmd 2>/dev/null || echo 'no record')"; \
	done

# ----------------------------------------------------------------------------
# Pictures and sign-off
# ----------------------------------------------------------------------------

PICTURE_RUN    = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

$(DB)/%.png: $(DB)/%.def flow/picture.tcl
	DEF_IN=$< IMAGE_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(PICTURE_RUN) flow/picture.tcl > $@.log 2>&1

.PHONY: pictures
pictures: $(DB)/place.png $(DB)/final.png

# Cells coloured by unit and their count table, from the final layout. The
# run named in the title is given on the command line (UNITS_RUN=pd16).
PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)

$(DB)/units.png: $(DB)/final.def flow/unit_picture.py
	$(PICTURE_PYTHON) flow/unit_picture.py $< --platform $(PLATFORM_DIR) --run "$(UNITS_RUN)" \
	    $(if $(filter 1,$(T3_EAST)),--plan t3=SE) --table --output $@ > $(DB)/units.txt

.PHONY: unit-picture
unit-picture: $(DB)/units.png

# The nets that cross the band between the legs, by unit pair at each cut
# line, and the global route's overflow drawn on the die and on the band
# (specification, section 8). The run named in the titles is given on the
# command line (BAND_RUN=rel21).
GRT_CONGESTION = $(BUILD_PATH)/orfs/reports/asap7/$(DESIGN)/base/congestion.rpt

$(DB)/band_crossings.txt: $(DB)/final.def flow/band_crossings.py
	python3 flow/band_crossings.py $< --platform $(PLATFORM_DIR) --infer-logic --output $@ > $@.log

$(DB)/congestion.png $(DB)/congestion_band.png: $(DB)/final.def flow/congestion_picture.py
	$(PICTURE_PYTHON) flow/congestion_picture.py $(GRT_CONGESTION) $< --platform $(PLATFORM_DIR) \
	    --title "Global route overflow, run $(BAND_RUN)" --output $(DB)/congestion.png > $(DB)/congestion.txt
	$(PICTURE_PYTHON) flow/congestion_picture.py $(GRT_CONGESTION) $< --platform $(PLATFORM_DIR) \
	    --title "Global route overflow in the band, run $(BAND_RUN)" --window \
	    --output $(DB)/congestion_band.png > $(DB)/congestion_band.txt

.PHONY: band-pictures
band-pictures: $(DB)/band_crossings.txt $(DB)/congestion.png

# Sign-off reads the memories' timing views without their power groups, so
# that the assumed macro power of the specification is counted once.
MACRO_VIEWS    = $(foreach m,$(MACRO_NAMES),$(BUILD)/views/$(m).lib)

$(BUILD)/views/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/macro_views.tcl
	@mkdir -p $(dir $@)
	tclsh flow/macro_views.tcl $< $@

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

# The bump feed points in each sign-off configuration are a copy of those
# that the floorplan gives, and must follow it.
.PHONY: bumps-check
bumps-check:
	python3 -c 'import sys, tomllib; a, *others = (tomllib.load(open(f, "rb"))["power"]["sources"] for f in sys.argv[1:]); \
	    bad = [f for f, b in zip(sys.argv[2:], others) if b != a]; \
	    sys.exit("bump feed points in " + " and ".join(bad) + " differ from " + sys.argv[1] if bad else 0)' \
	    $(DB)/bumps.toml $(foreach grade,$(GRADES),$(GRADE_CONFIG_$(grade)))

# The runs of every grade and the project's own checks are in
# checks/checks.mk. SIGNOFF_FLAGS go to every run (--record, for example).
# The three-lane size builds both layouts side by side first, each with
# its own pinned thread count, and keeps the derivative's log beside its
# build folder.
.PHONY: layouts
layouts:
	@mkdir -p $(dir $(SIZE_BUILD_l4))
	@$(SIZE_MAKE)l4 final > $(SIZE_BUILD_l4)_layout.log 2>&1 & derivative=$$!; \
	    status=0; $(MAKE) --no-print-directory final || status=1; \
	    wait $$derivative || { status=1; tail -20 $(SIZE_BUILD_l4)_layout.log; }; \
	    exit $$status

signoff: $(if $(filter l3,$(SIZE)),layouts)

# A DEF beside a saved database, for the open tools and the checks
.PHONY: def
def:
	ODB_IN=$(DB)/$(STAGE_DB).odb DEF_OUT=$(DB)/$(STAGE_DB).def $(PNR_RUN) flow/write_def.tcl > $(DB)/$(STAGE_DB).def.log 2>&1

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

floorplan-check:
	DEF_IN=$(CHECK_DEF) FLOW_CONFIG=flow/config.mk LANES=$(LANES) PROGRAM_EAST=$(PROGRAM_EAST) T3_EAST=$(T3_EAST) \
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

early: place macro-views
	signoff run signoff/bpe.toml --early $(DB)/place.def

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

# The grade's design description equals the base one but for the two
# clock periods, which the bench takes as its period, and the derivative's
# but for the define that selects four lanes.
.PHONY: design-grade-check
design-grade-check:
	python3 checks/design_grade.py --base $(GRADE_DESIGN_base) --grade $(GRADE_DESIGN_g12) --period-ps $(GRADE_PERIOD_g12)
	python3 checks/design_grade.py --base $(GRADE_DESIGN_base) --grade $(GRADE_DESIGN_l4) --period-ps $(GRADE_PERIOD_l4) \
	    --defines BPE_LANES=4

# The checks of every landing: the model, the RTL, the design descriptions,
# sign-off's function group with the bench at both grades and on the
# four-lane derivative, the flow of each size through global placement and
# scan stitching with its design and floorplan checks, the three-lane
# equivalence proofs and sign-off's early check of each size.
.PHONY: ci
ci:
	$(MAKE) --no-print-directory model
	$(MAKE) --no-print-directory rtl-check
	$(MAKE) --no-print-directory design-grade-check
	signoff run signoff/bpe.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
	signoff run signoff/bpe_g12.toml --only bench --out $(BUILD)/signoff_ci_g12
	signoff run signoff/bpe_l4.toml --only design,bench --out $(SIZE_BUILD_l4)/signoff_ci
	$(MAKE) --no-print-directory ci-flow
	tests/floorplan_check_bad.sh
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory macro-views
	signoff run signoff/bpe.toml --early $(DB)/scan_stitch.def --out $(BUILD)/signoff_early
	$(SIZE_MAKE)l4 ci-flow macro-views
	signoff run signoff/bpe_l4.toml --early $(SIZE_BUILD_l4)/db/scan_stitch.def --out $(SIZE_BUILD_l4)/signoff_early

clean:
	rm -rf $(BUILD)

# Project checks beyond the sign-off command
-include checks/checks.mk
