#!/usr/bin/env bash
# ============================================================================
# paths_bad.sh   Path report rejects an empty path group
# ============================================================================

set -euo pipefail
layout=$1
spef=$2
work=$3
mkdir -p "$work/report"

# ----------------------------------------------------------------------------
# Timing run without stream input paths
# ----------------------------------------------------------------------------

cat > "$work/bad.sdc" <<'SDC'
source constraints/bpe_func.sdc
set_false_path -from [get_ports s_axis_*]
SDC

if DEF_IN=$layout CHECK_SPEF=$spef CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=$work/bad.sdc \
    PATHS_OUT=$work/SS_func.tsv $CHECK_PNR_RUN checks/paths.tcl > "$work/run.log" 2>&1; then
  echo "FAIL: the path report passed constraints without stream input paths"
  exit 1
fi
grep '^fault' "$work/run.log"
grep -q '^fault: no setup path in group stream_in$' "$work/run.log"

# ----------------------------------------------------------------------------
# Report without the hold path of the CRC read data
# ----------------------------------------------------------------------------

groups="stream_in stream_out host_in host_out clk_host host_clk crc_state crc_macro crc_words crc_self"
for run in SS_func FF_func SS_scan_shift FF_scan_shift; do
  corner=${run%%_*}
  mode=${run#*_}
  check=$([ "$corner" = SS ] && echo setup || echo hold)
  {
    printf 'worst\tall\t%s\t%s\t%s\t10.0\t900.0\t-50.0\tclk\tclk\t500.0\tstartpoint (DFF)\t60.0\t12\ta/QN\tb/D\n' \
      "$check" "$mode" "$corner"
    if [ "$mode" = func ]; then
      for group in $groups; do
        [ "$check/$group" = hold/crc_words ] && continue
        printf 'interface\t%s\t%s\tfunc\t%s\t20.0\t900.0\t-50.0\tclk\tclk\t500.0\tstartpoint (DFF)\t60.0\t12\ta/QN\tb/D\n' \
          "$group" "$check" "$corner"
      done
    fi
  } > "$work/report/$run.tsv"
done

if PATHS_REPORT=$work/report/report.txt PATHS_DEF=$layout PATHS_SPEF_SS=$spef PATHS_SPEF_FF=$spef \
    tclsh checks/paths.tcl > "$work/report.log" 2>&1; then
  echo "FAIL: the path report passed a run without the CRC read data hold path"
  exit 1
fi
grep '^fault' "$work/report.log"
grep -q '^fault: no hold path for crc_words in func$' "$work/report.log"
echo "PASS: the path report rejects an empty path group"
