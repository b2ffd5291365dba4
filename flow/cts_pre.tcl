# ============================================================================
# cts_pre.tcl   Output port buffers and clock wire estimate
# ============================================================================

# Layout tool settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# ----------------------------------------------------------------------------
# Output port buffers
# ----------------------------------------------------------------------------

# A scan output joins the output net of the last flip-flop of its chain, and
# that net can also feed logic. Every output that switches gets a buffer of
# its own, so that the port sees no logic.
foreach port [get_ports -filter "direction == output"] {
    set net    [get_nets -of_objects $port]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set master [get_property $driver ref_name]
    if {[string match TIE* $master]} continue
    if {[string match BUF* $master] && [llength [get_pins -of_objects $net -filter "direction == input"]] == 0} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port -buffer_name port_buffer -net_name port_buffer
    puts "Port buffer on [get_full_name $port] (driven by $master)"
}

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. Routed, the trees spread
# over M2 to M7 (leaves low, trunks on M6 and M7), and their length-weighted
# resistance of 28 ohm/um is that of M4 and M3 taken together.
set_wire_rc -clock -layers {M4 M3}

# ----------------------------------------------------------------------------
# Clock slew aim
# ----------------------------------------------------------------------------

# On the project's extraction, routed tree nets came out up to 1.28 times
# the placement estimate at SS (run rel20), so every tree net is held to
# 55 / 1.28 = 43 ps on the estimate (specification, section 4.5). The tree
# builder is still given 50 ps, at which its leaves aim at 38.5 ps at the
# registers. Given 43 ps, it aimed them at 33.1 ps, the tree grew by a
# level and the T1 to LA class lost 15 ps of setup (run cl02). The
# post-tree hook repairs every net over the aim.
set ::clock_slew_aim 43
set_max_transition -clock_path 50 [all_clocks]
