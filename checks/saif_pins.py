#!/usr/bin/env python3
# ============================================================================
# saif_pins.py   Net activity of a flat netlist onto cell pins
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader

_ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\)(?: \(IG \d+\))?)\)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Header lines, the net entries of the design's scope and the nested
    instance sections that the simulator wrote (the macros)."""
    header = []
    nets = {}
    sections = []
    depth = 0
    capture = False
    seen_instance = False
    for line in open(path):
        line = line.rstrip("\n")
        before = depth
        depth += line.count("(") - line.count(")")
        if line.startswith("(INSTANCE "):
            seen_instance = True
            if before == 3:
                capture = True
                sections.append([])
        if capture:
            sections[-1].append(line)
            capture = depth > 3
        elif not seen_instance:
            header.append(line)
        elif before == 4:
            match = _ENTRY.match(line)
            if match:
                nets[unescape(match.group(1))] = match.group(2)
    return header, nets, sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = netlist_reader.Netlist(arguments.netlist)
    header, nets, sections = read_saif(arguments.saif)
    if not nets:
        print(f"no net activity in {arguments.saif}")
        return 1

    missing = 0
    pins = 0
    with open(arguments.output, "w") as stream:
        for line in header:
            stream.write(line + "\n")
        stream.write("(INSTANCE bpe_tb\n(INSTANCE dut\n(NET\n")
        for port in design.ports:
            if port in nets:
                stream.write(f"({escape(port)} {nets[port]})\n")
        stream.write(")\n")
        for name, master in design.masters.items():
            if master.startswith("fakeram") or not design.pins[name]:
                continue
            entries = []
            for pin, net in design.pins[name].items():
                if net in nets:
                    entries.append(f"({pin} {nets[net]})")
                elif not net.startswith(("1'b", "0", "1")):
                    missing += 1
            if entries:
                pins += len(entries)
                stream.write(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        for section in sections:
            stream.write("\n".join(section) + "\n")
        stream.write(")\n)\n)\n")
    print(f"{pins} cell pins annotated, {missing} connected pins without activity, {len(sections)} macro sections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
