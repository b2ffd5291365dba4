# ============================================================================
# power_split.tcl   Power of every cell for one workload
# ============================================================================

source [file dirname [info script]]/load_design.tcl

read_saif -scope bpe_tb/dut $::env(CHECK_ACTIVITY)

set cells [get_cells -filter "ref_name !~ fakeram* && ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*"]
report_power -digits 6
report_power -format json -digits 6 > $::env(CHECK_POWER_JSON)
report_power -instances $cells -digits 10 > $::env(CHECK_POWER_CELLS)
