# deliberate test bug: rewires one scan input of a netlist so that its chain skips a register
"""Write a copy of a flat netlist in which one register of a chain takes its SI from the register before
its predecessor, or from an undriven net with --cut. The scan shift check must fail on the copy."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import scan_chains  # noqa: E402


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--cut", action="store_true")
    args = parser.parse_args()

    outputs = scan_chains.output_pins(args.models)
    instances, drivers, ports = scan_chains.read_netlist(args.netlist, outputs)
    registers, _, fault = scan_chains.trace_chain(args.chain, instances, drivers, ports)
    if fault:
        sys.exit(f"break_scan_chain: chain {args.chain} is already broken: {fault}")
    target = registers[args.position]
    skipped = registers[args.position - 1]
    source = "scan_break_open" if args.cut else instances[skipped][1]["SI"]

    with open(args.netlist) as handle:
        text = handle.read()
    start = re.search(rf" {re.escape(verilog_name(target).strip())}(?=\s|\()", text).start()
    end = text.index(";", start)
    statement = text[start:end]
    replacement = f".SI({verilog_name(source)})"
    changed = re.sub(r"\.SI\(\s*(\\\S+|[^()\s]+)\s*\)", lambda found: replacement, statement, count=1)
    text = text[:start] + changed + text[end:]
    if args.cut:
        body = text.index(");") + 2
        text = text[:body] + "\n wire scan_break_open;" + text[body:]

    with open(args.output, "w") as handle:
        handle.write(text)
    what = "cut" if args.cut else f"rewired past {skipped}"
    print(f"break_scan_chain: chain {args.chain}, register {args.position} ({target}): SI {what}")


if __name__ == "__main__":
    main()
