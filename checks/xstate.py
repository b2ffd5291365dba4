#!/usr/bin/env python3
# ============================================================================
# xstate.py   Four-state reset simulation of the RTL or a netlist
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

OUTPUTS = 11
TRANSFERS = 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="rtl or a netlist path")
    parser.add_argument("--models", required=True, help="file list of cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json", help="design description of the RTL view")
    arguments = parser.parse_args()

    label = "RTL" if arguments.view == "rtl" else "netlist"
    name = f"four-state reset ({label})"

    def result(figure, ok):
        print(f"RESULT {name} | {figure} | no unknown control output | {'PASS' if ok else 'FAIL'}")

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    defines = []
    if arguments.view == "rtl":
        design = json.load(open(os.path.join(root, arguments.design)))
        sources = [os.path.join(root, path) for path in design["files"]]
        defines = design.get("defines") or []
    else:
        sources = [os.path.abspath(arguments.view)]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        print("missing:", " ".join(missing))
        result("no design", False)
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as stream:
        stream.write(open(arguments.models).read())
        for define in defines:
            stream.write(f"+define+{define}\n")
        for path in sources:
            stream.write(path + "\n")
        stream.write(os.path.join(root, "checks", "xstate_tb.sv") + "\n")

    command = shlex.split(os.environ["CHECK_SIM_RUN"].format(files=files, top="xstate_tb"))
    log_path = os.path.join(arguments.work, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode
    output = open(log_path).read()

    for line in output.splitlines():
        if line.startswith("XSTATE"):
            print(line)
    counts = {match[0]: int(match[1]) for match in re.findall(r"^XSTATE output (\S+) unknown in (\d+) of", output, re.M)}
    samples = re.findall(r"unknown in \d+ of (\d+) samples", output)
    answered = re.search(r"^XSTATE transfers (\d+) of", output, re.M)

    faults = []
    if status != 0:
        faults.append(f"the simulation ended with status {status}; see {log_path}")
    if len(counts) != OUTPUTS:
        faults.append(f"{len(counts)} of {OUTPUTS} outputs reported")
    faults += [f"{output_name} unknown in {count} samples" for output_name, count in counts.items() if count]
    if not answered or int(answered.group(1)) != TRANSFERS:
        faults.append(f"{answered.group(1) if answered else 0} of {TRANSFERS} host transfers answered")
    for fault in faults:
        print("fault:", fault)

    unknown_outputs = sum(1 for count in counts.values() if count)
    figure = f"{unknown_outputs} of {OUTPUTS} outputs unknown, {samples[0] if samples else 0} cycles, 4 reset sequences"
    if defines:
        figure += f", defines {' '.join(defines)}"
    result(figure, not faults)
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
