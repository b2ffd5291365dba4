# ============================================================================
# power.tcl   Standard-cell power of one workload at the typical corner
# ============================================================================

source [file dirname [info script]]/load_design.tcl

read_saif -scope bpe_tb/dut $::env(CHECK_ACTIVITY)

# The macro views carry no power, so the macro group holds only the
# switching of the nets that the macros drive.
report_power
report_power -format json > $::env(CHECK_POWER_JSON)
report_power -instances [get_cells -filter "ref_name =~ fakeram*"]
