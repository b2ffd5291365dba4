#!/usr/bin/env python3
# ============================================================================
# ir_estimate.py   Static drop estimate before routing
# ============================================================================

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

SUPPLY_V = 0.70
LOAD_FACTOR = 1.25
NETS = ("VDD", "VSS")
SOURCE_SIZE_UM = 1.5


class EstimateError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_config(path, seen=()):
    """A sign-off configuration with its included files merged in."""
    if path in seen:
        raise EstimateError(f"{path} includes itself")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    merged = {}
    for included in ([config["include"]] if isinstance(config.get("include"), str) else config.get("include", [])):
        merge(merged, read_config(included, seen + (path,)))
    merge(merged, config)
    return merged


def merge(target, source):
    for key, value in source.items():
        if isinstance(value, dict) and isinstance(target.get(key), dict):
            merge(target[key], value)
        elif isinstance(value, list) and isinstance(target.get(key), list):
            target[key] = target[key] + value
        else:
            target[key] = value


def grade_figures(config, period_ps):
    """Drop limit at full load and assumed memory power of the grade."""
    limit = config.get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        raise EstimateError("the configuration gives no limits.ir_drop_pct")
    macro_mw = config.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise EstimateError("the configuration gives no power.macro_mw")
    clocks = [clock for clock in config.get("timing", {}).get("clock", []) if clock.get("name") == "clk"]
    if len(clocks) != 1 or "period_ns" not in clocks[0]:
        raise EstimateError("the configuration gives no single clk period")
    if abs(1000.0 * clocks[0]["period_ns"] - period_ps) > 0.1:
        raise EstimateError(f"the configuration's clk period is {1000.0 * clocks[0]['period_ns']:.1f} ps, "
                            f"not the grade's {period_ps:.1f} ps")
    return float(limit), {name: float(value) for name, value in macro_mw.items()}


def read_sources(path):
    """Feed points of each rail from the flow's bump file."""
    with open(path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    points = {}
    for net in NETS:
        entries = sources.get(net)
        if not entries:
            raise EstimateError(f"{path} has no power.sources.{net}")
        for entry in entries:
            if len(entry) != 3 or entry[0] != "M9":
                raise EstimateError(f"{path}: {net} source {entry} is not an M9 point")
        points[net] = [(float(x), float(y)) for _, x, y in entries]
    return points


def read_activity(path, period_ps):
    """The workload run's summary, which must be of the grade's period."""
    summary = json.load(open(path))
    if summary.get("workload") != "workload":
        raise EstimateError(f"{path} is of the {summary.get('workload')} run, not the full-load workload")
    if summary.get("period_ps") != round(period_ps):
        raise EstimateError(f"{path} was run at {summary.get('period_ps')} ps, not at {round(period_ps)} ps")
    if not os.path.exists(summary.get("activity", "")):
        raise EstimateError(f"no activity file {summary.get('activity')}")
    return summary


def read_drops(path, net):
    """Drop in volts at each instance pin, and the worst one."""
    worst = None
    nodes = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in header:
                raise EstimateError(f"{path} has no column '{field}'")
        columns = [header.index(field) for field in ("Instance", "X location", "Y location", "Voltage")]
        for row in reader:
            if len(row) != len(header):
                raise EstimateError(f"{path} line {reader.line_num} is not a node: {','.join(row)}")
            try:
                instance = row[columns[0]].strip()
                x, y, volts = (float(row[column]) for column in columns[1:])
            except ValueError:
                raise EstimateError(f"{path} line {reader.line_num} is not a node: {','.join(row)}") from None
            drop = SUPPLY_V - volts if net == "VDD" else volts
            nodes += 1
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, instance)
    if worst is None:
        raise EstimateError(f"{path} holds no node")
    return worst, nodes


