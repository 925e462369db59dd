#!/usr/bin/env python3
"""Counts the cells of a flat netlist by unit and by threshold voltage."""
import collections
import re
import sys

VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def unit_of(name):
    if "." not in name:
        return "top"
    head = name.split(".")[0]
    if head.startswith("g_") or "[" in head:
        head = name.split(".")[1] if name.count(".") > 1 else head
    return re.sub(r"\[\d+\]", "", head)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: netlist_stats.py NETLIST")
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    units = collections.Counter()
    lane_parts = collections.Counter()
    thresholds = collections.Counter()
    macros = collections.Counter()
    for master, name in cell.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            macros[master] += 1
            continue
        name = name.lstrip("\\")
        unit = unit_of(name)
        units[unit] += 1
        if unit == "u_lane":
            parts = name.split(".")
            inner = parts[2] if len(parts) > 3 else "(lane top)"
            lane_parts[re.sub(r"\[\d+\]", "", inner)] += 1
        thresholds[VT[match.group(1)]] += 1
    total = sum(thresholds.values())
    if not total:
        sys.exit("netlist_stats.py: no standard cells found")
    print(f"{'unit':<24}{'cells':>8}")
    for unit, count in sorted(units.items()):
        print(f"{unit:<24}{count:>8}")
    print(f"{'total':<24}{total:>8}")
    lanes = macros.get("fakeram_256x128", 0) // 3
    if lane_parts and lanes:
        print(f"\n{'lane part, per lane':<24}{'cells':>8}")
        for part, count in sorted(lane_parts.items()):
            print(f"{part:<24}{count / lanes:>8.0f}")
    for master, count in sorted(macros.items()):
        print(f"macro {master}: {count}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt} {thresholds[vt]} ({100.0 * thresholds[vt] / total:.1f}%)")


if __name__ == "__main__":
    main()
