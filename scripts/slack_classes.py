#!/usr/bin/env python3
"""Setup endpoints of a sign-off timing run by timing class, judged at another core_clk period.

Reads the endpoint table that the sign-off command writes for the functional mode at the slow corner (sta.tsv:
one 'slack max setup' line an endpoint with its slack in ns, endpoint and startpoint) and the period it timed
core_clk at (its create_clock line). An endpoint fails at the target period when its slack, less the difference
of the two periods, is negative. Every endpoint within the window (100 ps by default) of the run's own period
is counted in its class. Hold endpoints of the fast corner's table are listed by class with --hold.

Any line that is not of a known kind, a missing period or an empty table is an error: nothing is counted then.
"""
import argparse
import re
import sys
from collections import OrderedDict
from pathlib import Path

KINDS = {"sdc", "call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
         "reference", "register", "sink", "slack", "width", "worst"}

# Class name, then a test on (endpoint, startpoint) with lane prefixes taken out; the first class that matches
# takes the endpoint.
CLASSES = OrderedDict([
    ("prob_ram", ("Probability RAM read data through the update into its write data",
                  lambda end, start: "u_prob.u_ram.u_macro/wd_in" in end)),
    ("bound", ("Probability output register into the range coder's bound",
               lambda end, start: end.startswith("u_rc.bound") and start.startswith("u_prob.out_probability"))),
    ("out_tready", ("out_tready into the packer's output skid",
                    lambda end, start: start == "out_tready")),
    ("range_coder", ("Range coder's own registers (bound, low, range, shift)",
                     lambda end, start: end.startswith("u_rc."))),
    ("sequencer", ("Sequencer, raw RAM address, token queue and lane FIFOs",
                   lambda end, start: end.startswith(("u_seq.", "u_raw_ram.", "u_token_queue.")))),
    ("token_check", ("Token check's rep and position registers",
                     lambda end, start: end.startswith("u_token_check."))),
    ("other", ("Other", lambda end, start: True)),
])

PORTS = [("out_tready", "out_tready"), ("raw_tdata[*]", r"raw_tdata\[\d+\]"), ("tok_tdata[*]", r"tok_tdata\[\d+\]")]

LANE = re.compile(r"^g_lane\[\d+\]\.u_lane\.")


def read_table(path, check, side):
    if not path.is_file():
        sys.exit(f"slack_classes: FAIL, {path} is missing")
    period = None
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in KINDS:
            sys.exit(f"slack_classes: FAIL, {path}:{number} is of no known kind: {line[:80]}")
        if fields[:2] == ["sdc", "create_clock"] and "core_clk" in fields:
            period = float(fields[fields.index("-period") + 1])
        if fields[0] == "slack":
            if len(fields) < 7:
                sys.exit(f"slack_classes: FAIL, {path}:{number} has {len(fields)} fields, not 7")
            if fields[1] == side and fields[2] == check:
                rows.append((float(fields[4]), fields[5], fields[6]))
    if period is None:
        sys.exit(f"slack_classes: FAIL, {path} gives no period for core_clk")
    if not rows:
        sys.exit(f"slack_classes: FAIL, {path} has no '{side} {check}' endpoints")
    return period, rows


def classify(end, start):
    end, start = LANE.sub("", end), LANE.sub("", start)
    for name, (_, test) in CLASSES.items():
        if test(end, start):
            return name
    raise AssertionError("the last class takes every endpoint")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="the sign-off run's folder (build/signoff/NAME)")
    parser.add_argument("--target-ns", type=float, required=True, help="core_clk period to judge at")
    parser.add_argument("--window-ps", type=float, default=100.0)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    period, rows = read_table(args.run / "timing/func/SS/sta.tsv", "setup", "max")
    shift = 1000 * (period - args.target_ns)
    _, holds = read_table(args.run / "timing/func/FF/sta.tsv", "hold", "min")
    table = OrderedDict((name, [0, 0, None, 0, None]) for name in CLASSES)
    for slack, end, start in rows:
        slack_ps = 1000 * slack
        if slack_ps >= args.window_ps:
            continue
        entry = table[classify(end, start)]
        entry[0] += 1
        if slack_ps - shift < 0:
            entry[1] += 1
        entry[2] = slack_ps if entry[2] is None else min(entry[2], slack_ps)
    for slack, end, start in holds:
        entry = table[classify(end, start)]
        entry[3] += 1
        entry[4] = 1000 * slack if entry[4] is None else min(entry[4], 1000 * slack)
    label = f" {args.label}" if args.label else ""
    print(f"slack_classes{label}: {args.run}, core_clk timed at {period:.3f} ns, judged at {args.target_ns:.3f} ns "
          f"(slack less {shift:.1f} ps), setup endpoints within {args.window_ps:g} ps at SS; hold at FF")
    print(f"{'class':<12} {'within':>7} {'failing':>8} {'worst':>9} {'worst_at_target':>16} {'worst_hold':>11}")
    for name, (within, failing, worst, hold_count, worst_hold) in table.items():
        worst_text = f"{worst:+.1f}" if worst is not None else "-"
        target_text = f"{worst - shift:+.1f}" if worst is not None else "-"
        hold_text = f"{worst_hold:+.1f}" if worst_hold is not None else "-"
        print(f"{name:<12} {within:>7} {failing:>8} {worst_text:>9} {target_text:>16} {hold_text:>11}")
    # G1: the port holds at FF in both modes, and the register that times the ports
    for mode in ("func", "shift"):
        path = args.run / f"timing/{mode}/FF/sta.tsv"
        _, mode_holds = read_table(path, "hold", "min")
        for shown, port in PORTS:
            slacks = [1000 * slack for slack, end, start in mode_holds if re.fullmatch(port, start)]
            if not slacks:
                sys.exit(f"slack_classes: FAIL, {path} has no hold endpoint from {port}")
            print(f"port hold {mode} FF {shown:<14} {min(slacks):+7.1f} ps over {len(slacks)} endpoints")
        for mode_corner in ("SS", "FF"):
            refs = [line.split("\t") for line in (args.run / f"timing/{mode}/{mode_corner}/sta.tsv").read_text()
                    .splitlines() if line.startswith("reference\tcore_clk")]
            if len(refs) != 1:
                sys.exit(f"slack_classes: FAIL, {mode} {mode_corner} has {len(refs)} core_clk reference lines")
            print(f"reference {mode} {mode_corner}: {refs[0][2]} at {1000 * float(refs[0][3]):.1f} ps")
    total = sum(entry[0] for entry in table.values())
    failing = sum(entry[1] for entry in table.values())
    print(f"slack_classes{label}: {total} endpoints within {args.window_ps:g} ps, {failing} failing at "
          f"{args.target_ns:.3f} ns")


if __name__ == "__main__":
    main()
