#!/usr/bin/env python3
# ============================================================================
# barred_cells.py   Barred cells in the final netlist
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter

# The scan step swaps every flip-flop for a scan flip-flop, and the RTL's
# clock gate wrappers instantiate the clock gate cell. Both classes are
# barred from synthesis and sizing, so that no other step adds them.
PLACED_ON_PURPOSE = (
    ("SDF*", "*", "scan flip-flops from the scan step"),
    ("ICG*", "*.u_icg", "clock gates of the RTL's wrappers"),
)

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--barred", required=True, help="the flow's barred cell patterns")
    args = parser.parse_args()

    patterns = args.barred.split()
    if not patterns:
        print("fault: no barred patterns given")
        return 1
    text = open(args.netlist).read()
    instances = [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(text) if master not in KEYWORDS]
    if not instances:
        print(f"fault: no instances read from {args.netlist}")
        return 1

    barred = Counter()
    on_purpose = Counter()
    for master, name in instances:
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            continue
        reason = next((reason for cell, instance, reason in PLACED_ON_PURPOSE
                       if fnmatch.fnmatchcase(master, cell) and fnmatch.fnmatchcase(name, instance)), None)
        if reason:
            on_purpose[reason] += 1
        else:
            barred[master] += 1

    for reason, count in sorted(on_purpose.items()):
        print(f"placed on purpose: {count} {reason}")
    for master, count in barred.most_common():
        print(f"barred: {count} {master}")
    total = sum(barred.values())
    print(f"RESULT barred cells | {total} of {len(instances)} instances in {len(barred)} barred cells | none | "
          f"{'PASS' if total == 0 else 'FAIL'}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
