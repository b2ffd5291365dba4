# ============================================================================
# config.mk   Layout flow settings for the bpe block
# ============================================================================

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME               = bpe
export DESIGN_NICKNAME           = bpe
export PLATFORM                  = asap7

export PROJECT_DIR              ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR                  = $(PROJECT_DIR)/flow

# The first threshold gives the flops, taps, ties and clock buffers.
export ASAP7_USE_VT              = RVT LVT SLVT

export TABLE_LANES              ?= 3
export MACRO_NAMES               = fakeram7_256x32 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS           = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS           = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Corners and constraints
# ----------------------------------------------------------------------------

export CORNER                    = WC
export CORNERS                   = slow fast
export SLOW_LIB_FILES            = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES            = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow times mission mode with scan_en free, so that shift paths also get
# hold repair.
export SDC_FILE                  = $(PROJECT_DIR)/constraints/bpe_func.sdc
export SCAN_EN_FREE              = 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES       = $(BPE_BUILD)/synth/bpe.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION_TARGET   = 48
export CORE_ASPECT_TARGET        = 1.6
export CORE_MARGIN_UM            = 2.16

# The outline of each size is frozen at that of its first synthesis, so
# that the bump map and its feed points stay put while synthesis moves the
# cell area by a few tenths of a percent. The Makefile sets it by size; set
# both empty to derive it from the synthesized area again.
export DIE_WIDTH_UM             ?= 258.768
export DIE_HEIGHT_UM            ?= 162.000

export PRE_FLOORPLAN_TCL         = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL             = $(FLOW_DIR)/notch.tcl
export MACRO_PLACEMENT_TCL       = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO          = 2 2
export MACRO_ROWS_HALO_X         = 2
export MACRO_ROWS_HALO_Y         = 2
export TAPCELL_TCL               = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                   = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 6 take the clk registers and one more chain the s_axil_aclk
# registers.
export SCAN_CORE_CHAINS          = 7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Ports are placed after a first placement of the cells, on the sides that
# pins.tcl gives them. Streams cross the payload buffer on M6, above the
# memory obstructions.
export PRE_IO_PLACEMENT_TCL      = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H               = M6
export IO_PLACER_V               = M5
export PLACE_PINS_ARGS           = -corner_avoidance $(CORE_MARGIN_UM) -min_distance 2 -min_distance_in_tracks

export PLACE_DENSITY             = 0.60
export GPL_TIMING_DRIVEN         = 1
export GPL_ROUTABILITY_DRIVEN    = 1
export TNS_END_PERCENT           = 100
export POST_RESIZE_TCL           = $(FLOW_DIR)/place_repair.tcl

# Global placement caps the cells west of the notch corner (run grt01) and
# holds the register file in one box, which it releases afterwards.
export PRE_GLOBAL_PLACE_TCL      = $(FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL     = $(FLOW_DIR)/place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing is repaired in the post-tree hook, once the SDC has been read again
# against the built tree. SDC_FILE is no longer set at that step.
export PRE_CTS_TCL               = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL              = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING    = 1
export BPE_SDC                   = $(SDC_FILE)

# Repairs from the tree on aim 10 ps past zero, of which routing takes up to
# 8 ps of hold at FF.
export SETUP_SLACK_MARGIN        = 10
export HOLD_SLACK_MARGIN         = 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL      = $(FLOW_DIR)/grt_pre.tcl

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# The final report's own drop analysis would take the timer's default
# activity and no bump feed points. Static drop is measured by sign-off, over
# the full-load window and from the bumps (specification, Power grid), so the
# analysis is turned off here.
export PWR_NETS_VOLTAGES         =
export GND_NETS_VOLTAGES         =
export POST_FINAL_REPORT_TCL     = $(FLOW_DIR)/final_post.tcl
