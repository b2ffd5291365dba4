#!/usr/bin/env bash
# ============================================================================
# run.sh   Bad-input tests of the project checks
# ============================================================================

set -uo pipefail

# Arguments: LAYOUT PLACED_LAYOUT NETLIST SYNTH_NETLIST SPEF WORK HANDOFF FINAL_NETLIST BARRED
#            DESIGN BASE_DESIGN G12_DESIGN G12_PERIOD_PS

layout=$1
placed_layout=$2
netlist=$3
synth_netlist=$4
spef=$5
work=$6
handoff=$7
final_netlist=$8
barred=$9
design=${10}
base_design=${11}
g12_design=${12}
g12_period=${13}
derivative_design=${14}
base_period=${15}
grade_config=${16}

run_test() {
  local name=$1
  shift
  echo "== $name"
  if checks/tests/$name.sh "$@" > "$work/$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  tail -n 1 "$work/$name.log"
}

mkdir -p "$work"
passed=0
failed=0
run_test scan_shift_bad "$netlist" "$work/scan_shift"
run_test xstate_bad "$synth_netlist" "$work/xstate"
run_test seq_loop_bad "$design" "$work/seq_loop"
run_test design_grade_bad "$base_design" "$g12_design" "$g12_period" "$work/design_grade" "$derivative_design" "$base_period"
run_test barred_cells_bad "$final_netlist" "$barred" "$work/barred_cells"
run_test vt_mix_bad "$layout" "$work/vt_mix"
run_test clock_gating_bad "$layout" "$work/clock_gating"
run_test clock_tree_bad "$layout" "$spef" "$work/clock_tree"
run_test utilization_bad "$placed_layout" "$work/utilization"
run_test power_bad "$work/power"
run_test power_split_bad "$work/power_split"
run_test memory_enable_bad "$netlist" "$work/memory_enable"
run_test power_window_bad "$netlist" "$work/power_window"
run_test program_memory_enable_bad "$netlist" "$work/program_memory_enable"
run_test ir_map_bad "$layout" "$work/ir_map" "$grade_config"
run_test abstract_bad "$layout" "$work/abstract"
run_test handoff_views_bad "$layout" "$work/handoff_views"
run_test paths_bad "$layout" "$spef" "$work/paths"
run_test handoff_arcs_bad "$handoff" "$work/handoff_arcs"
run_test handoff_compare_bad "$work/handoff_compare"
run_test clock_slew_ratio_bad "$work/clock_slew_ratio"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
