#!/usr/bin/env python3
# ============================================================================
# workload_activity.py   Netlist run of one workload and its activity
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader

# The bench rounds its period to whole picoseconds and raises the first
# clock edge after the low half.
PERIOD_PS = 889
FIRST_EDGE_PS = PERIOD_PS - PERIOD_PS // 2


def edge_time(cycle):
    return FIRST_EDGE_PS + (cycle - 1) * PERIOD_PS


def run(command, log_path, root):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode


def macro_enables(saif_path):
    """Cycles with ce_in high for each macro section of the activity file."""
    enables = {}
    instance = None
    for line in open(saif_path):
        if line.startswith("(INSTANCE "):
            instance = re.sub(r"\\(.)", r"\1", line[len("(INSTANCE "):].strip())
        match = re.match(r"^\(ce_in \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)", line)
        if match and instance:
            enables[instance] = {"high_ps": int(match.group(2)), "unknown_ps": int(match.group(3))}
    return enables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--workload", required=True, help="the bench's test name")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(arguments.work, exist_ok=True)
    summary_path = os.path.join(arguments.work, "activity.json")
    if os.path.exists(summary_path):
        os.remove(summary_path)
    if not os.path.exists(arguments.netlist):
        print(f"no netlist {arguments.netlist}")
        return 1

    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as stream:
        stream.write(open(arguments.models).read())
        stream.write(os.path.abspath(arguments.netlist) + "\n")
        stream.write(os.path.join(root, "tb", "bpe_tb.sv") + "\n")
    template = os.environ["CHECK_SIM_RUN"].format(files=files, top="bpe_tb")

    # First run: the bench's verdict and the marks of its steady window
    plain_log = os.path.join(arguments.work, "bench.log")
    status = run(shlex.split(template) + [f"+test={arguments.workload}"], plain_log, root)
    output = open(plain_log).read()
    marks = {int(number): int(cycle) for number, cycle in re.findall(r"^MARK (\d+) (\d+)", output, re.M)}
    passed = status == 0 and re.search(r"^BENCH PASS$", output, re.M) and not re.search(r"BENCH FAIL", output)
    if not passed or 1 not in marks or 2 not in marks:
        print(f"the {arguments.workload} run on the netlist failed or printed no window; see {plain_log}")
        return 1
    start = edge_time(marks[1])
    end = edge_time(marks[2])
    print(f"{arguments.workload}: window from cycle {marks[1]} to {marks[2]} ({marks[2] - marks[1]} cycles)")

    # Second run: activity over the window alone. The run stops at the
    # window's end, so its exit status is not the bench's.
    saif = os.path.join(arguments.work, "nets.saif")
    activity_log = os.path.join(arguments.work, "activity.log")
    window = os.environ["CHECK_SIM_WINDOW"].format(activity=saif, scope="bpe_tb.dut", start=start, end=end)
    run(shlex.split(template) + shlex.split(window) + [f"+test={arguments.workload}"], activity_log, root)
    duration = re.search(r"^\(DURATION (\d+)\)", open(saif).read(4096), re.M) if os.path.exists(saif) else None
    if not duration or int(duration.group(1)) != end - start:
        print(f"the activity run did not cover the window; see {activity_log}")
        return 1
    if f"MARK 1 {marks[1]}" not in open(activity_log).read():
        print("the activity run took another course than the first run")
        return 1

    # Net activity onto cell pins, for the timer's reader
    pins_saif = os.path.join(arguments.work, "pins.saif")
    mapping = subprocess.run([sys.executable, os.path.join(root, "checks", "saif_pins.py"),
                              "--netlist", arguments.netlist, "--saif", saif, "--output", pins_saif],
                             capture_output=True, text=True)
    print(mapping.stdout.strip())
    if mapping.returncode != 0:
        return 1
    counts = re.search(r"^(\d+) cell pins annotated, (\d+) connected pins without activity", mapping.stdout, re.M)
    coverage = int(counts.group(1)) / max(1, int(counts.group(1)) + int(counts.group(2)))

    enables = macro_enables(saif)
    design = netlist_reader.Netlist(arguments.netlist)
    macros = {name: master for name, master in design.masters.items() if master.startswith("fakeram")}
    cycles = marks[2] - marks[1]
    table = {}
    for name, master in sorted(macros.items()):
        entry = enables.get(name)
        table[name] = {
            "master": master,
            "enabled_cycles": round(entry["high_ps"] / PERIOD_PS) if entry else None,
            "unknown_cycles": round(entry["unknown_ps"] / PERIOD_PS) if entry else None,
        }
        print(f"  {name:40s} {master:18s} {table[name]['enabled_cycles']!s:>6} of {cycles} cycles enabled")

    json.dump({"workload": arguments.workload, "window_cycles": cycles, "period_ps": PERIOD_PS,
               "pin_coverage": coverage, "activity": pins_saif, "macros": table},
              open(summary_path, "w"), indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
