#!/usr/bin/env python3
# ============================================================================
# workload_activity.py   Netlist run of one workload and its activity
# ============================================================================

import argparse
import decimal
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader
import saif_pins

FLIP_FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TABLE_UNIT = re.compile(r"^u_t\d+$")


class WindowError(Exception):
    pass


def run(command, log_path, root):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode


def figure_ps(text):
    """A FIGURE value in ns as whole picoseconds, without rounding."""
    try:
        picoseconds = decimal.Decimal(text) * 1000
    except decimal.InvalidOperation:
        raise WindowError(f"unreadable window figure '{text}'")
    if picoseconds != picoseconds.to_integral_value():
        raise WindowError(f"window figure {text} ns is not a whole picosecond")
    return int(picoseconds)


def bench_window(output):
    """The steady window that the bench printed, in ps and cycles. The
    FIGURE lines are the times that sign-off reads, and they must fall on
    the rising edges of the cycles of marks 1 and 2."""
    period = re.search(r"^NOTE run .*, clk period (\d+) ps$", output, re.M)
    if not period:
        raise WindowError("the bench printed no clock period")
    period_ps = int(period.group(1))

    marks = {}
    for number, cycle in re.findall(r"^MARK ([12]) (\d+)$", output, re.M):
        if int(number) in marks:
            raise WindowError(f"mark {number} printed twice")
        marks[int(number)] = int(cycle)
    figures = {}
    for name, value in re.findall(r"^FIGURE (window_from_ns|window_to_ns) (\S+)$", output, re.M):
        if name in figures:
            raise WindowError(f"{name} printed twice")
        figures[name] = value
    for name in ("window_from_ns", "window_to_ns"):
        if name not in figures:
            raise WindowError(f"the bench printed no {name}")
    if 1 not in marks or 2 not in marks:
        raise WindowError("the bench printed no marks 1 and 2")

    start = figure_ps(figures["window_from_ns"])
    end = figure_ps(figures["window_to_ns"])
    first_edge = period_ps - period_ps // 2
    for name, time, number in (("window_from_ns", start, 1), ("window_to_ns", end, 2)):
        edge = first_edge + (marks[number] - 1) * period_ps
        if time != edge:
            raise WindowError(f"{name} {figures[name]} is {time} ps, but the edge of mark {number} "
                              f"(cycle {marks[number]}) is at {edge} ps")
    if end <= start:
        raise WindowError(f"the window ends at {end} ps, not after its start at {start} ps")

    return {"from_ns": float(figures["window_from_ns"]), "to_ns": float(figures["window_to_ns"]),
            "from_ps": start, "to_ps": end, "from_cycle": marks[1], "to_cycle": marks[2],
            "cycles": marks[2] - marks[1], "period_ps": period_ps}


def toggles(entry):
    """T0, T1, TX and TC of one activity entry."""
    return {key: int(value) for key, value in re.findall(r"\((T0|T1|TX|TC) (\d+)\)", entry)}


def macro_enables(saif_path):
    """Time with ce_in high and unknown for each macro section of the activity file."""
    enables = {}
    instance = None
    for line in open(saif_path):
        if line.startswith("(INSTANCE "):
            instance = saif_pins.unescape(line[len("(INSTANCE "):].strip())
        match = re.match(r"^\(ce_in \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)", line)
        if match and instance:
            enables[instance] = {"high_ps": int(match.group(2)), "unknown_ps": int(match.group(3))}
    return enables


def whole_cycles(picoseconds, period_ps, what):
    if picoseconds % period_ps:
        raise WindowError(f"{what}: {picoseconds} ps is not a whole number of {period_ps} ps cycles")
    return picoseconds // period_ps


