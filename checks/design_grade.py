#!/usr/bin/env python3
# ============================================================================
# design_grade.py   Grade design description against the base one
# ============================================================================

import argparse
import json
import sys

CLOCKS = ("clk", "s_axil_aclk")
PERIOD_KEYS = ("period_ns", "target_ns")


def differences(base, grade, path=""):
    """Paths at which two JSON values differ."""
    if isinstance(base, dict) and isinstance(grade, dict):
        found = []
        for key in sorted(set(base) | set(grade)):
            if key not in base or key not in grade:
                found.append(f"{path}/{key} only in {'the grade' if key in grade else 'the base'}")
            else:
                found += differences(base[key], grade[key], f"{path}/{key}")
        return found
    if isinstance(base, list) and isinstance(grade, list) and len(base) == len(grade):
        found = []
        for index, (left, right) in enumerate(zip(base, grade)):
            found += differences(left, right, f"{path}/{index}")
        return found
    return [] if base == grade and type(base) is type(grade) else [f"{path}: {base!r} against {grade!r}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period-ps", required=True, type=float, help="the grade's clk period (CLK_PERIOD_PS)")
    parser.add_argument("--defines", nargs="*", default=[],
                        help="the defines that the grade's description alone holds (BPE_LANES=4 for the derivative)")
    arguments = parser.parse_args()

    try:
        base = json.load(open(arguments.base))
        grade = json.load(open(arguments.grade))
    except (OSError, ValueError) as error:
        print(f"fault: {error}")
        return 1

    # The host clock runs at half the core clock at every grade.
    expected = {"clk": round(arguments.period_ps / 1000, 4), "s_axil_aclk": round(2 * arguments.period_ps / 1000, 4)}

    faults = []
    for description, label in ((base, "base"), (grade, "grade")):
        ports = [clock.get("port") for clock in description.get("clocks", [])]
        if ports != list(CLOCKS):
            faults.append(f"the {label} clocks are {ports}, not {list(CLOCKS)}")
    if not faults:
        for clock in grade["clocks"]:
            for key in PERIOD_KEYS:
                if clock.get(key) != expected[clock["port"]]:
                    faults.append(f"{clock['port']} {key} is {clock.get(key)}, not {expected[clock['port']]}")

        defines = grade.get("defines") or []
        if defines != arguments.defines:
            faults.append(f"the grade's defines are {defines}, not {arguments.defines}")
        if base.get("defines"):
            faults.append(f"the base has defines {base['defines']}")

        # The periods and defines are set aside before the rest is compared.
        for description in (base, grade):
            description.pop("defines", None)
            for clock in description["clocks"]:
                for key in PERIOD_KEYS:
                    clock.pop(key, None)
        faults += differences(base, grade)

    for fault in faults:
        print(f"fault: {fault}")
    defined = " ".join(arguments.defines)
    figure = (f"{len(faults)} fault{'' if len(faults) == 1 else 's'}" if faults else
              f"clk {expected['clk']} ns, s_axil_aclk {expected['s_axil_aclk']} ns"
              + (f", defines {defined}" if defined else "") + ", the rest equal")
    limit = f"equal to {arguments.base} but the two clock periods" + (f" and the defines {defined}" if defined else "")
    print(f"RESULT design grade {arguments.grade} | {figure} | {limit} | {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
