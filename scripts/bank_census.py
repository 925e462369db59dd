#!/usr/bin/env python3
"""Census of the load-enable banks of a flat lze netlist: bits, reset, multiplexer area, area if gated, idle share."""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from area_by_unit import LANE_UNITS, UNITS, unit_of  # noqa: E402
from check_floorplan import Lef  # noqa: E402

MUX = re.compile(r"^AO32x\d")
INVERTER = re.compile(r"^(INV|CKINV)\w*x")
FREE = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)\w*x")
HOLD_PINS = {"A": ("A1", "A2", "A3"), "B": ("B1", "B2")}
ENABLED = re.compile(r"\$_(DFF|SDFF|SDFFC|DFFSR|ALDFF)E_")
CELL_TYPE = re.compile(r"\$_\w+_$")
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


def fail(message):
    sys.exit(f"bank_census: FAIL {message}")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, lef):
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read the netlist: {error}")
        text = re.sub(r"(\\\S+\s)|/\*.*?\*/|//[^\n]*", lambda match: match.group(1) or " ", text, flags=re.S)
        modules = re.findall(r"(?:^|;|\s)module\s+(\w+)", text)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules; the census reads one flat module")
        body = text[text.index("module"):text.rindex("endmodule")] if "endmodule" in text else ""
        if not body:
            fail(f"{path} has no endmodule")

        self.cells = {}
        self.opaque = collections.Counter()
        statements = re.findall(r"((?:\\\S+\s|[^;\\])+);", body)
        for statement in statements[1:]:
            statement = statement.strip()
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue
            if keyword == "assign":
                match = re.fullmatch(r"assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*", statement + " ")
                if not match:
                    fail(f"unparsed assignment: {statement[:120]}")
                # A plain assignment is followed like a buffer
                self.cells[f"assign {net_name(match.group(1))}"] = (
                    "assign", {"Y": net_name(match.group(1)), "A": net_name(match.group(2))})
                continue
            match = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
            if not match:
                fail(f"unparsed statement: {statement[:120]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", connections):
                pins[pin] = net_name(net)
            leftover = re.sub(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", "", connections)
            if leftover.strip(" \t\n,"):
                fail(f"unparsed connections of {name}: {leftover.strip()[:120]}")
            self.cells[net_name(name)] = (master, pins)
        if not self.cells:
            fail(f"{path} holds no cells")

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master == "assign":
                outputs = {"Y"}
            elif master in lef.size:
                outputs = lef.outputs[master]
            else:
                self.opaque[master] += 1
                continue
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                elif net:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]


class Activity:
    def __init__(self, path):
        self.pins = {}
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read the activity annotation: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY.fullmatch(line.rstrip("\n"))
                if not match:
                    fail(f"{path}:{number}: unparsed activity line: {line.strip()[:120]}")
                self.pins[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(3))
        if not self.pins:
            fail(f"{path} holds no activity")


def complement(netlist, one, other):
    for net, source in ((one, other), (other, one)):
        driver = netlist.driver.get(net)
        if driver and INVERTER.match(netlist.master(driver[0])) and netlist.cells[driver[0]][1].get("A") == source:
            return True
    return False


