#!/usr/bin/env python3
"""SLVT cells by unit of one or two finished netlists, side by side.

Cells that synthesis made carry their unit in their name. Cells that the layout flow added (repair buffers and
rebuilt gates, hold cells, port buffers) are named with a word and a number, and are counted with the unit of
the first named cell that their output reaches. The clock tree's cells and gates and the spare field have rows
of their own.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from area_by_unit import UNITS, unit_of  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)?\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOW_NAME = re.compile(r"[a-z_]+\d+")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_|cts)")
ROWS = UNITS + ("clock tree", "spare field", "unattributed")


def read_netlist(path):
    if not Path(path).is_file():
        sys.exit(f"vt_by_unit: FAIL, no netlist at {path}")
    text = Path(path).read_text()
    cells = {}
    loads = collections.defaultdict(list)
    for master, flavor, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\").strip()
        pins = PIN.findall(body)
        if not pins and "." in body:
            sys.exit(f"vt_by_unit: FAIL, instance {name} of {path} has pins that were not read")
        outputs = []
        for pin, net in pins:
            net = net.strip().lstrip("\\")
            if not net:
                continue
            if pin in OUTPUTS:
                outputs.append(net)
            else:
                loads[net].append(name)
        cells[name] = (master, flavor, outputs)
    if not cells:
        sys.exit(f"vt_by_unit: FAIL, no standard cells read from {path}")
    return cells, loads


def unit_of_cell(name, cells, loads, memo):
    """Unit of a named cell; for a flow-added one, of the first named cell its output reaches."""
    if name in memo:
        return memo[name]
    master = cells[name][0]
    if name.startswith("spare_"):
        return "spare field"
    if CLOCK_NAME.match(name) or master.startswith("ICG"):
        return "clock tree"
    if not FLOW_NAME.fullmatch(name):
        return unit_of(name)[0]
    memo[name] = "unattributed"
    seen = {name}
    queue = collections.deque([name])
    while queue:
        current = queue.popleft()
        for net in cells[current][2]:
            for load in sorted(loads.get(net, ())):
                if load in seen or load not in cells:
                    continue
                seen.add(load)
                if not FLOW_NAME.fullmatch(load) and not load.startswith("spare_"):
                    memo[name] = unit_of(load)[0]
                    return memo[name]
                queue.append(load)
    return memo[name]


def count(path):
    cells, loads = read_netlist(path)
    memo = {}
    total = collections.Counter()
    slvt = collections.Counter()
    added = collections.Counter()
    for name, (master, flavor, _) in cells.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = unit_of_cell(name, cells, loads, memo)
        total[unit] += 1
        if flavor == "SL":
            slvt[unit] += 1
            if FLOW_NAME.fullmatch(name) and unit not in ("clock tree", "spare field"):
                added[unit] += 1
    return total, slvt, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="one or two finished netlists")
    parser.add_argument("--labels", nargs="+")
    args = parser.parse_args()
    labels = args.labels or args.netlists
    if len(labels) != len(args.netlists) or len(args.netlists) > 2:
        sys.exit("vt_by_unit: FAIL, give one or two netlists and a label for each")
    results = [count(path) for path in args.netlists]
    header = f"{'unit':<14}" + "".join(f"{label + ' SLVT':>22}{'of them added':>15}" for label in labels)
    print(header)
    for row in ROWS:
        if not any(total[row] for total, _, _ in results):
            continue
        line = f"{row:<14}"
        for total, slvt, added in results:
            line += f"{slvt[row]:>10} of {total[row]:>7} {100 * slvt[row] / max(total[row], 1):5.1f}%{added[row]:>8}"
        print(line)
    for label, (total, slvt, _) in zip(labels, results):
        cells = sum(total.values())
        print(f"vt_by_unit: {label}: {sum(slvt.values())} SLVT of {cells} cells, {100 * sum(slvt.values()) / cells:.2f}%")


if __name__ == "__main__":
    main()
