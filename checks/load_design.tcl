# ============================================================================
# load_design.tcl   Layout, libraries, constraints and parasitics for checks
# ============================================================================

set corner $::env(CHECK_CORNER)

source [file dirname [info script]]/read_layout.tcl

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        # SIMPLE has two FF views; the older one matches the other corners.
        read_liberty [lindex [lsort $found] 0]
    }
}

# The power check passes copies of the macro views without power groups.
if {[info exists ::env(CHECK_MACRO_LIBS)] && [string trim $::env(CHECK_MACRO_LIBS)] ne ""} {
    set macro_libs $::env(CHECK_MACRO_LIBS)
} else {
    set macro_libs [lmap macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x128} { set _ $library_dir/$macro.lib }]
}
foreach library $macro_libs {
    read_liberty $library
}

read_def $::env(DEF_IN)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Without a SPEF of the routed layout, wires are estimated from placement.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read after the parasitics, so that the port budgets measure the clock
# arrivals with the routed wires.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
