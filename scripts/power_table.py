#!/usr/bin/env python3
"""Power of a finished sign-off run split by part: SRAMs, flops, clock tree, logic and leakage."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

# The sign-off power check adds this to every SRAM on top of its instance figures.
SRAM_FIXED_MW = 4.0
TOLERANCE_MW = 0.05

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
PASSING = ("BUF", "INV", "CKINV", "HB")
OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
SRAM_KINDS = (("raw", "u_raw_ram."), ("coded", "u_coded_ram."), ("probability", "u_prob."))
PARTS = ("SRAMs, fixed", "SRAMs, dynamic", "Flops", "Clock tree", "Logic", "Leakage", "Total")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_figures(run):
    path = run / "report.json"
    with open_text(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path}: no \"figures\"")
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            fail(f"{path}: figure {name} is missing or not a number")
    return figures


def read_instances(run):
    path = run / "power" / "instances.tsv"
    instances = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields instead of 6")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: a power figure is not finite")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            if name in instances:
                fail(f"{path}:{number}: instance {name} listed twice")
            instances[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    complete = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            # The values end where the loop that applies them begins
            if line.startswith("foreach "):
                complete = True
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()[:100]}'")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: toggle rate or duty is not a number")
            activity[match.group(1).replace("\\", "")] = (rate, duty)
    if not activity or not complete:
        fail(f"{path}: no activity, or the file ends before the loop that applies it")
    return activity


def read_clock_energy(run):
    """Energy of one clock cycle at an SRAM's clock pin (rise plus fall), pJ."""
    path = run / "power" / "macro0.lib"
    with open_text(path) as handle:
        text = handle.read()
    match = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{(.*?)\b(pin|bus)\s*\(", text, re.S)
    energy = {}
    if match:
        for edge in ("rise", "fall"):
            values = re.search(edge + r'_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]+)"', match.group(1))
            if values:
                energy[edge] = float(values.group(1).split(",")[0])
    if len(energy) != 2:
        fail(f"{path}: no rise and fall energy on pin clk")
    return energy["rise"] + energy["fall"]


def read_def(path):
    masters = {}
    connections = {}
    section = None
    statement = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue

            if section == "components":
                if text.startswith("- "):
                    words = text.split()
                    if len(words) < 3:
                        fail(f"{path}:{number}: cannot parse component '{text[:100]}'")
                    masters[words[1].replace("\\", "")] = words[2]
                continue

            if text.startswith("- "):
                statement = [text, number]
            elif statement is not None:
                statement[0] += " " + text
            else:
                continue
            if " + " in statement[0] or statement[0].endswith(("+", ";")):
                head = re.split(r" \+|;", statement[0], maxsplit=1)[0].split()
                name = head[1].replace("\\", "")
                pins = head[2:]
                if len(pins) % 4:
                    fail(f"{path}:{statement[1]}: cannot parse the connections of net {name}")
                connections[name] = []
                for index in range(0, len(pins), 4):
                    opening, instance, pin, closing = pins[index:index + 4]
                    if opening != "(" or closing != ")":
                        fail(f"{path}:{statement[1]}: cannot parse the connections of net {name}")
                    connections[name].append((instance.replace("\\", ""), pin))
                statement = None
    if not masters or not connections:
        fail(f"{path}: no COMPONENTS or NETS section")
    return masters, connections


def clock_tree(path, masters, connections):
    """Cells on the paths from the clock ports to every clock pin, traced back through buffers and gates."""
    driver = {}
    net_of = {}
    sinks = []
    for net, pins in connections.items():
        cells = []
        ports = []
        for instance, pin in pins:
            if instance == "PIN":
                ports.append(pin)
                continue
            net_of[(instance, pin)] = net
            if pin in OUTPUTS or pin.startswith("rd_out"):
                cells.append(instance)
            if pin in ("CLK", "clk"):
                sinks.append((instance, pin))
        if len(cells) > 1:
            fail(f"{path}: net {net} has {len(cells)} drivers")
        if cells:
            driver[net] = ("cell", cells[0])
        elif ports:
            driver[net] = ("port", ports[0])

    tree = set()
    roots = {}
    for sink in sinks:
        net = net_of[sink]
        trail = []
        while net not in roots:
            trail.append(net)
            kind, name = driver.get(net, (None, None))
            if kind is None:
                fail(f"{path}: clock net {net} of {sink[0]} has no driver")
            if kind == "port":
                roots[net] = name
                break
            master = masters.get(name)
            if master is None:
                fail(f"{path}: net {net} is driven by {name}, which is not a component")
            if master.startswith("ICG"):
                pin = "CLK"
            elif master.startswith(PASSING):
                pin = "A"
            else:
                fail(f"{path}: clock pin {sink[0]}/{sink[1]} is reached from {name} ({master}), "
                     f"not from a port, buffer, inverter or clock gate")
            tree.add(name)
            if (name, pin) not in net_of:
                fail(f"{path}: {name} has no net on pin {pin}")
            net = net_of[(name, pin)]
            if len(trail) > 100:
                fail(f"{path}: clock path of {sink[0]} does not end at a port")
        for visited in trail:
            roots[visited] = roots[net]
    root_of = {instance: roots[net_of[(instance, pin)]] for instance, pin in sinks}
    return tree, root_of


def sram_kind(name):
    for kind, marker in SRAM_KINDS:
        if marker in name:
            return kind
    fail(f"SRAM {name} is neither a raw, a coded nor a probability RAM")


def analyse(run, def_path, label, prefixes):
    figures = read_figures(run)
    instances = read_instances(run)
    activity = read_activity(run)
    energy_pj = read_clock_energy(run)
    masters, connections = read_def(def_path)

    # Same cells in the DEF and the power table
    missing = [name for name in instances if name not in masters]
    extra = [name for name in masters if name not in instances]
    if missing or extra:
        example = (missing or extra)[0]
        fail(f"{def_path} does not match {run}/power/instances.tsv: {len(missing)} instances not in the DEF, "
             f"{len(extra)} components not in the table (for example {example})")
    tree, root_of = clock_tree(def_path, masters, connections)

    # Parts
    dynamic = dict.fromkeys(PARTS, 0.0)
    leakage_total = 0.0
    leakage_sram = 0.0
    counts = {"srams": 0, "flops": 0, "clock buffers": 0, "clock gates": 0}
    groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
    srams = []
    under = {prefix: [0, 0.0, 0.0] for prefix in prefixes}
    for name, (cell, internal, switching, leakage) in instances.items():
        power = internal + switching
        leakage_total += leakage
        if cell.startswith("fakeram_256x128"):
            part, group = "SRAMs, dynamic", "macro"
            counts["srams"] += 1
            leakage_sram += leakage
            srams.append((name, power))
        elif cell.startswith("ICG"):
            part, group = "Clock tree", "clock"
            counts["clock gates"] += 1
        elif name in tree:
            part, group = "Clock tree", "clock"
            counts["clock buffers"] += 1
        elif cell.startswith(SEQUENTIAL):
            part, group = "Flops", "sequential"
            counts["flops"] += 1
        else:
            part, group = "Logic", "combinational"
        if part in ("Logic", "Clock tree") and name in root_of and not cell.startswith("ICG"):
            fail(f"{name} ({cell}) has a clock pin but is not a known sequential master")
        dynamic[part] += power
        groups[group] += power + leakage
        for prefix in prefixes:
            if name.startswith(prefix):
                entry = under[prefix]
                if part == "Flops":
                    entry[0] += 1
                    entry[1] += power
                else:
                    entry[2] += power
    if counts["srams"] == 0:
        fail(f"{run}: no fakeram_256x128 instance")
    dynamic["SRAMs, fixed"] = SRAM_FIXED_MW * counts["srams"]
    groups["macro"] += dynamic["SRAMs, fixed"]
    dynamic["Leakage"] = leakage_total
    dynamic["Total"] = sum(dynamic[part] for part in PARTS[:-1])
    if abs(dynamic["Total"] - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{run}: the parts add up to {dynamic['Total']:.3f} mW, the report gives "
             f"power_mw {figures['power_mw']:.3f} mW")

    # SRAM access rates
    cycles = {}
    for port in set(root_of[name] for name, _ in srams):
        if port not in activity:
            fail(f"{run}: no activity for clock port {port}")
        cycles[port] = activity[port][0] / 2
    kinds = {}
    for name, power in srams:
        for pin in ("ce_in", "clk"):
            if f"{name}.{pin}" not in activity:
                fail(f"{run}: no activity for {name}.{pin}")
        access = activity[f"{name}.ce_in"][1]
        clocked = activity[f"{name}.clk"][0] / 2
        saving = energy_pj * (clocked - access * cycles[root_of[name]]) * 1e-9
        kinds.setdefault(sram_kind(name), []).append((access, clocked / cycles[root_of[name]], power, saving))

    return {"label": label, "parts": dynamic, "sram_leakage": leakage_sram, "counts": counts,
            "figures": figures, "groups": groups, "kinds": kinds, "under": under, "energy": energy_pj}


def leakage_text(result):
    return f"{result['parts']['Leakage']:.2f} (SRAMs {result['sram_leakage']:.2f})"


def print_text(results):
    width = max(24, *(len(result["label"]) + 2 for result in results))
    print(f"{'Part (mW)':<16}" + "".join(f"{result['label']:>{width}}" for result in results))
    for part in PARTS:
        cells = [leakage_text(result) if part == "Leakage" else f"{result['parts'][part]:.2f}"
                 for result in results]
        print(f"{part:<16}" + "".join(f"{cell:>{width}}" for cell in cells))
    print(f"{'Report power_mw':<16}" + "".join(f"{result['figures']['power_mw']:>{width}.2f}" for result in results))

    for result in results:
        figures = result["figures"]
        groups = result["groups"]
        counts = result["counts"]
        print()
        print(f"{result['label']}: workload {figures['workload_ns'] / 1e3:.2f} us, "
              f"{counts['flops']:,} flops, {counts['clock buffers']:,} clock buffers, "
              f"{counts['clock gates']} clock gates, {counts['srams']} SRAMs")
        print("  report groups, ours against the report (mW): " + ", ".join(
            f"{group} {groups[group]:.2f}/{figures[group + '_power_mw']:.2f}" for group in groups))
        print(f"  SRAM clock energy {result['energy']:.2f} pJ a cycle")
        print(f"  {'SRAM kind':<12} {'count':>5} {'access rate, mean (range)':>28} {'clock on, mean (range)':>28} "
              f"{'dynamic mW':>11} {'access gate saves mW':>21}")
        for kind, _ in SRAM_KINDS:
            rows = result["kinds"].get(kind, [])
            if not rows:
                continue
            spreads = []
            for column in (0, 1):
                values = [row[column] for row in rows]
                spreads.append(f"{sum(values) / len(rows):.4f} ({min(values):.4f} to {max(values):.4f})")
            print(f"  {kind:<12} {len(rows):>5} {spreads[0]:>28} {spreads[1]:>28} "
                  f"{sum(row[2] for row in rows):>11.2f} {sum(row[3] for row in rows):>21.2f}")
        for prefix, (flops, flop_power, other_power) in result["under"].items():
            print(f"  under {prefix}: {flops} flops {flop_power:.3f} mW, other cells {other_power:.3f} mW")


def print_rst(results):
    widths = " ".join(["34"] + [str(max(14, 66 // len(results)))] * len(results))
    print(".. list-table::")
    print("   :header-rows: 1")
    print(f"   :widths: {widths}")
    print()
    print("   * - Part")
    for result in results:
        print(f"     - {result['label']}")
    for part in PARTS:
        print(f"   * - {part}")
        for result in results:
            cell = leakage_text(result) if part == "Leakage" else f"{result['parts'][part]:.2f}"
            print(f"     - {cell}")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by part, in mW.")
    parser.add_argument("--run", action="append", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="the run's finished DEF")
    parser.add_argument("--label", action="append", help="column title, one for each run")
    parser.add_argument("--under", action="append", default=[], help="hierarchy prefix to sum flops under")
    parser.add_argument("--rst", action="store_true", help="print a list-table of the parts")
    args = parser.parse_args()

    labels = args.label or [Path(run).name for run in args.run]
    if len(args.defs) != len(args.run) or len(labels) != len(args.run):
        print("power_table: FAIL give one --def and one --label (or none at all) for each --run", file=sys.stderr)
        return 2
    try:
        results = [analyse(Path(run), Path(def_path), label, args.under)
                   for run, def_path, label in zip(args.run, args.defs, labels)]
    except Failure as failure:
        print(f"power_table: FAIL {failure}", file=sys.stderr)
        return 1
    if args.rst:
        print_rst(results)
    else:
        print_text(results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
