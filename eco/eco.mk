# ============================================================================
# eco.mk   Patched RTL, layout and sign-off of the ECO
# ============================================================================

ECO_BUILD       ?= build/bpe_eco1
ECO_PATCH        = eco/bpe_seq_self_loop.patch
ECO_STAMPS       = $(ECO_BUILD)/stamps

# The ECO's design description names the patched copy under build/bpe_eco1,
# so the bench, coverage and mutants all read that one tree.
ECO_DESIGN_JSON  = eco/design.json
ECO_CONFIG       = signoff/bpe_eco1.toml
ECO_RTL_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))

.PHONY: eco-rtl do-eco-rtl eco-synth do-eco-synth eco-bench

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

eco-rtl:
	@$(STAGE) $(ECO_STAMPS)/rtl.stamp $(ECO_BUILD)/rtl/bpe_seq.sv \
	    $(ECO_PATCH) $(sort $(wildcard rtl/*)) -- \
	    $(MAKE) --no-print-directory do-eco-rtl

# A patch that needs fuzz or leaves a reject fails, and takes the copy with it.
do-eco-rtl:
	rm -rf $(ECO_BUILD)/rtl
	@mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -d $(ECO_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $(ECO_PATCH) || { rm -rf $(ECO_BUILD)/rtl; false; }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The script, settings and constraints of the release's synthesis, on the
# patched copy. The layout of the ECO is edited from the release database,
# so the netlist is not imported into the flow.
eco-synth: eco-rtl
	@mkdir -p $(ECO_BUILD)/synth
	@$(STAGE) $(ECO_STAMPS)/synth.stamp $(ECO_BUILD)/synth/$(DESIGN).v \
	    $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk \
	    =SYNTH_EFFORT=$(SYNTH_EFFORT) =LANES=$(LANES) "=DONT_USE=$(DONT_USE)" -- \
	    $(MAKE) --no-print-directory do-eco-synth

do-eco-synth:
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(ECO_BUILD)/synth LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	MACRO_LIBS="$(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)" \
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_LANES=$(LANES) SYNTH_SDC=constraints/bpe_func.sdc SCAN_EN_FREE=1 \
	SYNTH_EFFORT=$(SYNTH_EFFORT) NUM_CORES=$(NUM_CORES) SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTH_RUN) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -30 $(ECO_BUILD)/synth/synth.log; false)

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The bench script reads the root's design description, so the released
# bench runs on the patched copy through sign-off's bench check.
eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --only bench --out $(ECO_BUILD)/signoff_bench

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO edits the routed database of the release in $(DB), so BUILD names
# the start. Its flow folder, logs and reports are in $(ECO_LAYOUT).
ECO_EDIT        ?= eco/self_loop_edit.tcl
ECO_THREADS     ?= 4
ECO_LAYOUT       = $(ECO_BUILD)/layout
ECO_RESULTS      = $(abspath $(ECO_LAYOUT))/results/asap7/$(DESIGN)/base
ECO_DB           = $(ECO_BUILD)/db
ECO_ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_LAYOUT)) \
                   BPE_BUILD=$(abspath $(ECO_BUILD)) NUM_CORES=$(ECO_THREADS) TABLE_LANES=$(LANES) \
                   DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOL_VARS)

.PHONY: eco-layout do-eco-layout

eco-layout:
	@$(STAGE) $(ECO_STAMPS)/layout.stamp $(ECO_DB)/final.gds \
	    $(DB)/final.odb $(DB)/global_route.sdc eco/self_loop.tcl $(ECO_EDIT) flow/config.mk \
	    =ECO_THREADS=$(ECO_THREADS) =LANES=$(LANES) -- \
	    $(MAKE) --no-print-directory do-eco-layout

# The GDS is merged by the final stage's own target, from the DEF beside the
# layout tool's results.
do-eco-layout:
	@mkdir -p $(ECO_RESULTS) $(ECO_DB)
	cp $(DB)/final.odb $(ECO_RESULTS)/start.odb
	cp $(DB)/global_route.sdc $(ECO_RESULTS)/start.sdc
	ECO_EDIT=$(abspath $(ECO_EDIT)) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/self_loop.tcl RUN_LOG_NAME_STEM=7_eco
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DB)/final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_DB)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_DB)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DB)/final.gds
	cp $(DB)/bumps.toml $(ECO_DB)/bumps.toml

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

# The edit applied to the routed release database in $(DB), written as a
# netlist and as the copy that the equivalence check reads, which lacks the
# scan outputs. The start netlist is written the same way without the edit.
ECO_NETLIST      = $(ECO_BUILD)/edit
ECO_NETLIST_ENV  = LIB_FILES="$(EQUIV_LIBS)" ODB_IN=$(DB)/final.odb

.PHONY: eco-netlist do-eco-netlist eco-netlist-start

eco-netlist:
	@$(STAGE) $(ECO_STAMPS)/netlist.stamp $(ECO_NETLIST)/$(DESIGN).v \
	    $(DB)/final.odb eco/self_loop_netlist.tcl $(ECO_EDIT) -- \
	    $(MAKE) --no-print-directory do-eco-netlist

do-eco-netlist eco-netlist-start: NUM_CORES = $(ECO_THREADS)

do-eco-netlist:
	@mkdir -p $(ECO_NETLIST)
	$(ECO_NETLIST_ENV) ECO_EDIT=$(ECO_EDIT) NETLIST_OUT=$(ECO_NETLIST)/$(DESIGN).v \
	NETLIST_COPY=$(ECO_NETLIST)/$(DESIGN)_equiv.v $(PNR_RUN) eco/self_loop_netlist.tcl \
	    > $(ECO_NETLIST)/netlist.log 2>&1 || (tail -20 $(ECO_NETLIST)/netlist.log; false)
	@sed -n '/^Nets found/,/^Touched nets/p' $(ECO_NETLIST)/netlist.log

eco-netlist-start:
	@mkdir -p $(ECO_NETLIST)/start
	$(ECO_NETLIST_ENV) ECO_EDIT= NETLIST_OUT=$(ECO_NETLIST)/start/$(DESIGN).v \
	NETLIST_COPY=$(ECO_NETLIST)/start/$(DESIGN)_equiv.v $(PNR_RUN) eco/self_loop_netlist.tcl \
	    > $(ECO_NETLIST)/start/netlist.log 2>&1 || (tail -20 $(ECO_NETLIST)/start/netlist.log; false)

# Equivalence of the edited netlist with the patched RTL
-include tools/eco.mk

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

# Sign-off of the ECO's own configuration, the project's checks on the ECO
# layout with the program memory rule of the ECO, and the hand-off views
# from it. The placed layout of the utilization check is the release's,
# which the ECO starts from.
ECO_CHECKS       = BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) CHECKS_BUILD=$(ECO_BUILD)/checks \
                   CHECKS_PLACED_DEF=$(DB)/place.def CHECKS_POWER_RULES=--program-held \
                   CHECKS_IR_FOLDER=build/signoff/bpe_eco1/ir

.PHONY: eco-signoff eco-checks
eco-signoff: eco-layout eco-synth
	@status=0; $(MAKE) --no-print-directory macro-views BUILD=$(ECO_BUILD) || status=1; \
	    signoff run $(ECO_CONFIG) || status=$$?; \
	    $(MAKE) --no-print-directory eco-checks || status=1; \
	    $(MAKE) --no-print-directory handoff BUILD=$(ECO_BUILD) || status=1; \
	    exit $$status

eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)


# ----------------------------------------------------------------------------
# Endpoints of the edit
# ----------------------------------------------------------------------------

# Setup and hold slack at SS and FF, on sign-off's parasitics of the ECO
# layout, of every endpoint that the edit changed
ECO_ENDPOINTS    = u_seq.u_prog.u_macro/ce_in u_seq.decode_fresh*/D u_seq.hold_word*/D u_seq.repeat_left*/D
ECO_PARASITICS   = build/signoff/bpe_eco1/parasitics

.PHONY: eco-endpoints
eco-endpoints:
	@mkdir -p $(ECO_BUILD)/endpoints
	@for corner in SS FF; do \
	    env -u SCAN_EN_FREE PLATFORM_DIR=$(PLATFORM_DIR) DEF_IN=$(ECO_DB)/final.def \
	    CHECK_SPEF=$(ECO_PARASITICS)/$$corner.spef CHECK_CORNER=$$corner CHECK_SDC=constraints/bpe_func.sdc \
	    ENDPOINTS="$(ECO_ENDPOINTS)" ENDPOINTS_OUT=$(ECO_BUILD)/endpoints/$$corner.txt \
	    $(CHECK_PNR_RUN) checks/endpoints.tcl > $(ECO_BUILD)/endpoints/$$corner.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/endpoints/$$corner.log; exit 1; }; \
	    cat $(ECO_BUILD)/endpoints/$$corner.txt; \
	done
