#!/usr/bin/env python3
"""Hold a finished layout's own reports to the flow targets: router violations, wiring, antennas and slack.

A miss fails unless signoff/pending lists it under the key printed with it (flow-VARIANT-ITEM).
"""
import argparse
import re
import sys
from pathlib import Path


def last_match(path, pattern):
    if not path.exists():
        raise SystemExit(f"check_flow: FAIL ({path} is missing)")
    found = re.findall(pattern, path.read_text(), re.M)
    if not found:
        raise SystemExit(f"check_flow: FAIL (no line matching '{pattern}' in {path})")
    return found[-1]


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--route-log", help="log of the stage that routed, if not the routing stage's")
    parser.add_argument("--finish-log", help="log of the stage that finished the layout, if not the finishing stage's")
    args = parser.parse_args()
    stage = Path(args.build) / args.variant
    route_log = Path(args.route_log) if args.route_log else stage / "route" / "route.log"
    finish_log = Path(args.finish_log) if args.finish_log else stage / "final" / "finish.log"

    figures = {
        "router-violations": int(last_match(route_log, r"Number of violations = (\d+)")),
        "antenna-violations": int(last_match(route_log, r"^route: antenna violations (\d+)")),
        "wiring-faults": int(last_match(finish_log, r"^finish: wiring faults (\d+)")),
        "VDD-unconnected": 1 - int(last_match(finish_log, r"^finish: grid VDD connected (\d)")),
        "VSS-unconnected": 1 - int(last_match(finish_log, r"^finish: grid VSS connected (\d)")),
    }
    for corner in ("slow", "fast"):
        setup, hold = last_match(finish_log,
                                 rf"^timing: {corner} setup WNS\s+(-?[\d.]+) ps .* hold WNS\s+(-?[\d.]+) ps")
        figures[f"{corner}-setup-ps"] = float(setup)
        figures[f"{corner}-hold-ps"] = float(hold)

    listed = pending_keys(Path(args.pending))
    failures = 0
    for item, value in figures.items():
        bad = value < 0 if item.endswith("-ps") else value != 0
        key = f"flow-{args.variant}-{item}"
        if not bad:
            verdict = "pass"
        elif key in listed:
            verdict = "listed miss"
        else:
            verdict = "FAIL"
            failures += 1
        print(f"{key:36s} {value:>10} {verdict}")
    print(f"check_flow: {'FAIL' if failures else 'PASS'} ({failures} unlisted misses)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
