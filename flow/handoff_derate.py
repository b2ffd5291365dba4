#!/usr/bin/env python3
# ============================================================================
# handoff_derate.py   Block derates on the timing view's output arcs
# ============================================================================

import argparse
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$")


def block_derates(sdc_path):
    """Early and late derates that the constraints set on every cell and net.
    A derate on named cells (the memories) is not one of them."""
    found = {}
    for line in open(sdc_path):
        match = DERATE.match(line.split("#")[0])
        if match:
            edge, value, kind = match.groups()
            found[(edge, kind)] = float(value)
    for edge in ("early", "late"):
        if (edge, "cell") not in found or (edge, "net") not in found:
            raise ValueError(f"{sdc_path}: no {edge} derate on every cell and net")
        if found[(edge, "cell")] != found[(edge, "net")]:
            raise ValueError(f"{sdc_path}: {edge} cell and net derates differ, so one factor cannot stand for both")
    return found[("early", "cell")], found[("late", "cell")]


def scale_values(block, factor):
    def scale(match):
        numbers = [f"{float(value) * factor:.2f}".rstrip("0").rstrip(".") for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([-0-9.eE+,]+)"', scale, block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    early, late = block_derates(args.sdc)
    text = open(args.input).read()

    # Each clock-to-output timing group of an output pin: the one with an
    # sdf_cond holds the early delays, the other the late ones. Transitions
    # are left as written, since the derates apply to delays only.
    timing = re.compile(r"(      timing\(\) \{\n.*?\n      \}\n)", re.S)
    scaled = {"early": 0, "late": 0}

    def derate_group(match):
        group = match.group(1)
        if "timing_type : rising_edge;" not in group:
            return group
        edge = "early" if "sdf_cond" in group else "late"
        factor = early if edge == "early" else late
        scaled[edge] += 1
        return re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{\n)(.*?)(\n        \})",
                      lambda table: table.group(1) + scale_values(table.group(2), factor) + table.group(3),
                      group, flags=re.S)

    text = timing.sub(derate_group, text)
    if scaled["early"] == 0 or scaled["late"] == 0 or scaled["early"] != scaled["late"]:
        sys.exit(f"{args.input}: {scaled['early']} early and {scaled['late']} late clock-to-output groups")

    note = (f"  /* Clock-to-output delays carry the block's derates ({late:g} late, {early:g} early),\n"
            f"     which the timing model leaves out. */\n")
    text = re.sub(r"(library \([^)]*\) \{\n)", lambda header: header.group(1) + note, text, count=1)
    open(args.output, "w").write(text)
    print(f"derated {scaled['late']} output arcs: late {late:g}, early {early:g}")


if __name__ == "__main__":
    main()
