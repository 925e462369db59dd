#!/usr/bin/env python3
"""Checks clock insertion delay and skew over every register and SRAM clock pin, from the flow's latency report."""
import argparse
import re
import statistics
import sys

CLOCKS = ("core_clk", "ring_clk")


def read_report(path, corner):
    pins = {clock: {} for clock in CLOCKS}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"clock_report.py: cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"clock_report.py: {path}:{number}: cannot parse '{line.rstrip()}'")
            clock, row_corner, kind, pin, latency = fields
            if kind not in ("register", "sram"):
                sys.exit(f"clock_report.py: {path}:{number}: unknown sink kind '{kind}'")
            try:
                value = float(latency)
            except ValueError:
                sys.exit(f"clock_report.py: {path}:{number}: latency '{latency}' is not a number")
            if row_corner == corner and clock in pins:
                pins[clock][pin] = (kind, value)
    return pins


def group_of(pin):
    match = re.match(r"g_lane\[(\d+)\]\.", pin)
    if match:
        return f"lane {match.group(1)}"
    for prefix, name in (("u_packer.", "packer"), ("u_ingress.", "ingress")):
        if pin.startswith(prefix):
            return name
    return "other"


def group_lines(sinks):
    """core_clk's earliest and latest sinks and the median arrival of each group"""
    if not sinks:
        sys.exit("clock_report.py: no core_clk sinks for --groups")
    ordered = sorted(sinks.items(), key=lambda item: item[1][1])
    lines = [f"core_clk: earliest {name} {value:.1f} ps" for name, (kind, value) in ordered[:3]]
    lines += [f"core_clk: latest {name} {value:.1f} ps" for name, (kind, value) in reversed(ordered[-3:])]
    groups = {}
    for pin, (kind, value) in sinks.items():
        groups.setdefault(group_of(pin), []).append(value)
    order = sorted(groups, key=lambda name: (not name.startswith("lane"), int(name.split()[1]) if name.startswith("lane") else 0, name))
    for name in order:
        values = groups[name]
        lines.append(f"core_clk: {name:<8} {len(values):>5} sinks, median {statistics.median(values):.1f} ps, "
                     f"{min(values):.1f} to {max(values):.1f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="latency report written by flow/clock_latency.tcl")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--insertion", type=float, default=380.0, help="largest insertion delay, ps")
    parser.add_argument("--skew", type=float, default=60.0, help="largest skew, ps")
    parser.add_argument("--output", help="summary file to write as well")
    parser.add_argument("--groups", action="store_true",
                        help="also give core_clk's earliest and latest sinks and the median arrival of each lane, "
                             "the packer, the ingress and the rest")
    args = parser.parse_args()

    pins = read_report(args.report, args.corner)
    lines = [f"clock     corner  registers  srams  earliest_ps  latest_ps  skew_ps  result",
             f"--------  ------  ---------  -----  -----------  ---------  -------  ------"]
    failed = []
    for clock in CLOCKS:
        sinks = pins[clock]
        srams = sum(1 for kind, _ in sinks.values() if kind == "sram")
        if not sinks or (clock == "core_clk" and not srams):
            failed.append(f"{clock}: no {'SRAM ' if sinks else ''}clock pins at corner {args.corner}")
            continue
        earliest = min(sinks.items(), key=lambda item: item[1][1])
        latest = max(sinks.items(), key=lambda item: item[1][1])
        skew = latest[1][1] - earliest[1][1]
        result = "pass"
        if latest[1][1] > args.insertion:
            failed.append(f"{clock}: insertion {latest[1][1]:.1f} ps at {latest[0]} is over {args.insertion:.0f} ps")
            result = "FAIL"
        if skew > args.skew:
            failed.append(f"{clock}: skew {skew:.1f} ps ({earliest[0]} to {latest[0]}) is over {args.skew:.0f} ps")
            result = "FAIL"
        lines.append(f"{clock:<8}  {args.corner:<6}  {len(sinks) - srams:>9}  {srams:>5}  {earliest[1][1]:>11.1f}  "
                     f"{latest[1][1]:>9.1f}  {skew:>7.1f}  {result}")
    for clock in CLOCKS:
        spares = [value for pin, (kind, value) in pins[clock].items() if pin.startswith("spare_")]
        if spares:
            lines.append(f"{clock}: {len(spares)} spare flops among the registers, arrivals "
                         f"{min(spares):.1f} to {max(spares):.1f} ps")
    if args.groups:
        lines.extend(group_lines(pins["core_clk"]))
    text = "\n".join(lines + [f"FAIL {message}" for message in failed]) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