def solver_report(log, net):
    """Total power and worst drop that the solver printed for a rail."""
    block = re.search(r"^Net\s+:\s+" + net + r"\s*$(.*?)^#+\s*$", log, re.M | re.S)
    if not block:
        raise EstimateError(f"the layout session printed no drop report of {net}")
    figures = {}
    for name, key in (("Total power", "power_w"), ("Worstcase IR drop", "drop_v")):
        match = re.search(r"^" + name + r"\s*:\s+(\S+)\s+[WV]\s*$", block.group(1), re.M)
        if not match:
            raise EstimateError(f"the drop report of {net} has no line '{name}'")
        figures[key] = float(match.group(1))
    return figures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="saved layout of the stage")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout, for the map's outline")
    parser.add_argument("--bumps", required=True, help="bump file of the flow with the feed points")
    parser.add_argument("--config", required=True, help="sign-off configuration of the grade")
    parser.add_argument("--activity", required=True, help="summary of the workload run (activity.json)")
    parser.add_argument("--macro-views", required=True, help="memory timing views without power groups")
    parser.add_argument("--period-ps", required=True, type=float, help="the grade's clk period (CLK_PERIOD_PS)")
    parser.add_argument("--clocks", required=True, choices=("ideal", "propagated"),
                        help="ideal on stages before the clock tree")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(arguments.work, exist_ok=True)
    for net in NETS:
        for suffix in ("vsrc", "voltage.csv", "errors.txt"):
            path = os.path.join(arguments.work, f"{net}.{suffix}")
            if os.path.exists(path):
                os.remove(path)
    picture = os.path.join(arguments.work, "ir_estimate.png")
    if os.path.exists(picture):
        os.remove(picture)

    try:
        # Inputs
        for path in [arguments.odb, arguments.def_path] + arguments.macro_views.split():
            if not os.path.exists(path):
                raise EstimateError(f"no input {path}")
        if os.environ.get("CLK_PERIOD_PS") is None or abs(float(os.environ["CLK_PERIOD_PS"]) - arguments.period_ps) > 0.01:
            raise EstimateError(f"CLK_PERIOD_PS is {os.environ.get('CLK_PERIOD_PS')}, not {arguments.period_ps}")
        limit, macro_mw = grade_figures(read_config(arguments.config), arguments.period_ps)
        sources = read_sources(arguments.bumps)
        activity = read_activity(arguments.activity, arguments.period_ps)
        print(f"{activity['workload']} window {activity['window']['from_ns']:.3f} to {activity['window']['to_ns']:.3f} ns, "
              f"{activity['window_cycles']} cycles of {activity['period_ps']} ps, "
              f"pin coverage {100.0 * activity['pin_coverage']:.1f} %, {arguments.clocks} clocks")
        print("memory power assumed at the grade: "
              + ", ".join(f"{name} {value:.2f} mW" for name, value in sorted(macro_mw.items())))

        # Sources in the solver's format: x, y, size in um, volts
        for net in NETS:
            volts = SUPPLY_V if net == "VDD" else 0.0
            with open(os.path.join(arguments.work, f"{net}.vsrc"), "w") as stream:
                for x, y in sources[net]:
                    stream.write(f"{x:.3f}, {y:.3f}, {SOURCE_SIZE_UM}, {volts}\n")

        # Layout session
        environment = dict(os.environ, IR_ODB=arguments.odb, IR_CLOCKS=arguments.clocks, IR_ACTIVITY=activity["activity"],
                           IR_MACRO_LIBS=arguments.macro_views, IR_WORK=arguments.work, IR_SUPPLY_V=str(SUPPLY_V),
                           IR_MACRO_MW=" ".join(f"{name} {value}" for name, value in macro_mw.items()))
        command = shlex.split(os.environ["CHECK_PNR_RUN"]) + [os.path.join(root, "checks", "ir_estimate.tcl")]
        timeout = float(os.environ.get("IR_PNR_TIMEOUT", "2400"))
        session_log = os.path.join(arguments.work, "session.log")
        with open(session_log, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=root, env=environment,
                                        timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                raise EstimateError(f"the layout session ran past {timeout:.0f} s; see {session_log}") from None
        log = open(session_log, errors="replace").read()
        errors = re.findall(r"^(?:\[ERROR.*|Error: .*)$", log, re.M)
        if status != 0 or errors or not re.search(r"^ir_estimate finished$", log, re.M):
            raise EstimateError(f"the layout session failed (status {status}"
                                f"{': ' + errors[0] if errors else ''}); see {session_log}")
        memory = re.search(r"^memory power (\S+) W in (\d+) memories$", log, re.M)
        if not memory:
            raise EstimateError(f"the layout session printed no memory power; see {session_log}")

        # Worst pins against the solver's own figures
        worst = {}
        for net in NETS:
            path = os.path.join(arguments.work, f"{net}.voltage.csv")
            if not os.path.exists(path):
                raise EstimateError(f"no drop file {path}")
            worst[net], nodes = read_drops(path, net)
            report = solver_report(log, net)
            # The solver prints three digits.
            if abs(report["drop_v"] - worst[net][0]) > 0.006 * report["drop_v"] + 1e-6:
                raise EstimateError(f"{net}: the solver reports {1000 * report['drop_v']:.3f} mV, "
                                    f"the drop file {1000 * worst[net][0]:.3f} mV")
            worst[net] += (report["power_w"], nodes)

        # Map at 1.25 times full load
        map_log = os.path.join(arguments.work, "ir_map.log")
        with open(map_log, "w") as stream:
            drawn = subprocess.run([sys.executable, os.path.join(root, "checks", "ir_map.py"),
                                    "--folder", arguments.work, "--def", arguments.def_path,
                                    "--bumps", arguments.bumps, "--config", arguments.bumps, "--output", picture],
                                   stdout=stream, stderr=subprocess.STDOUT).returncode
        if drawn != 0 or not os.path.exists(picture):
            raise EstimateError(f"the drop map was not drawn; see {map_log}")
    except (OSError, ValueError, KeyError, TypeError, EstimateError, tomllib.TOMLDecodeError,
            json.JSONDecodeError) as error:
        print(error)
        print(f"RESULT ir_estimate | not measured | at most the limit at full load | FAIL")
        return 1

    # Drop table
    print()
    print(f"Static drop of {arguments.odb}, {worst['VDD'][4] * 1000:.2f} mW of which {float(memory.group(1)) * 1000:.2f} mW "
          f"in {memory.group(2)} memories, scaled linearly with load")
    print()
    print(f"{'rail':4s}  {'load':>5s}  {'drop mV':>8s}  {'supply %':>8s}  {'worst x um':>10s}  {'worst y um':>10s}  instance")
    for net in NETS:
        drop, x, y, instance, _, _ = worst[net]
        for load in (1.0, LOAD_FACTOR):
            print(f"{net:4s}  {load:5.2f}  {1000.0 * load * drop:8.2f}  {100.0 * load * drop / SUPPLY_V:8.2f}"
                  f"  {x:10.3f}  {y:10.3f}  {instance}")
    print()

    failed = False
    for net in NETS:
        drop, x, y, _, _, nodes = worst[net]
        percent = 100.0 * drop / SUPPLY_V
        failed |= percent > limit
        print(f"RESULT ir_estimate {net} | {1000.0 * drop:.2f} mV ({percent:.2f} %) at full load, "
              f"{1000.0 * LOAD_FACTOR * drop:.2f} mV ({LOAD_FACTOR * percent:.2f} %) at {LOAD_FACTOR:.2f} times, "
              f"worst at ({x:.2f}, {y:.2f}) um of {nodes} pins | at most {limit:.2f} % at full load, "
              f"{LOAD_FACTOR * limit:.2f} % at {LOAD_FACTOR:.2f} times | {'FAIL' if percent > limit else 'PASS'}")
    print(f"RESULT ir_estimate map | {picture} | both rails at {LOAD_FACTOR:.2f} times full load | INFO")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
