# ============================================================================
# clocks.sdc   Core and host clocks, uncertainty and derates
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Periods by mode
# ----------------------------------------------------------------------------

if {$sdc_mode eq "scan_shift"} {
    set clk_period         10000.0
    set host_period        10000.0
} else {
    set clk_period         888.9
    set host_period        1777.8
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks come from one source outside the block and rise together at
# time 0, so paths between them are timed as ordinary synchronous paths.
create_clock -name clk         -period $clk_period  -waveform [list 0 [expr {$clk_period / 2}]]  [get_ports clk]
create_clock -name s_axil_aclk -period $host_period -waveform [list 0 [expr {$host_period / 2}]] [get_ports s_axil_aclk]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock pins may arrive up to 20 ps apart at the block boundary, so
# paths between the clocks carry that skew on top of the common uncertainty.
foreach {launch capture} {clk s_axil_aclk s_axil_aclk clk} {
    set_clock_uncertainty -setup 47 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold  28 -from [get_clocks $launch] -to [get_clocks $capture]
}

# ----------------------------------------------------------------------------
# Transition limits
# ----------------------------------------------------------------------------

# Derived in the specification (Clocks, transition limits) from the clk
# period of 888.9 ps, the tree's duty-cycle distortion and the spread that
# the hold uncertainty allows. The same physical limits hold in scan shift.
set_max_transition -clock_path 55  [all_clocks]
set_max_transition -data_path  220 [all_clocks]
set_max_transition             220 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have typical-only views, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
