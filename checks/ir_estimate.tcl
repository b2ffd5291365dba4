# ============================================================================
# ir_estimate.tcl   Static drop of both supply rails on a saved layout
# ============================================================================

set platform $::env(PLATFORM_DIR)
set work     $::env(IR_WORK)
set supply   $::env(IR_SUPPLY_V)

# ----------------------------------------------------------------------------
# Layout, libraries and constraints
# ----------------------------------------------------------------------------

# The typical corner, as for the power check
set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
        read_liberty [lindex [lsort $found] 0]
    }
}
foreach library $::env(IR_MACRO_LIBS) {
    read_liberty $library
}

read_db $::env(IR_ODB)

# Before the clock tree each clock gate drives its flip-flops alone, with
# slews of nanoseconds there. The clocks stay ideal on those stages.
read_sdc constraints/bpe_func.sdc
set clocks $::env(IR_CLOCKS)
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
    error "clocks must be ideal or propagated, not $clocks"
}

# Wires are estimated from placement on every stage, routed ones included,
# so that an estimate before routing and one after it compare.
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

read_saif -scope bpe_tb/dut $::env(IR_ACTIVITY)
report_power

# Power added to the computed power of an instance, in watts
set scene [sta::cmd_scene]
set added [dict create]
set cells [dict create]

proc add_power {inst watts} {
    set name [get_full_name $inst]
    dict set ::cells $name $inst
    if {[dict exists $::added $name]} {
        set watts [expr {[dict get $::added $name] + $watts}]
    }
    dict set ::added $name $watts
}

# The memory views carry no power groups, so a memory's own figure is only
# the switching of the nets that it drives. The assumed power of an active
# memory at the grade is added to it, as sign-off does.
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
set macros 0
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    set master [get_property $inst ref_name]
    if {![dict exists $macro_mw $master]} {
        error "no assumed power for memory $master"
    }
    add_power $inst [expr {1e-3 * [dict get $macro_mw $master]}]
    incr macros
}
if {$macros == 0} {
    error "no memory in the layout"
}

# Without a tree, the power of a clock gate's net is shared among the
# gate's sinks, near which the tree's buffers will be placed.
if {$clocks eq "ideal"} {
    foreach gate [get_cells -filter "ref_name =~ ICG*"] {
        set output [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
        set sinks [get_cells -of_objects [get_pins -of_objects $output -filter "direction == input"]]
        set watts [lindex [sta::instance_power $gate $scene] 3]
        add_power $gate [expr {-$watts}]
        foreach sink $sinks {
            add_power $sink [expr {$watts / [llength $sinks]}]
        }
    }
}

set macro_watts 0.0
dict for {name watts} $added {
    set inst [dict get $cells $name]
    set total [expr {[lindex [sta::instance_power $inst $scene] 3] + $watts}]
    set_pdnsim_inst_power -inst $name -power $total
    if {[string match fakeram* [get_property $inst ref_name]]} {
        set macro_watts [expr {$macro_watts + $total}]
    }
}
puts [format "memory power %.6f W in %d memories" $macro_watts $macros]

# ----------------------------------------------------------------------------
# Grid resistance
# ----------------------------------------------------------------------------

# Ohms a square of each routing layer and a cut of each via layer. The
# platform sets none for M8, M9 and V9, which the layout tool would then
# guess from the layer sizes. The values are sign-off's: M8 and M9 take
# M7's figure and V9 takes V8's.
set resistances {
    M1  1.268   V1  17.2
    M2  0.832   V2  17.2
    M3  0.654   V3  17.2
    M4  0.487   V4  11.8
    M5  0.463   V5  11.8
    M6  0.380   V6  8.2
    M7  0.401   V7  8.2
    M8  0.401   V8  6.3
    M9  0.401   V9  6.3
}
set tech [ord::get_db_tech]
dict for {layer ohms} $resistances {
    [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Sources and solution
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDefUnits]

foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}

# Each feed point must lie on an M9 strap of its own net, because a source
# that misses the metal would leave that bump out of the solution.
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set sources 0
    set stream [open $work/$net.vsrc]
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign [lmap field [split $line ","] { string trim $field }] x y
        set found 0
        foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            if {$x * $units >= $x1 && $x * $units <= $x2 && $y * $units >= $y1 && $y * $units <= $y2} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "$net source at ($x, $y) um is on no M9 strap of $net"
        }
        incr sources
    }
    close $stream
    if {$sources == 0} {
        error "no $net source in $work/$net.vsrc"
    }
    puts "$net: $sources sources on [llength $straps] M9 straps"

    analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.voltage.csv \
        -error_file $work/$net.errors.txt
}

puts "ir_estimate finished"