def clock_gates(design, nets, window):
    """Flip-flops behind each clock gate and the cycles of its own clock in
    the window with the gate closed. A gate's output is high for its
    clock's high phase exactly in the cycles whose rising edge found its
    enable high, so the closed cycles are the clock's cycles in the window
    less its output's high time over the high phase. The host gate counts
    cycles of s_axil_aclk."""
    high_ps = window["period_ps"] // 2
    clock = toggles(nets.get("clk", ""))
    if clock.get("T1") != window["cycles"] * high_ps or clock.get("TX"):
        raise WindowError(f"clk is high for {clock.get('T1')} ps in the window, "
                          f"not {window['cycles']} high phases of {high_ps} ps")
    clocks = {"clk": (high_ps, window["cycles"])}

    host = toggles(nets.get("s_axil_aclk", ""))
    if host.get("TC") and not host.get("TX") and host["TC"] % 2 == 0:
        host_cycles = host["TC"] // 2
        if host.get("T1", 0) % host_cycles == 0:
            clocks["s_axil_aclk"] = (host["T1"] // host_cycles, host_cycles)
    host_sinks, _ = design.forward("s_axil_aclk")
    host_gates = {sink for sink, pin, _ in host_sinks if pin == "CLK" and CLOCK_GATE.match(design.masters[sink])}

    gates = {}
    for name, master in sorted(design.masters.items()):
        if not CLOCK_GATE.match(master):
            continue
        root = "s_axil_aclk" if name in host_gates else "clk"
        if root not in clocks:
            raise WindowError(f"{root} has no whole cycles in the window, so gate {name} is not measured")
        gate_high_ps, cycles = clocks[root]
        output = design.pins[name].get("GCLK")
        if output is None or output not in nets:
            raise WindowError(f"no activity for the output of clock gate {name}")
        activity = toggles(nets[output])
        if activity.get("TX"):
            raise WindowError(f"clock gate {name} has an unknown output for {activity['TX']} ps")
        open_cycles = whole_cycles(activity.get("T1", -1), gate_high_ps, f"high time of clock gate {name}")
        sinks, _ = design.forward(output)
        flops = sum(1 for sink, pin, _ in sinks if pin == "CLK" and FLIP_FLOP.match(design.masters[sink]))
        gates[name] = {"clock": root, "flops": flops, "cycles": cycles, "open_cycles": open_cycles,
                       "closed_cycles": cycles - open_cycles}
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--workload", required=True, help="the bench's test name")
    parser.add_argument("--period-ps", required=True, type=float, help="the grade's clk period (CLK_PERIOD_PS)")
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

    # The bench runs at the grade's period and keeps whole picoseconds.
    bench_arguments = [f"+test={arguments.workload}", f"+period_ns={arguments.period_ps / 1000:g}"]
    grade_ps = round(arguments.period_ps)

    # ------------------------------------------------------------------------
    # Bench verdict and window
    # ------------------------------------------------------------------------

    plain_log = os.path.join(arguments.work, "bench.log")
    status = run(shlex.split(template) + bench_arguments, plain_log, root)
    output = open(plain_log).read()
    passed = status == 0 and re.search(r"^BENCH PASS$", output, re.M) and not re.search(r"BENCH FAIL", output)
    if not passed:
        print(f"the {arguments.workload} run on the netlist failed; see {plain_log}")
        return 1
    try:
        window = bench_window(output)
    except WindowError as error:
        print(f"the {arguments.workload} run gave no usable window: {error}; see {plain_log}")
        return 1
    period_ps = window["period_ps"]
    if period_ps != grade_ps:
        print(f"the {arguments.workload} run took a clk period of {period_ps} ps, not the grade's {grade_ps} ps; "
              f"see {plain_log}")
        return 1
    start = window["from_ps"]
    end = window["to_ps"]
    cycles = window["cycles"]
    print(f"{arguments.workload}: window {window['from_ns']:.3f} to {window['to_ns']:.3f} ns, "
          f"cycles {window['from_cycle']} to {window['to_cycle']} ({cycles} cycles of {period_ps} ps)")

    # ------------------------------------------------------------------------
    # Activity over the window
    # ------------------------------------------------------------------------

    # The run stops at the window's end, so its exit status is not the bench's.
    saif = os.path.join(arguments.work, "nets.saif")
    if os.path.exists(saif):
        os.remove(saif)
    activity_log = os.path.join(arguments.work, "activity.log")
    span = os.environ["CHECK_SIM_WINDOW"].format(activity=saif, scope="bpe_tb.dut", start=start, end=end)
    run(shlex.split(template) + shlex.split(span) + bench_arguments, activity_log, root)
    duration = re.search(r"^\(DURATION (\d+)\)", open(saif).read(4096), re.M) if os.path.exists(saif) else None
    if not duration or int(duration.group(1)) != end - start:
        print(f"the activity run did not cover the window; see {activity_log}")
        return 1
    if f"MARK 1 {window['from_cycle']}" not in open(activity_log).read():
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

    # ------------------------------------------------------------------------
    # Clock gates and macro enables
    # ------------------------------------------------------------------------

    design = netlist_reader.Netlist(arguments.netlist)
    _, nets, _ = saif_pins.read_saif(saif)
    try:
        gates = clock_gates(design, nets, window)
    except WindowError as error:
        print(f"clock gates not measured: {error}")
        return 1
    flops = sum(1 for master in design.masters.values() if FLIP_FLOP.match(master))
    gated = sum(gate["flops"] for gate in gates.values())
    print(f"{len(gates)} clock gates drive {gated} of {flops} flip-flops")
    for name, gate in gates.items():
        print(f"  {name:40s} {gate['flops']:6d} flip-flops, closed in {gate['closed_cycles']:6d} of {gate['cycles']} cycles of {gate['clock']}")

    enables = macro_enables(saif)
    macros = {name: master for name, master in design.masters.items() if master.startswith("fakeram")}
    table = {}
    print(f"macro enables over {cycles} cycles")
    for name, master in sorted(macros.items()):
        entry = enables.get(name)
        unit = name.split(".")[0]
        try:
            enabled = whole_cycles(entry["high_ps"], period_ps, f"ce_in of {name}") if entry else None
        except WindowError as error:
            print(f"macro enables not measured: {error}")
            return 1
        table[name] = {
            "master": master,
            "unit": unit,
            "table": bool(TABLE_UNIT.match(unit)),
            "enabled_cycles": enabled,
            "unknown_cycles": round(entry["unknown_ps"] / period_ps) if entry else None,
        }
        print(f"  {name:40s} {master:18s} {enabled!s:>6} enabled")

    json.dump({"workload": arguments.workload, "window": window, "window_cycles": cycles, "period_ps": period_ps,
               "pin_coverage": coverage, "activity": pins_saif, "flops": flops, "clock_gates": gates,
               "macros": table},
              open(summary_path, "w"), indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
