# ============================================================================
# boundary.sdc   Drivers and loads at every port
# ============================================================================

# The block's timing views are written with sdc_port_drivers set to 0,
# because the timing model would add the clock port's driver to every arc.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
