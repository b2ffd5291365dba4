# ============================================================================
# self_loop_netlist.tcl   Edited netlist of the held one-step loop
# ============================================================================

foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(ODB_IN)

# An empty ECO_EDIT writes the start netlist, on which the equivalence
# proof must not pass.
if {$::env(ECO_EDIT) ne ""} {
    source $::env(ECO_EDIT)
    puts "New cells by type:"
    set types [dict create]
    foreach name $::eco_new_insts {
        dict incr types [[[ord::get_db_block] findInst $name] getMaster] 1
    }
    foreach master [lsort [dict keys $types]] {
        puts [format "  %-24s %3d" [$master getName] [dict get $types $master]]
    }
    puts "Touched nets:"
    foreach name $::eco_touched_nets {
        puts "  $name"
    }
}

# Fill, decap and taps have no signal pin and are left out, as in the
# flow's own netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# The copy for the equivalence check loses the scan outputs, which the RTL
# ties low.
if {[info exists ::env(NETLIST_COPY)]} {
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match {scan_out\[*} [$port getName]]} {
            odb::dbBTerm_destroy $port
        }
    }
    write_verilog -remove_cells $physical $::env(NETLIST_COPY)
}
