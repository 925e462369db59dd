#!/usr/bin/env python3
"""What a metal-only change did to a routed layout: nets routed again, wire added, and the wire and via layers
whose shapes changed, from the DEF before and after. Fails if a component or the supply wiring changed."""
import argparse
import collections
import re
import sys
from pathlib import Path


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def routes(text):
    """Each net's routed elements, by layer (wires by metal, vias by their name), with wire length in DEF units."""
    nets = {}
    for block in section(text, "NETS").split(";")[1:]:
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        elements = collections.Counter()
        length = collections.Counter()
        for element in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = element.split()
            if not words:
                continue
            layer = words[0]
            points, vias, last = [], [], None
            tokens = iter(words[1:])
            for word in tokens:
                if word in ("RECT", "VIRTUAL"):
                    # A patch or a virtual point is no wire: skip its coordinates
                    for value in tokens:
                        if value == ")":
                            break
                    continue
                if word == "(":
                    coordinates = []
                    for value in tokens:
                        if value == ")":
                            break
                        coordinates.append(value)
                    x = last[0] if coordinates[0] == "*" else int(coordinates[0])
                    y = last[1] if coordinates[1] == "*" else int(coordinates[1])
                    last = (x, y)
                    points.append(last)
                elif re.match(r"^[A-Za-z]\w*$", word) and word not in ("RECT", "MASK", "TAPER", "STYLE"):
                    vias.append((word, last))
                elif word == "+":
                    break
            key = " ".join(words)
            elements[(layer, key)] += 1
            for via, at in vias:
                elements[(via, f"{via} {at}")] += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                length[layer] += abs(x1 - x0) + abs(y1 - y0)
        nets[name.group(1)] = (elements, length)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()
    start_text = Path(args.start).read_text()
    final_text = Path(args.final).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", final_text).group(1))
    faults = []

    # Components and supply wiring
    components = lambda text: sorted(re.findall(r"^\s*- (\S+ \S+ [^;]*);", section(text, "COMPONENTS"), re.M))
    if components(start_text) != components(final_text):
        faults.append("components differ (a cell was added, removed, moved or resized)")
    for name in ("SPECIALNETS", "PINS"):
        if section(start_text, name) != section(final_text, name):
            faults.append(f"{name} differ")

    start, final = routes(start_text), routes(final_text)
    rerouted, layers = [], collections.Counter()
    added = collections.Counter()
    for net in sorted(set(start) | set(final)):
        before = start.get(net, (collections.Counter(), collections.Counter()))
        after = final.get(net, (collections.Counter(), collections.Counter()))
        if before[0] == after[0]:
            continue
        rerouted.append(net)
        for layer, _ in (before[0] - after[0]) + (after[0] - before[0]):
            layers[layer] += 1
        added.update(after[1])
        added.subtract(before[1])
    new_nets = [net for net in final if net not in start]
    print(f"eco2_figures: {len(rerouted)} nets routed again ({len(new_nets)} new), "
          f"{sum(added.values()) / dbu:+.1f} um of wire")
    print("eco2_figures: wire change by layer: " +
          ", ".join(f"{layer} {value / dbu:+.1f} um" for layer, value in sorted(added.items()) if value))
    print("eco2_figures: layers and vias whose shapes changed: " + ", ".join(sorted(layers)))
    print("eco2_figures: supply wiring and pins unchanged" if not faults else "")
    if faults:
        for fault in faults:
            print(f"eco2_figures: FAIL {fault}")
        sys.exit(1)
    print("eco2_figures: PASS (components, supply wiring and pins as at the start)")


if __name__ == "__main__":
    main()
