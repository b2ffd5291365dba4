# ============================================================================
# probe_pins.tcl   Slew at the far pins of the long clock runs
# ============================================================================

# Probe of run s36, run from the repository's root with the environment of
# the project's clock check (checks/clock_tree.tcl): PLATFORM_DIR, DEF_IN,
# CHECK_SPEF (sign-off's parasitics of one corner), CHECK_CORNER, CHECK_MODE
# and CHECK_SDC. Prints the slew at the far load of each clock net with a
# straight run over 80 um in run p4k, at the worst tree pin of p4k besides
# them, and the clock arrival at two of the four west port registers below
# the payload buffer gate of slot 1.

source checks/load_design.tcl
foreach name {clkbuf_2_0__f_u_pbuf__00803_/A clkbuf_2_0_0_u_pbuf__00795_/A clkbuf_1_0__f_s_axil_aclk/A
              clkbuf_2_0_0_u_pbuf__00807_/A clkbuf_leaf_0_u_pbuf__00803_/A} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "no pin $name"
    }
    puts [format "PIN %-40s slew %.1f ps" $name [get_property $pin slew_max]]
}
foreach register {u_pbuf.g_out\[1\].full_keep_q$_SDFFE_PP0P_ u_pbuf.g_out\[1\].last_q$_SDFFE_PP0P_} {
    with_output_to_variable arrival { report_arrival [get_pins $register/CLK] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
        error "no clock arrival at $register"
    }
    puts [format "ARRIVAL %s early %.1f late %.1f ps" $register $early $late]
}
