#!/usr/bin/env python3
# ============================================================================
# seq_loop.py   Directed bench of one-step loops at a grade
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

TIMEOUT_S = 600


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description whose RTL files are simulated")
    parser.add_argument("--models", required=True, help="file list of cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", required=True, help="the bench's plusargs, as in the sign-off configuration")
    parser.add_argument("--period-ps", required=True, type=float, help="the grade's clk period (CLK_PERIOD_PS)")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    grade_ps = round(arguments.period_ps)
    name = f"one-step loop bench {arguments.period_ps:g} ps"
    limit = "BENCH PASS as its last line, at the grade's period"

    def result(figure, ok):
        print(f"RESULT {name} | {figure} | {limit} | {'PASS' if ok else 'FAIL'}")
        return 0 if ok else 1

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    design = json.load(open(os.path.join(root, arguments.design)))
    sources = [os.path.join(root, path) for path in design["files"]] + [os.path.join(root, arguments.bench)]
    defines = design.get("defines") or []
    missing = [path for path in sources + [arguments.models] if not os.path.exists(path)]
    if missing:
        print("missing:", " ".join(missing))
        return result("not run", False)

    os.makedirs(arguments.work, exist_ok=True)
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as stream:
        stream.write(open(arguments.models).read())
        for define in defines:
            stream.write(f"+define+{define}\n")
        for path in sources:
            stream.write(path + "\n")

    command = shlex.split(os.environ["CHECK_SIM_RUN"].format(files=files, top=arguments.top))
    command += shlex.split(arguments.plusargs) + [f"+period_ns={arguments.period_ps / 1000:g}"]
    log_path = os.path.join(arguments.work, "simulation.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=root,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = f"a time-out after {TIMEOUT_S} s"
    lines = [line.rstrip() for line in open(log_path).read().splitlines()[1:] if line.strip()]

    for line in lines:
        if line.startswith(("ERROR", "BENCH", "NOTE clk period")):
            print(line)

    # The simulator ends with status 0 after BENCH FAIL as well, so the
    # verdict is read from the bench's own lines.
    faults = []
    if status != 0:
        faults.append(f"the simulation ended with {status}; see {log_path}")
    period = re.search(r"^NOTE clk period (\d+) ps$", "\n".join(lines), re.M)
    if not period:
        faults.append("the bench printed no clk period")
    elif int(period.group(1)) != grade_ps:
        faults.append(f"the bench ran at {period.group(1)} ps, not the grade's {grade_ps} ps")
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    if errors:
        faults.append(f"{len(errors)} error lines")
    last = lines[-1] if lines else "no output"
    if last != "BENCH PASS":
        faults.append(f"the last line is '{last}'")
    for fault in faults:
        print("fault:", fault)

    runs = sum(1 for line in lines if line.startswith("RUN "))
    counted = re.search(r"\((\d+) errors\)$", last)
    verdict = "BENCH PASS" if last == "BENCH PASS" else \
        f"BENCH FAIL with {counted.group(1)} errors" if counted else "no pass line"
    defined = f", defines {' '.join(defines)}" if defines else ""
    return result(f"{runs} runs at {period.group(1) if period else '?'} ps, {verdict}{defined}", not faults)


if __name__ == "__main__":
    sys.exit(main())
