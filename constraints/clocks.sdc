# ============================================================================
# clocks.sdc   Core and host clocks, uncertainty and derates
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Grade and periods by mode
# ----------------------------------------------------------------------------

# One set of constraints serves both speed grades. The grade is given by the
# core clock's period in ps, CLK_PERIOD_PS, which each sign-off configuration's
# modes set (signoff/bpe.toml 888.9, signoff/bpe_g12.toml 833.3) and the
# Makefile exports to synthesis, the layout flow and the checks. The layout
# is built at the faster grade. The host clock runs at half the core clock,
# and the data transition limit is the one that specification section 4.5
# derives at that period. Any other period is an error.
if {[info exists CLK_PERIOD_PS]} {
    set grade_period $CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
    set grade_period $::env(CLK_PERIOD_PS)
} else {
    error "clocks.sdc: CLK_PERIOD_PS is not set (888.9 for the base grade, 833.3 for the 1.2 GHz grade)"
}
set grade_limits {
    888.9 {host 1777.8 data_transition 220}
    833.3 {host 1666.6 data_transition 208}
}
if {![dict exists $grade_limits $grade_period]} {
    error "clocks.sdc: CLK_PERIOD_PS = $grade_period is not a grade of the specification"
}
set data_transition [dict get $grade_limits $grade_period data_transition]

if {$sdc_mode eq "scan_shift"} {
    set clk_period         10000.0
    set host_period        10000.0
} else {
    set clk_period         $grade_period
    set host_period        [dict get $grade_limits $grade_period host]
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

# Derived in the specification (Clocks, transition limits) from the grade's
# clk period, the tree's duty-cycle distortion and the spread that the hold
# uncertainty allows: 55 ps on clocks at both grades, and a quarter of the
# period on data (220 ps at 888.9, 208 ps at 833.3). The same physical limits
# hold in scan shift.
set_max_transition -clock_path 55               [all_clocks]
set_max_transition -data_path  $data_transition [all_clocks]
set_max_transition             $data_transition [current_design]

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
