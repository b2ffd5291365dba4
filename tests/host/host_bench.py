#!/usr/bin/env python3
# ============================================================================
# host_bench.py   Host port bench against a reference commit's RTL
# ============================================================================

import argparse
import json
import os
import shlex
import subprocess
import sys

BENCH = os.path.join("tests", "host", "host_port_tb.sv")
TOP = "host_port_tb"
CASES = [
    ("host_reset_access", "a. read and write in the first cycle after s_axil_aresetn"),
    ("core_reset_idle", "b. rst_n alone with the host idle"),
    ("irq_idle", "c. irq rising with the host idle"),
    ("back_to_back_reads", "d. back-to-back reads of different registers"),
    ("split_write_beats", "e. writes with address and data in different cycles"),
]


def git_show(root, revision, path):
    return subprocess.run(["git", "-C", root, "show", f"{revision}:{path}"], check=True,
                          capture_output=True, text=True).stdout


def write_file_list(path, models, defines, sources, bench):
    with open(path, "w") as stream:
        for model in models:
            stream.write(model + "\n")
        for define in defines:
            stream.write(f"+define+{define}\n")
        for source in sources:
            stream.write(source + "\n")
        stream.write(bench + "\n")


def simulate(root, work, files, period_ns):
    command = shlex.split(os.environ["CHECK_SIM_RUN"].format(files=files, top=TOP))
    command.append(f"+period_ns={period_ns}")
    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode
    return status, log_path


# Trace lines, verdicts and error lines of each case, in the order printed
def read_log(log_path):
    cases = {}
    current = None
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        words = line.split()
        if line.startswith("BEGIN "):
            current = cases.setdefault(words[1], {"trace": [], "verdict": None, "errors": []})
        elif line.startswith("TRACE ") and words[1] in cases:
            cases[words[1]]["trace"].append(" ".join(words[2:]))
        elif line.startswith("CASE ") and words[1] in cases:
            cases[words[1]]["verdict"] = words[2]
            current = None
        elif current is not None and ("error" in line.lower() or "assert" in line.lower()):
            current["errors"].append(line)
    return cases


def first_difference(trace, reference):
    for index, (line, expected) in enumerate(zip(trace, reference)):
        if line != expected:
            return index, line, expected
    if len(trace) != len(reference):
        index = min(len(trace), len(reference))
        return index, f"{len(trace)} lines", f"{len(reference)} lines"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description")
    parser.add_argument("--reference", required=True, help="commit whose RTL gives the expected port traces")
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of an RTL file of the design description")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    models = sorted(os.path.join(root, "tb", "models", name)
                    for name in os.listdir(os.path.join(root, "tb", "models")) if name.endswith(".sv"))
    bench = os.path.join(root, BENCH)
    replacements = dict(entry.split("=", 1) for entry in arguments.replace)

    # The design under test
    design = json.load(open(os.path.join(root, arguments.design)))
    defines = design.get("defines") or []
    period_ns = design["clocks"][0]["period_ns"]
    sources = [os.path.abspath(replacements.pop(path)) if path in replacements else os.path.join(root, path)
               for path in design["files"]]
    if replacements:
        print("not in the design description:", " ".join(replacements))
        return 2

    # The reference, from its own design description
    reference_root = os.path.join(work, "reference")
    reference_design = json.loads(git_show(root, arguments.reference, arguments.design))
    reference_sources = []
    for path in reference_design["files"]:
        copy = os.path.join(reference_root, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as stream:
            stream.write(git_show(root, arguments.reference, path))
        reference_sources.append(copy)

    runs = {}
    for name, run_sources, run_defines in (("design", sources, defines),
                                           ("reference", reference_sources,
                                            reference_design.get("defines") or [])):
        run_work = os.path.join(work, name)
        os.makedirs(run_work, exist_ok=True)
        files = os.path.join(run_work, "files.f")
        write_file_list(files, models, run_defines, run_sources, bench)
        status, log_path = simulate(root, run_work, files, period_ns)
        runs[name] = (status, log_path, read_log(log_path))

    status, log_path, cases = runs["design"]
    reference_status, reference_log, reference_cases = runs["reference"]
    passed = failed = 0
    for case, title in CASES:
        faults = []
        result = cases.get(case)
        expected = reference_cases.get(case)
        if result is None or result["verdict"] is None:
            faults.append("did not finish")
        else:
            if result["verdict"] != "PASS":
                faults.append("bench checks failed")
            faults += result["errors"][:3]
        if expected is None or expected["verdict"] != "PASS":
            faults.append(f"reference run did not pass ({reference_log})")
        figure = "no trace"
        if result is not None and expected is not None:
            difference = first_difference(result["trace"], expected["trace"])
            if difference is None:
                figure = f"{len(result['trace'])} clk cycles equal to {arguments.reference}"
            else:
                index, line, reference_line = difference
                figure = f"trace differs from {arguments.reference} at clk cycle {index}"
                faults.append(f"cycle {index}: {line}")
                faults.append(f"expected: {reference_line}")
        ok = not faults
        passed += ok
        failed += not ok
        print(f"RESULT host port {title} | {figure} | bench checks and port trace | {'PASS' if ok else 'FAIL'}")
        for fault in faults:
            print("  fault:", fault)
    # An error outside the cases, or in the reference, still fails the bench.
    ok = status == 0 and reference_status == 0
    passed += ok
    failed += not ok
    print(f"RESULT host port simulations | exit status {status}, reference {reference_status} | both 0 | "
          f"{'PASS' if ok else 'FAIL'}")
    if not ok:
        print(f"  fault: see {log_path} and {reference_log}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
