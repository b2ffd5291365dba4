# ============================================================================
# power.tcl   Standard-cell power of one workload at the typical corner
# ============================================================================

source [file dirname [info script]]/load_design.tcl

read_saif -scope bpe_tb/dut $::env(CHECK_ACTIVITY)

# The macro views carry no power, so the macro group holds only the
# switching of the nets that the macros drive. Six digits are kept so that
# the columns of the power table add up to the group totals.
report_power -digits 6
report_power -format json -digits 6 > $::env(CHECK_POWER_JSON)
report_power -instances [get_cells -filter "ref_name =~ fakeram*"]
