#!/usr/bin/env python3
# ============================================================================
# summary.py   Table of the project checks
# ============================================================================

import fnmatch
import os
import sys

PENDING = "signoff/pending"

# Arguments: LOG_DIR NAME...  (one log a check, each with RESULT lines)


def pending_rows():
    rows = {}
    if os.path.exists(PENDING):
        for line in open(PENDING):
            fields = line.split(None, 1)
            if fields and ":" not in fields[0]:
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def pending_key(row, pending):
    label = "_".join(row[0].split())
    return next((key for key in pending if fnmatch.fnmatchcase(label, key)), None)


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

    # A failing row should stand on the pending list under a key without a
    # colon, and a listed key under which every row passes should go.
    pending = pending_rows()
    listed = {}
    for row in rows:
        key = pending_key(row, pending)
        if key is not None:
            listed.setdefault(key, []).append(row[3])
    for row in rows:
        if row[3] == "FAIL":
            key = pending_key(row, pending)
            print(f"{row[0]}: " + (f"listed in {PENDING} as {key}" if key else f"not listed in {PENDING}"))
    for key, results in listed.items():
        if "FAIL" not in results:
            print(f"{key}: listed in {PENDING}, but every row under it passes")

    failed = sum(1 for row in rows if row[3] == "FAIL")
    passed = sum(1 for row in rows if row[3] == "PASS")
    if len(rows) - failed - passed:
        print(f"{len(rows) - failed - passed} rows are figures without a limit (INFO, N/A)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
