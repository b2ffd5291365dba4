# ============================================================================
# layout.mk   Settings of the layout tool's own steps
# ============================================================================

# Every stage sources the hook: the flow's own hooks call it where they
# exist, and the stages without one take it as their first hook. Setup
# repair prices period against area as for a core with room, and closes the
# ends within reach where some cannot meet. The layout stages hash this file
# and the hook.
LAYOUT_EFFORT           ?= high
LAYOUT_AREA_PER_PERIOD  ?= 20
LAYOUT_HOOK              = $(CURDIR)/tools/layout_hook.tcl

FLOW_TOOL_VARS += LAYOUT_HOOK=$(LAYOUT_HOOK) LAYOUT_EFFORT=$(LAYOUT_EFFORT) \
                  LAYOUT_AREA_PER_PERIOD=$(LAYOUT_AREA_PER_PERIOD) \
                  PRE_RESIZE_TCL=$(LAYOUT_HOOK) PRE_DETAIL_PLACE_TCL=$(LAYOUT_HOOK) \
                  PRE_DETAIL_ROUTE_TCL=$(LAYOUT_HOOK) PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(LAYOUT_HOOK)
