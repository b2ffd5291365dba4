#!/usr/bin/env bash
# ============================================================================
# power_split_bad.sh   Power split rejects a switching subtree
# ============================================================================

set -euo pipefail
work=$1
rm -rf "$work"
mkdir -p "$work"

# One gate under a root buffer, with a buffer and a flip-flop below it
cat > "$work/bpe.v" <<'VERILOG'
module bpe (clk, s_axil_aclk, d, q, q_host);
  input clk;
  input s_axil_aclk;
  input d;
  output q;
  output q_host;
  wire clk_root;
  wire gated;
  wire gated_leaf;
  wire enable;
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R \u_t2.u_gate.u_icg  (.CLK(clk_root), .ENA(enable), .SE(1'b0), .GCLK(gated));
  BUFx2_ASAP7_75t_R clkbuf_leaf_0_u_t2 (.A(gated), .Y(gated_leaf));
  DFFHQNx1_ASAP7_75t_SL \u_t2.state_reg  (.CLK(gated_leaf), .D(d), .QN(q));
  DFFHQNx1_ASAP7_75t_R \u_axil.ready_reg  (.CLK(s_axil_aclk), .D(d), .QN(q_host));
  INVx1_ASAP7_75t_SL _100_ (.A(q), .Y(enable));
endmodule
VERILOG

python3 - "$work" <<'PYTHON'
import json
import os
import sys

folder = sys.argv[1]
window = {"from_ps": 445, "to_ps": 889445, "cycles": 1000, "period_ps": 889}
for workload, leaf in (("workload", 2e-6), ("crc_only", 0.0), ("idle", 3e-7)):
    os.makedirs(os.path.join(folder, "power", workload, "split"))
    open_cycles = 1000 if workload == "workload" else 0
    json.dump({"window": window, "window_cycles": 1000, "period_ps": 889,
               "clock_gates": {"u_t2.u_gate.u_icg": {"flops": 1, "open_cycles": open_cycles,
                                                     "closed_cycles": 1000 - open_cycles}}},
              open(os.path.join(folder, "power", workload, "activity.json"), "w"))
    cells = {"clkbuf_0_clk": (1e-6, 1e-6, 1e-9), "u_t2.u_gate.u_icg": (4e-7, 0.0, 1e-9),
             "clkbuf_leaf_0_u_t2": (leaf, 0.0, 1e-9), "u_t2.state_reg": (0.0, 0.0, 2e-8),
             "u_axil.ready_reg": (5e-7, 0.0, 1e-9), "_100_": (0.0, 0.0, 1e-8)}
    lines = ["   Internal  Switching  Leakage  Total", "   Power  Power  Power  Power (Watts)", "-" * 40]
    total = {"Sequential": 0.0, "Combinational": 0.0, "Clock": 0.0}
    for name, (internal, switching, leakage) in cells.items():
        lines.append(f"{internal:.6e} {switching:.6e} {leakage:.6e} {internal + switching + leakage:.6e} {name}")
        group = "Clock" if name.startswith(("clkbuf", "u_t2.u_gate")) else \
            "Sequential" if name.endswith("_reg") else "Combinational"
        total[group] += internal + switching + leakage
    open(os.path.join(folder, "power", workload, "split", "cells.txt"), "w").write("\n".join(lines) + "\n")
    json.dump({group: {"total": value} for group, value in total.items()},
              open(os.path.join(folder, "power", workload, "split", "power.json"), "w"))
PYTHON

# The idle subtree switches under a closed gate.
if python3 checks/power_split.py --netlist "$work/bpe.v" --folder "$work/power" --title bad \
    --output "$work/split.rst" > "$work/run.log" 2>&1; then
  echo "FAIL: the power split passed a switching subtree under a closed gate"
  exit 1
fi
grep '^RESULT' "$work/run.log"
grep -q '^RESULT power split Idle .* 1 with a switching subtree .*| FAIL$' "$work/run.log"
grep -q '^RESULT power split CRC-only .* 0 with a switching subtree .*| PASS$' "$work/run.log"

# A cell table line that cannot be read stops the split.
echo "garbled line" >> "$work/power/crc_only/split/cells.txt"
if python3 checks/power_split.py --netlist "$work/bpe.v" --folder "$work/power" --title bad \
    --output "$work/split.rst" > "$work/garbled.log" 2>&1; then
  echo "FAIL: the power split passed an unreadable cell table"
  exit 1
fi
grep -q '^RESULT power split | not measured | .*unparsed line' "$work/garbled.log"
echo "PASS: the power split rejects a switching subtree under a closed gate and an unreadable table"
