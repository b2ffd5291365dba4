# ============================================================================
# final_post.tcl   Timing of the final layout at each corner
# ============================================================================

source $::env(FLOW_DIR)/clock_report.tcl

# The final report reads the parasitics for one corner only, which leaves
# hold at the fast corner a few picoseconds off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

puts "Timing (ps)"
puts [format "  %-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $::env(CORNERS) {
    puts [format "  %-6s %10.1f %12.1f %10.1f %12.1f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_clock_trees
