#!/usr/bin/env python3
# ============================================================================
# clock_slew_ratio.py   Routed against estimated clock slew by pin
# ============================================================================

import argparse
import statistics
import sys


def read_table(path):
    table = {}
    with open(path) as lines:
        header = next(lines, "").split()
        if header != ["pin", "net", "driver", "slew_ps"]:
            sys.exit(f"{path}: not a table of tree pins")
        for line in lines:
            pin, net, driver, slew = line.split()
            table[pin] = (net, driver, float(slew))
    if not table:
        sys.exit(f"{path}: no tree pins")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="tree pins after the tree, on the placement estimate")
    parser.add_argument("--routed", required=True, help="tree pins of the routed layout, on its extraction")
    parser.add_argument("--limit", type=float, default=55.0, help="clock-path limit in ps")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    estimate = read_table(args.estimate)
    routed = read_table(args.routed)
    common = [pin for pin in routed if pin in estimate and estimate[pin][2] > 0]
    if not common:
        sys.exit("no tree pin is in both tables")
    ratios = sorted((routed[pin][2] / estimate[pin][2], pin) for pin in common)

    print(f"tree pins: {len(estimate)} estimated, {len(routed)} routed, {len(common)} in both")
    print(f"{'ratio':>6}  {'estimate':>8}  {'routed':>7}  pin (net)")
    for ratio, pin in ratios[-args.worst:][::-1]:
        print(f"{ratio:6.3f}  {estimate[pin][2]:8.1f}  {routed[pin][2]:7.1f}  {pin} ({routed[pin][0]})")
    values = [ratio for ratio, _ in ratios]
    worst = values[-1]
    print(f"median {statistics.median(values):.3f}, 99th percentile {values[int(0.99 * (len(values) - 1))]:.3f}, "
          f"worst {worst:.3f}")
    print(f"RESULT clock slew_ratio | worst {worst:.3f}, aim {args.limit:.0f} / {worst:.3f} = {args.limit / worst:.1f} ps "
          f"| reported | INFO")


if __name__ == "__main__":
    main()
