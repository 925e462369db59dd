#!/usr/bin/env python3
"""Holds placement estimates of every core_clk sink's clock arrival (g125b/estimates.tcl) against the finished
layout's extraction (the flow's latency report, slow corner): mean, deviation and range of the difference, and the
groups with the lowest and highest mean difference."""
import argparse
import re
import statistics
import sys


def read_extracted(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"estimate_compare.py: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"estimate_compare.py: {path}:{number}: cannot parse '{line}'")
        if fields[0] == "core_clk" and fields[1] == "slow":
            found[fields[3]] = float(fields[4])
    return found


def read_estimates(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"estimate_compare.py: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"estimate_compare.py: {path}:{number}: cannot parse '{line}'")
        found[fields[0]] = float(fields[1])
    return found


def group(pin):
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(\w+)", pin)
    return f"lane {match.group(1)} {match.group(2)}" if match else pin.split(".")[0].split("/")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted", help="the finished layout's clock_latency.txt")
    parser.add_argument("estimates", nargs="+", help="files written by g125b/estimates.tcl")
    args = parser.parse_args()
    extracted = read_extracted(args.extracted)
    if not extracted:
        sys.exit("estimate_compare.py: no core_clk arrivals at the slow corner in the extracted report")
    for path in args.estimates:
        estimates = read_estimates(path)
        missing = [pin for pin in extracted if pin not in estimates]
        if missing or len(estimates) != len(extracted):
            sys.exit(f"estimate_compare.py: {path} has {len(estimates)} sinks against {len(extracted)} extracted "
                     f"({len(missing)} missing, such as {missing[:1]})")
        diffs = {pin: estimates[pin] - value for pin, value in extracted.items()}
        values = list(diffs.values())
        print(f"{path}: {len(values)} sinks, estimate minus extraction mean {statistics.mean(values):.1f} ps, "
              f"deviation {statistics.pstdev(values):.1f} ps, {min(values):.1f} to {max(values):.1f} ps")
        groups = {}
        for pin, value in diffs.items():
            groups.setdefault(group(pin), []).append(value)
        ranked = sorted(groups.items(), key=lambda item: statistics.mean(item[1]))
        for label, items in (("lowest", ranked[:3]), ("highest", ranked[-3:])):
            print(f"{path}: {label} groups " + ", ".join(
                f"{name} {statistics.mean(vals):.1f} ps ({len(vals)})" for name, vals in items))
    return 0


if __name__ == "__main__":
    sys.exit(main())
