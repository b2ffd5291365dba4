# ============================================================================
# synth.tcl   Flat synthesis of the top at the slow corner
# ============================================================================

set top         $::env(DESIGN_NAME)
set out_dir     $::env(SYNTH_DIR)
set lib_dir     $::env(LIB_DIR)
set macro_libs  $::env(MACRO_LIBS)
set sources     $::env(RTL_FILES)

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first because the first library sets the time unit (ps).
set cell_libs {}
foreach vt {R L SL} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs {*}$macro_libs

# The flow's barred list, which every later step that sizes or adds cells
# also sets (Makefile, DONT_USE)
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The design description's defines, which select the lane count
set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$sources

# Registers keep their RTL names and polarity, so that the scan swap and the
# equivalence check can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is optimised across unit borders, and the borders are kept only so
# that every cell carries the path of its unit for placement guidance.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# The stages folder guides the equivalence check and leaves the netlist as
# it is. It is emptied first, so that no stage of an older run is left.
file delete -force $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results
report_cell_usage -flat
write_netlist -flat -paths $out_dir/$top.v
