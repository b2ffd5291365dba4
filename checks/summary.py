#!/usr/bin/env python3
# ============================================================================
# summary.py   Table of the project checks
# ============================================================================

import os
import sys

# Arguments: LOG_DIR NAME...  (one log a check, each with RESULT lines)


def main():
    folder = sys.argv[1]
    names = sys.argv[2:]
    rows = []
    for name in names:
        path = os.path.join(folder, f"{name}.log")
        found = []
        if os.path.exists(path):
            for line in open(path, errors="replace"):
                if line.startswith("RESULT "):
                    fields = [field.strip() for field in line[len("RESULT "):].split("|")]
                    if len(fields) == 4:
                        found.append(fields)
        rows += found or [[name, "no result", f"see {path}", "FAIL"]]

    widths = [max(len(row[index]) for row in rows + [["check", "figure", "limit", "result"]]) for index in range(4)]
    widths[1] = min(widths[1], 90)
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(title.ljust(width) for title, width in zip(("check", "figure", "limit", "result"), widths)))
    print(line)
    for row in rows:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)))
    print(line)
    failed = sum(1 for row in rows if row[3] == "FAIL")
    passed = sum(1 for row in rows if row[3] == "PASS")
    if len(rows) - failed - passed:
        print(f"{len(rows) - failed - passed} rows are figures without a limit (INFO, N/A)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
