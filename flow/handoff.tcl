# ============================================================================
# handoff.tcl   Abstract, timing views and constraints of the block
# ============================================================================

set platform $::env(PLATFORM_DIR)
set handoff  $::env(HANDOFF_DIR)
set view     $::env(HANDOFF_VIEW)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_db $::env(ODB_IN)
    write_abstract_lef -bloat_occupied_layers $handoff/bpe.lef
    exit
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

set corner      $::env(HANDOFF_CORNER)
set library_dir $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        # SIMPLE has two FF views, of which the older matches the other corners.
        set found [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
        read_liberty [lindex $found 0]
    }
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
    read_liberty $library_dir/$macro.lib
}

read_db $::env(ODB_IN)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef $handoff/bpe_$corner.spef
if {$view eq "timing"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure only once the tree is marked as built.
set clock_tree_built 1

# The sign-off modes hold scan_en by case analysis.
unset -nocomplain ::env(SCAN_EN_FREE)

if {$view eq "constraints"} {
    set mode $::env(HANDOFF_MODE)
    read_sdc constraints/bpe_$mode.sdc
    set_propagated_clock [all_clocks]
    set sdc_out $handoff/bpe_$mode.sdc
    write_sdc -digits 6 $sdc_out

    # The written file gives no units, and its times are the libraries' ps.
    set channel [open $sdc_out]
    set text [read $channel]
    close $channel
    regsub {current_design bpe\n} $text "&set_units -time ps -capacitance fF\n" text
    set channel [open $sdc_out w]
    puts -nonewline $channel $text
    close $channel
    exit
}

# Mission mode without the port drivers
set sdc_port_drivers 0
read_sdc constraints/bpe_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name bpe_$corner -cell_name bpe $handoff/bpe_$corner.lib