def reset_cone(netlist, nets, registers, limit):
    """Reset register reached through the combinational cone of the nets, and the logic levels to it."""
    best = {}
    queue = collections.deque((net, 0) for net in nets)
    found = None
    while queue:
        net, levels = queue.popleft()
        if best.get(net, limit + 1) <= levels:
            continue
        best[net] = levels
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        if name in registers:
            if found is None or levels < found[1]:
                found = (registers[name], levels)
            continue
        master, pins = netlist.cells[name]
        if "CLK" in pins:
            continue
        step = 0 if master == "assign" or FREE.match(master) else 1
        if levels + step > limit:
            continue
        for pin, source in pins.items():
            if source in netlist.driver and netlist.driver[source] != (name, pin):
                if step:
                    queue.append((source, levels + 1))
                else:
                    queue.appendleft((source, levels))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--activity", required=True, help="activity annotation of the sign-off power check")
    parser.add_argument("--csv", required=True, help="per-bank ledger to write")
    parser.add_argument("--min-bits", type=int, default=4, help="smallest bank in the unit table")
    parser.add_argument("--reset-pattern", default="reset", help="instance whose registers synchronize a reset")
    parser.add_argument("--reset-levels", type=int, default=8,
                        help="logic levels searched back from a hold condition, buffers and inverters not counted")
    parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--reset-and", type=float, default=0.03,
                        help="area a bit of the reset AND that stays in front of a gated bank with a reset, um2")
    args = parser.parse_args()

    for path in args.lef + [args.netlist, args.activity]:
        if not Path(path).is_file():
            fail(f"no input at {path}")
    lef = Lef(args.lef)
    for master in (args.gate_cell, args.and_cell):
        if master not in lef.size:
            fail(f"no LEF gives {master}")
    netlist = Netlist(args.netlist, lef)
    activity = Activity(args.activity)

    def area(master):
        width, height = lef.size[master]
        return width * height

    # Flops, and their load enables as synthesis names them
    flops = sorted(name for name, (master, pins) in netlist.cells.items() if "CLK" in pins and "D" in pins
                   and not master.startswith("ICG"))
    if not flops:
        fail("no flops in the netlist")
    for name in flops:
        master, pins = netlist.cells[name]
        if master not in lef.size:
            fail(f"flop {name} is a {master}, which no LEF gives")
        if "QN" not in pins or "QN" not in lef.outputs[master]:
            fail(f"flop {name} is a {master} without a QN output, and the hold terms are followed from QN")
    masters = collections.Counter(re.sub(r"_ASAP7\w*$", "", netlist.master(name)) for name in flops)
    typed = [name for name in flops if CELL_TYPE.search(name)]
    enabled = {name for name in flops if ENABLED.search(name)}

    # Hold terms: an AO32 at D with one AND term reading the flop's own output through an inverter at QN
    hold = {}
    muxes = 0
    for name in flops:
        pins = netlist.cells[name][1]
        driver = netlist.driver.get(pins["D"])
        if not driver or not MUX.match(netlist.master(driver[0])):
            continue
        muxes += 1
        mux = driver[0]
        mux_pins = netlist.cells[mux][1]
        if any(mux_pins.get(pin, "{").startswith("{") for side in HOLD_PINS.values() for pin in side):
            fail(f"multiplexer {mux} has an unparsed or open input")
        own = {netlist.cells[load][1].get("Y"): load for load, pin in netlist.loads[pins["QN"]]
               if INVERTER.match(netlist.master(load))}
        for side, other in (("A", "B"), ("B", "A")):
            term = {mux_pins[pin] for pin in HOLD_PINS[side]}
            output = term & set(own)
            if not output or not term - output:
                continue
            output = output.pop()
            condition = frozenset(term - {output})
            inverter = own[output]
            sole = all(load == mux and pin in HOLD_PINS[side] for load, pin in netlist.loads[output])
            load_term = [(pin, mux_pins[pin]) for pin in HOLD_PINS[other]]
            toggles = pins["QN"] in {net for _, net in load_term}
            hold[name] = {"mux": mux, "side": side, "condition": condition, "inverter": inverter if sole else None,
                          "load": load_term, "toggles": toggles}
            break
    if not muxes:
        fail("no AO32 multiplexer drives a flop's D input; the netlist's cells may be named otherwise")
    if not hold:
        fail("no flop holds through an AO32 term")

    # Reset registers
    registers = {}
    for name in flops:
        scope = name.rsplit(".", 1)[0] if "." in name else ""
        match = re.search(r"(?:^|\.)([^.]*" + args.reset_pattern + r"[^.]*)$", scope)
        if match:
            registers[name] = scope
    if not registers:
        fail(f"no reset register (a flop under an instance matching '{args.reset_pattern}')")

    # Banks: flops that share a hold condition
    members = collections.defaultdict(list)
    for name, entry in hold.items():
        members[entry["condition"]].append(name)
    banks = []
    swapped = 0
    for condition, names in members.items():
        names.sort()
        units = collections.Counter(unit_of(name) for name in names)
        (unit, lane), _ = units.most_common(1)[0]
        reset = reset_cone(netlist, condition, registers, args.reset_levels)

        # Load side: the pin that carries the complement of the hold condition. The signed-off netlist keeps the
        # multiplexers' names but its repairs swap some of their inputs within a term, so a reading counts only
        # where the select and hold pins of one multiplexer add up to 1.
        select = idle = None
        reads = "no activity"
        for name in names:
            entry = hold[name]
            mux_pins = netlist.cells[entry["mux"]][1]
            hold_pin = next(pin for pin in HOLD_PINS[entry["side"]] if mux_pins[pin] in condition)
            for pin, net in entry["load"]:
                if len(condition) != 1 or not complement(netlist, net, next(iter(condition))):
                    continue
                share = activity.pins.get(f"{entry['mux']}.{pin}")
                held = activity.pins.get(f"{entry['mux']}.{hold_pin}")
                if share is None or held is None:
                    continue
                if abs(share + held - 1) > 0.01:
                    swapped += 1
                    continue
                select, idle, reads = f"{entry['mux']}.{pin}", 1 - share, "load select"
                break
            if select:
                break
        if select is None:
            # No complement in the load term (toggling counters, two-net conditions): the hold side is read, and
            # the value found at most of the bank's multiplexers is taken
            found = collections.Counter()
            pins_read = {}
            for name in names:
                entry = hold[name]
                mux_pins = netlist.cells[entry["mux"]][1]
                pins = list(dict.fromkeys(pin for pin in HOLD_PINS[entry["side"]] if mux_pins[pin] in condition))
                shares = [activity.pins.get(f"{entry['mux']}.{pin}") for pin in pins]
                if None not in shares:
                    value = round(min(shares), 6)
                    found[value] += 1
                    pins_read.setdefault(value, ",".join(f"{entry['mux']}.{pin}" for pin in pins))
            if found:
                idle = found.most_common(1)[0][0]
                select = pins_read[idle]
                reads = "hold pin" if len(condition) == 1 else "hold pins, upper bound"

        mux_area = sum(area(netlist.master(hold[name]["mux"])) for name in names)
        inverters = [hold[name]["inverter"] for name in names if hold[name]["inverter"]]
        inverter_area = sum(area(netlist.master(name)) for name in inverters)
        added = area(args.gate_cell)
        if unit in LANE_UNITS or unit == "packer":
            added += area(args.and_cell)
        if reset:
            added += args.reset_and * len(names)
        registers_named = sorted({re.sub(r"(\[\d+\])*\$_\w+_$", "", name) for name in names})
        banks.append({
            "unit": unit, "lane": lane, "bits": len(names),
            "other_unit_bits": len(names) - units[(unit, lane)],
            "registers": " ".join(registers_named[:3]) + (" ..." if len(registers_named) > 3 else ""),
            "hold_condition": " ".join(sorted(condition)),
            "reset": reset[0] if reset else "", "reset_levels": reset[1] if reset else "",
            "toggling_bits": sum(hold[name]["toggles"] for name in names),
            "mux_area": mux_area, "qn_inverters": len(inverters), "inverter_area": inverter_area,
            "net_area_gated": added - mux_area - inverter_area,
            "select_pin": select, "reads": reads, "idle_share": idle,
        })
    banks.sort(key=lambda bank: (UNITS.index(bank["unit"]), -1 if bank["lane"] is None else bank["lane"],
                                 bank["registers"], bank["hold_condition"]))
    large = [bank for bank in banks if bank["bits"] >= args.min_bits]
    if not large:
        fail(f"no bank of {args.min_bits} bits or more")
    unread = [bank for bank in large if bank["idle_share"] is None]
    if unread:
        fail(f"{len(unread)} banks of {args.min_bits} bits or more have no activity on their select pin, "
             f"e.g. {unread[0]['registers']} ({unread[0]['bits']} bits); the annotation may be cut short or of another "
             f"netlist")

    # Per-bank ledger
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    columns = ["bank", "unit", "lane", "bits", "other_unit_bits", "registers", "hold_condition", "reset",
               "reset_levels", "toggling_bits", "mux_area", "qn_inverters", "inverter_area", "net_area_gated",
               "select_pin", "reads", "idle_share"]
    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# generated by scripts/bank_census.py from {args.netlist} and {args.activity}; "
                     f"areas in um2, idle share = static probability that the load condition is 0\n")
        writer = csv.DictWriter(handle, columns, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        for index, bank in enumerate(banks):
            row = dict(bank, bank=index)
            for key in ("mux_area", "inverter_area", "net_area_gated"):
                row[key] = f"{bank[key]:.4f}"
            row["lane"] = "" if bank["lane"] is None else bank["lane"]
            row["idle_share"] = "" if bank["idle_share"] is None else f"{bank['idle_share']:.4f}"
            writer.writerow(row)

    # Unit table
    print(f"bank_census: {args.netlist}, {len(netlist.cells)} cells")
    print(f"banks of {args.min_bits} bits or more by unit (lane units summed over the lanes; areas in um2)\n")
    print(f"{'unit':<14}{'banks':>7}{'bits':>7}{'with reset':>12}{'mux area':>10}{'if gated':>10}"
          f"{'idle, bank mean':>17}{'idle, bit mean':>16}")
    for unit in UNITS:
        rows = [bank for bank in large if bank["unit"] == unit]
        if not rows:
            continue
        bits = sum(bank["bits"] for bank in rows)
        print(f"{unit:<14}{len(rows):>7}{bits:>7}{sum(1 for bank in rows if bank['reset']):>12}"
              f"{sum(bank['mux_area'] for bank in rows):>10.1f}{sum(bank['net_area_gated'] for bank in rows):>+10.1f}"
              f"{sum(bank['idle_share'] for bank in rows) / len(rows):>17.3f}"
              f"{sum(bank['idle_share'] * bank['bits'] for bank in rows) / bits:>16.3f}")
    bits = sum(bank["bits"] for bank in large)
    print(f"{'all':<14}{len(large):>7}{bits:>7}{sum(1 for bank in large if bank['reset']):>12}"
          f"{sum(bank['mux_area'] for bank in large):>10.1f}{sum(bank['net_area_gated'] for bank in large):>+10.1f}"
          f"{sum(bank['idle_share'] for bank in large) / len(large):>17.3f}"
          f"{sum(bank['idle_share'] * bank['bits'] for bank in large) / bits:>16.3f}")

    # Totals
    def listed(counts):
        return ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))

    resets = collections.Counter(bank["reset"] for bank in large if bank["reset"])
    levels = collections.Counter(bank["reset_levels"] for bank in large if bank["reset"])
    print()
    print(f"flops                                   {len(flops):>7}  ({listed(masters)})")
    if typed:
        print(f"flops with a load enable                {len(enabled):>7}  (synthesis names them as enabled "
              f"registers; {len(typed)} of {len(flops)} names carry a register type)")
    else:
        print("flops with a load enable                   n/a  (the register names carry no type)")
    print(f"flops through an AO32 hold term         {len(hold):>7}  ({len(set(hold) & enabled)} of them named "
          f"enabled; {muxes} flops have an AO32 at D)")
    print(f"  whose load term reads QN (counters)   {sum(entry['toggles'] for entry in hold.values()):>7}")
    print(f"banks, all sizes                        {len(banks):>7}  ({sum(bank['bits'] for bank in banks)} bits)")
    print(f"banks of {args.min_bits} bits or more                {len(large):>7}  ({bits} bits)")
    print(f"  with a reset in the hold condition    {sum(resets.values()):>7}  ({listed(resets)}; reset registers "
          f"under {', '.join(sorted(set(registers.values())))})")
    print(f"  logic levels to the reset register    "
          f"{', '.join(f'{level}: {count} banks' for level, count in sorted(levels.items()))}")
    change = sum(bank["net_area_gated"] for bank in large)
    print(f"AO32 area, banks of {args.min_bits}+ / all banks       {sum(bank['mux_area'] for bank in large):>7.1f}"
          f" / {sum(bank['mux_area'] for bank in banks):.1f} um2")
    print(f"area change if banks of {args.min_bits}+ are gated    {change:>+7.1f}"
          f" um2 (ICG {area(args.gate_cell):.4f}, AND {area(args.and_cell):.4f} in lanes and packer, "
          f"reset AND {args.reset_and} a bit; {sum(bank['qn_inverters'] for bank in large)} QN inverters out)")
    reads = collections.Counter(bank["reads"] for bank in banks)
    print(f"idle share read at                      {listed(reads)}")
    print(f"  multiplexers passed over (swapped)    {swapped:>7}")
    if netlist.opaque:
        print(f"opaque cells (no LEF)                   {listed(netlist.opaque)}")
    print(f"per-bank ledger: {args.csv}")


if __name__ == "__main__":
    main()
