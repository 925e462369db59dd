#!/usr/bin/env python3
"""Share of standard cells by threshold flavor in a netlist, against the SLVT limit of the specification."""
import argparse
import re
import sys
from collections import Counter

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    counts = Counter()
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", open(args.netlist).read(), re.M):
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts[FLAVORS[master.rsplit("_", 1)[1]]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: FAIL (no standard cells found in {args.netlist})")
        return 1
    for flavor in ("LVT", "RVT", "SLVT"):
        print(f"{flavor:5s} {counts[flavor]:7d} {100.0 * counts[flavor] / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_share: {verdict} (SLVT {share:.2f}% of {total} cells, limit {args.limit}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
