#!/usr/bin/env python3
"""Cell area, flops and clock gates by unit of two lze layouts, side by side."""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import Def, Lef  # noqa: E402

LANE_UNITS = ("token queue", "sequencer", "byte FIFO", "byte unit", "range coder", "token check", "probability",
              "lane top")
UNITS = LANE_UNITS + ("packer", "ring", "ingress", "top")
LAYOUT_ROWS = ("spare field", "taps", "placement repair")

LANE = re.compile(r"g_lane\[(\d+)\]\.(.*)")
LANE_PARTS = (
    (re.compile(r"u_(seq|bytes)\.u_\w+_(fifo|queue)\."), "byte FIFO"),
    (re.compile(r"u_token_queue\."), "token queue"),
    (re.compile(r"u_seq\."), "sequencer"),
    (re.compile(r"u_bytes\."), "byte unit"),
    (re.compile(r"u_rc\."), "range coder"),
    (re.compile(r"u_token_check\."), "token check"),
    (re.compile(r"u_prob\."), "probability"),
)
OUTER_PARTS = (("u_packer.", "packer"), ("u_ring.", "ring"), ("u_ingress.", "ingress"))
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")


def unit_of(name):
    """Unit and lane of a flat instance name (without escapes)."""
    match = LANE.match(name)
    if match:
        lane, inner = int(match.group(1)), match.group(2)
        if not inner.startswith("u_lane."):
            return "top", None
        inner = inner[len("u_lane."):]
        for pattern, unit in LANE_PARTS:
            if pattern.match(inner):
                return unit, lane
        return "lane top", lane
    for prefix, unit in OUTER_PARTS:
        if name.startswith(prefix):
            return unit, None
    return "top", None


def layout_unit(name, master, spare_prefix):
    if name.startswith(spare_prefix):
        return "spare field"
    if master.startswith("TAPCELL"):
        return "taps"
    # The placer names the buffers and resized cells of its repairs with a word and a number, outside the hierarchy
    if re.fullmatch(r"[a-z_]+\d+", name):
        return "placement repair"
    return unit_of(name)[0]


def scan_twin(master):
    return re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)


def read_layout(path, lef, sram, spare_prefix):
    if not Path(path).is_file():
        sys.exit(f"area_by_unit: no DEF at {path}")
    with open(path) as handle:
        header = re.search(r"^COMPONENTS (\d+) ;", handle.read(), re.M)
    try:
        layout = Def(path)
    except (AttributeError, ValueError) as error:
        sys.exit(f"area_by_unit: {path} is no DEF that the floorplan check reads ({error})")
    if not header or not layout.components or int(header.group(1)) != len(layout.components):
        sys.exit(f"area_by_unit: {path} holds {len(layout.components)} components, its header "
                 f"{header.group(1) if header else 'none'}")
    if not layout.rows:
        sys.exit(f"area_by_unit: {path} has no rows")

    # Utilization as the floorplan check takes it at the start of placement: rows' outline, flops at their
    # scan twins' size, SRAMs out of both the cells and the core
    area = collections.Counter()
    flops = collections.Counter()
    gates = collections.Counter()
    srams = 0
    sram_area = 0.0
    missing = set()
    for name, (master, *_) in layout.components.items():
        name = name.replace("\\", "")
        if master == sram:
            width, height = lef.size[master]
            sram_area += width * height
            srams += 1
            continue
        twin = scan_twin(master)
        if twin not in lef.size:
            missing.add(twin)
            continue
        width, height = lef.size[twin]
        unit = layout_unit(name, master, spare_prefix)
        area[unit] += width * height
        flops[unit] += bool(FLOP.match(master))
        gates[unit] += bool(GATE.match(master))
    if missing:
        listed = sorted(missing)
        sys.exit(f"area_by_unit: no LEF size for {len(listed)} masters of {path}, e.g. {', '.join(listed[:4])}")
    if not srams:
        sys.exit(f"area_by_unit: {path} holds no {sram}")
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(area.values())
    return {"area": area, "flops": flops, "gates": gates, "cells": cells, "sram": sram_area, "srams": srams,
            "core": core_area, "utilization": 100 * cells / (core_area - sram_area)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the earlier layout")
    parser.add_argument("--after", required=True, help="DEF of the later layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    for path in args.lef:
        if not Path(path).is_file():
            sys.exit(f"area_by_unit: no LEF at {path}")
    lef = Lef(args.lef)
    if args.sram not in lef.size:
        sys.exit(f"area_by_unit: no LEF gives {args.sram}")
    before = read_layout(args.before, lef, args.sram, args.spare_prefix)
    after = read_layout(args.after, lef, args.sram, args.spare_prefix)

    print(f"before: {args.before}")
    print(f"after:  {args.after}")
    print("cell area in um2, flops at their scan twins' size\n")
    print(f"{'unit':<18}{'before':>11}{'after':>11}{'change':>10}{'flops':>14}{'clock gates':>14}")
    rows = [unit for unit in UNITS + LAYOUT_ROWS
            if before["area"][unit] or after["area"][unit] or unit in UNITS]
    for unit in rows:
        flops = f"{before['flops'][unit]} > {after['flops'][unit]}"
        gates = f"{before['gates'][unit]} > {after['gates'][unit]}"
        print(f"{unit:<18}{before['area'][unit]:>11.2f}{after['area'][unit]:>11.2f}"
              f"{after['area'][unit] - before['area'][unit]:>+10.2f}{flops:>14}{gates:>14}")
    lane_before = sum(before["area"][unit] for unit in LANE_UNITS)
    lane_after = sum(after["area"][unit] for unit in LANE_UNITS)
    print(f"{'(lane units)':<18}{lane_before:>11.2f}{lane_after:>11.2f}{lane_after - lane_before:>+10.2f}")
    flops = f"{sum(before['flops'].values())} > {sum(after['flops'].values())}"
    gates = f"{sum(before['gates'].values())} > {sum(after['gates'].values())}"
    print(f"{'cells':<18}{before['cells']:>11.2f}{after['cells']:>11.2f}{after['cells'] - before['cells']:>+10.2f}"
          f"{flops:>14}{gates:>14}")
    srams = f"SRAMs ({before['srams']} > {after['srams']})"
    print(f"{srams:<18}{before['sram']:>11.2f}{after['sram']:>11.2f}{after['sram'] - before['sram']:>+10.2f}")
    print(f"{'core':<18}{before['core']:>11.2f}{after['core']:>11.2f}{after['core'] - before['core']:>+10.2f}")
    free = (before["core"] - before["sram"], after["core"] - after["sram"])
    print(f"{'core outside SRAMs':<18}{free[0]:>11.2f}{free[1]:>11.2f}{free[1] - free[0]:>+10.2f}")
    print(f"\nutilization as the floorplan check takes it: {before['utilization']:.2f}% before, "
          f"{after['utilization']:.2f}% after ({after['utilization'] - before['utilization']:+.2f} points)")


if __name__ == "__main__":
    main()
