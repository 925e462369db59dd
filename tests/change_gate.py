# deliberate test bug: turns one AND gate of a netlist into an OR gate
"""Write a copy of a flat netlist with one gate changed. The equivalence check must fail on the copy."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="AND2x2", help="the gate to change, by cell name without flavor")
    parser.add_argument("--into", default="OR2x2")
    parser.add_argument("--index", type=int, default=100, help="which of those gates, in file order")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    gates = list(re.finditer(rf"^(\s*){args.cell}(_ASAP7_75t_\w+)\s+(\S+)", text, re.M))
    if len(gates) <= args.index:
        sys.exit(f"change_gate: only {len(gates)} {args.cell} gates in {args.netlist}")
    gate = gates[args.index]
    changed = f"{gate.group(1)}{args.into}{gate.group(2)} {gate.group(3)}"
    text = text[:gate.start()] + changed + text[gate.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"change_gate: {gate.group(3)} is now {args.into}{gate.group(2)}")


if __name__ == "__main__":
    main()
