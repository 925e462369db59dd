#!/usr/bin/env python3
"""Compare the pins of two layouts: die, names, directions, layers, shapes, places and orientations."""
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise SystemExit(f"compare_pins: FAIL ({path} has no DIEAREA or PINS section)")
    pins = {}
    for entry in section.group(2).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        fields = {
            "direction": re.findall(r"\+ DIRECTION (\w+)", entry),
            "layers": re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry),
            "places": re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry),
        }
        if not fields["layers"] or not fields["places"]:
            raise SystemExit(f"compare_pins: FAIL (pin {name} in {path} has no shape or place)")
        pins.setdefault(name, []).append(fields)
    if len(pins) == 0:
        raise SystemExit(f"compare_pins: FAIL ({path} lists no pins)")
    return " ".join(die.group(1).split()), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="DEF of the first revision")
    parser.add_argument("candidate", help="DEF of the second revision")
    args = parser.parse_args()
    die_a, pins_a = read_pins(args.reference)
    die_b, pins_b = read_pins(args.candidate)
    faults = []
    if die_a != die_b:
        faults.append(f"die differs: {die_a} against {die_b}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            faults.append(f"pin {name} is missing from {args.candidate}")
        elif name not in pins_a:
            faults.append(f"pin {name} is new in {args.candidate}")
        elif pins_a[name] != pins_b[name]:
            place_a = pins_a[name][0]["places"][0]
            place_b = pins_b[name][0]["places"][0]
            faults.append(f"pin {name} differs: at {place_a} against {place_b}, or in its layers or direction")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"compare_pins: FAIL ({len(faults)} differences)")
        return 1
    print(f"compare_pins: PASS ({len(pins_a)} pins and the die are the same)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
