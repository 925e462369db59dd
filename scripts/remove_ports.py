#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    opening = text.index("(")
    closing = text.index(");")
    ports = [name.strip() for name in text[opening + 1:closing].split(",")]
    body = text[closing + 2:]

    for port in args.port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?{re.escape(port)}\s*;)", re.M)
        body, declared = declaration.subn(r"\1wire\2", body, count=1)
        if port not in ports or declared != 1:
            print(f"remove_ports: no output port {port} in {args.netlist}")
            return 1
        ports.remove(port)
    header = text[:opening + 1] + ",\n    ".join(ports) + ");"

    with open(args.output, "w") as handle:
        handle.write(header + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
