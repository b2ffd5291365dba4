#!/usr/bin/env python3
# ============================================================================
# scan_shift.py   Scan shift simulation through every chain
# ============================================================================

import argparse
import math
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader

CHAINS = 8
PERIOD_NS = 10.0
PATTERN_BITS = 256


def result(figure, ok):
    print(f"RESULT scan shift | {figure} | {CHAINS} chains, every bit | {'PASS' if ok else 'FAIL'}")


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def trace(design, chain):
    """Cells of one chain in shift order, the inversions on its path and
    the faults found."""
    cells = []
    inversions = 0
    faults = []
    net = f"scan_in[{chain}]"
    while True:
        sinks, ports = design.forward(net)
        scan_sinks = [(name, parity) for name, pin, parity in sinks
                      if pin == "SI" and design.masters[name].startswith("SDF")]
        if not scan_sinks:
            reached = [(port, parity) for port, parity in ports if port == f"scan_out[{chain}]"]
            if len(reached) != 1:
                faults.append(f"chain {chain} ends at {net} without reaching scan_out[{chain}]")
            else:
                inversions += reached[0][1]
            break
        if len(scan_sinks) > 1:
            faults.append(f"chain {chain} forks at {net} into {len(scan_sinks)} scan inputs")
            break
        name, parity = scan_sinks[0]
        if name in cells:
            faults.append(f"chain {chain} loops at {name}")
            break
        cells.append(name)
        inversions += parity + 1
        net = design.pins[name].get("QN")
        if net is None:
            faults.append(f"{name} has no QN net")
            break
    return cells, inversions % 2, faults


def latency(design, cells):
    """Shift cycles from a bit driven a quarter period after a falling edge
    to the sample three quarters into the cycle after the last capture."""
    time = 0.25
    for name in cells:
        edge = 0.5 if design.masters[name].startswith("SDFH") else 0.0
        time = math.floor(time - edge) + 1 + edge
    return math.floor(time - 0.75) + 1


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

BENCH = """`timescale 1ns/1ps

module scan_shift_tb;

{declarations}

  bpe dut (
{connections}
  );

  localparam int BITS = {bits};
  localparam int CYCLES = {cycles};

  logic [BITS-1:0] pattern [8];
  int length [8];
  int parity [8];
  int delay [8];
  int compared [8];
  int mismatched [8];
  int unknown [8];

  initial begin
{settings}
    scan_en = 1'b1;
    for (int chain = 0; chain < 8; chain++) begin
      compared[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
    end

    // Both clocks at the shift rate and in phase
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #({quarter});
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = cycle < BITS ? pattern[chain][BITS - 1 - cycle] : 1'b0;
      end
      #({quarter});
      clk = 1'b1;
      s_axil_aclk = 1'b1;
      #({quarter});
      for (int chain = 0; chain < 8; chain++) begin
        int bit_index;
        logic expected;
        bit_index = cycle - delay[chain];
        if (bit_index >= 0 && bit_index < BITS) begin
          expected = pattern[chain][BITS - 1 - bit_index] ^ parity[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatched[chain]++;
          end
        end
      end
      #({quarter});
      clk = 1'b0;
      s_axil_aclk = 1'b0;
    end

    for (int chain = 0; chain < 8; chain++) begin
      $display("CHAIN %0d length %0d parity %0d compared %0d mismatched %0d unknown %0d",
               chain, length[chain], parity[chain], compared[chain], mismatched[chain], unknown[chain]);
    end
    $finish;
  end

endmodule
"""


def write_bench(path, design, chains):
    vectors = {}
    for port in design.ports:
        vectors.setdefault(port.split("[")[0], []).append(port)

    declarations = []
    for base, bits in sorted(vectors.items()):
        kind = "logic" if design.ports[bits[0]] == "input" else "wire"
        width = f"[{len(bits) - 1}:0] " if "[" in bits[0] else ""
        declarations.append(f"  {kind} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(vectors))

    # Every chain shifts its own random pattern, which ends in a fixed tail.
    generator = random.Random(7)
    settings = []
    for entry in chains:
        index = entry["chain"]
        bits = "".join(generator.choice("01") for _ in range(PATTERN_BITS - 8)) + "00110101"
        settings += [f"    pattern[{index}] = {PATTERN_BITS}'b{bits};",
                     f"    length[{index}] = {len(entry['cells'])};",
                     f"    parity[{index}] = {entry['parity']};",
                     f"    delay[{index}] = {entry['latency']};"]
    settings += [f"    {base} = '0;" for base, bits in sorted(vectors.items()) if design.ports[bits[0]] == "input"]

    cycles = max(entry["latency"] for entry in chains) + PATTERN_BITS + 4
    open(path, "w").write(BENCH.format(declarations="\n".join(declarations), connections=connections,
                                       bits=PATTERN_BITS, cycles=cycles, settings="\n".join(settings),
                                       quarter=PERIOD_NS / 4))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="file list of cell and macro models")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    if not os.path.exists(arguments.netlist):
        print(f"no netlist {arguments.netlist}")
        result("no netlist", False)
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    design = netlist_reader.Netlist(arguments.netlist)

    chains = []
    faults = []
    for chain in range(CHAINS):
        cells, parity, chain_faults = trace(design, chain)
        faults += chain_faults
        chains.append({"chain": chain, "cells": cells, "parity": parity, "latency": latency(design, cells)})
        print(f"chain {chain}: {len(cells)} cells, {'inverting' if parity else 'not inverting'}, "
              f"shift delay {chains[-1]['latency']} cycles")

    scan_cells = [name for name, master in design.masters.items() if master.startswith("SDF")]
    chained = sum(len(entry["cells"]) for entry in chains)
    if chained != len(scan_cells):
        faults.append(f"{chained} of {len(scan_cells)} scan cells are on a chain")
    for fault in faults:
        print("fault:", fault)

    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    write_bench(bench, design, chains)
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as stream:
        stream.write(open(arguments.models).read())
        stream.write(os.path.abspath(arguments.netlist) + "\n")
        stream.write(os.path.abspath(bench) + "\n")

    command = shlex.split(os.environ["CHECK_SIM_RUN"].format(files=files, top="scan_shift_tb"))
    log_path = os.path.join(arguments.work, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    output = open(log_path).read()

    reports = {int(match[0]): tuple(map(int, match[1:])) for match in
               re.findall(r"^CHAIN (\d+) length (\d+) parity (\d+) compared (\d+) mismatched (\d+) unknown (\d+)", output, re.M)}
    ok = status == 0 and not faults and len(reports) == CHAINS
    for chain in range(CHAINS):
        if chain not in reports:
            print(f"chain {chain}: no result from the simulation")
            continue
        length, parity, compared, mismatched, unknown = reports[chain]
        good = compared == PATTERN_BITS and mismatched == 0 and unknown == 0 and length > 0
        ok = ok and good
        print(f"chain {chain}: {compared} bits compared, {mismatched} wrong, {unknown} unknown  {'ok' if good else 'FAILED'}")
    if status != 0:
        print(f"the simulation ended with status {status}; see {log_path}")

    lengths = [len(entry["cells"]) for entry in chains]
    result(f"{sum(1 for chain, entry in reports.items() if entry[2] == PATTERN_BITS and entry[3] == 0 and entry[4] == 0)} "
           f"of {CHAINS} chains shift, {chained} cells, lengths {min(lengths)} to {max(lengths)}", ok)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
