#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from each scan_out back to its scan_in."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
# First stages of lze_sync and lze_reset_sync: their output may be metastable in capture
SYNC_FIRST_STAGE = re.compile(r"(^|\.)(stage1(\[\d+\])?|rst_pipe\[0\])\$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+|[^()\s])*)\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def output_pins(model_files):
    """Output pins of every cell model, by module name."""
    outputs = {}
    module = None
    for path in model_files:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(.*)", line)
                if found and module:
                    text = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg)\b", " ", found.group(1))
                    outputs[module].update(re.findall(r"[A-Za-z_]\w*", text.split(";")[0]))
    return outputs


def cell_outputs(outputs, cell):
    """Output pins of a cell; the kit models cover R only, and the L and SL flavors share their pins."""
    base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    if base not in outputs:
        raise KeyError(cell)
    return outputs[base]


def read_netlist(path, outputs):
    """Instances (cell, pins) and the driver of every single-bit net."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    drivers = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        declaration = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        if declaration:
            kind, bus, high, low, names = declaration.groups()
            if kind in ("input", "output"):
                for name in names.split(","):
                    name = net_name(name.strip())
                    if bus:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind
                    else:
                        ports[name] = kind
            continue
        found = INSTANCE.match(statement)
        if not found:
            if statement.startswith("assign"):
                raise ValueError(f"assign statements are not traced: {statement[:80]}")
            continue
        cell, name, connections = found.groups()
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
        instances[name] = (cell, pins)
        for pin in cell_outputs(outputs, cell) & pins.keys():
            net = pins[pin]
            if net in drivers:
                raise ValueError(f"net {net} has several drivers")
            drivers[net] = name
    return instances, drivers, ports


def clock_port(net, instances, drivers, ports):
    """Port behind a clock net, through buffers, inverters and clock gates."""
    seen = set()
    while net not in ports:
        driver = drivers.get(net)
        if driver is None or driver in seen:
            return None
        seen.add(driver)
        cell, pins = instances[driver]
        if CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = pins.get("A")
        else:
            return None
    return net


def buffered_port(net, instances, drivers, ports):
    """Port behind a net through buffers and inverter pairs."""
    inverters = 0
    while net not in ports:
        driver = drivers.get(net)
        if driver is None:
            return None
        cell = instances[driver][0]
        if INVERTER.match(cell):
            inverters += 1
        elif not BUFFER.match(cell):
            return None
        net = instances[driver][1].get("A")
    return None if inverters % 2 else net


def trace_chain(index, instances, drivers, ports):
    """Registers of one chain from scan_in to scan_out, the inverters between them, and any fault."""
    registers = []
    inverters = 0
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        if net == f"scan_in[{index}]":
            break
        if net in ports and ports[net] == "input":
            return registers[::-1], inverters, f"starts at port {net}"
        driver = drivers.get(net)
        if driver is None:
            return registers[::-1], inverters, f"net {net} has no driver"
        if driver in seen:
            return registers[::-1], inverters, f"loops at {driver}"
        seen.add(driver)
        cell, pins = instances[driver]
        if SCAN_FLOP.match(cell):
            registers.append(driver)
            net = pins.get("SI", "")
        elif BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            inverters += 1
            net = pins.get("A", "")
        else:
            return registers[::-1], inverters, f"net {net} is driven by {driver} ({cell})"
    return registers[::-1], inverters, None


def parse_clock_arguments(values):
    expected = {}
    for value in values:
        clock, _, span = value.partition(":")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            expected[index] = clock
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--chain-clock", action="append", default=[], metavar="CLOCK:FIRST-LAST")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--plusargs", help="chain lengths and inversions for the shift testbench")
    args = parser.parse_args()

    outputs = output_pins(args.models)
    try:
        instances, drivers, ports = read_netlist(args.netlist, outputs)
    except (KeyError, ValueError) as error:
        print(f"scan chains: FAIL: cannot read {args.netlist}: no model for cell {error}" if isinstance(error, KeyError)
              else f"scan chains: FAIL: cannot read {args.netlist}: {error}")
        return 1
    expected_clock = parse_clock_arguments(args.chain_clock)
    faults = []

    # Chains
    placed = {}
    rows = []
    for index in range(args.chains):
        registers, inverters, fault = trace_chain(index, instances, drivers, ports)
        if fault:
            faults.append(f"chain {index}: {fault} after {len(registers)} registers")
            rows.append((index, len(registers), "-", "-", "broken"))
            continue
        if not registers:
            faults.append(f"chain {index}: holds no register")
            continue
        for register in registers:
            if register in placed:
                faults.append(f"chain {index}: {register} is on chain {placed[register]} too")
            placed[register] = index
        clocks = {clock_port(instances[register][1].get("CLK"), instances, drivers, ports) for register in registers}
        clock = ",".join(sorted(str(name) for name in clocks))
        if index in expected_clock and clocks != {expected_clock[index]}:
            faults.append(f"chain {index}: clocked by {clock}, expected {expected_clock[index]}")
        if SYNC_FIRST_STAGE.search(registers[-1]):
            faults.append(f"chain {index}: ends on synchronizer first stage {registers[-1]}")
        unshifted = [register for register in registers
                     if buffered_port(instances[register][1].get("SE"), instances, drivers, ports) != args.scan_enable]
        if unshifted:
            faults.append(f"chain {index}: SE of {len(unshifted)} registers does not follow {args.scan_enable}, "
                          f"{unshifted[0]} first")
        invert = (len(registers) + inverters) % 2
        rows.append((index, len(registers), inverters, invert, clock))

    # Registers left off every chain
    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    orphans = [name for name in scan_flops if name not in placed]
    for name in orphans[:10]:
        faults.append(f"{name} is on no chain")
    if len(orphans) > 10:
        faults.append(f"{len(orphans) - 10} more registers are on no chain")

    print(f"{'chain':>5} {'length':>7} {'inverters':>9} {'inverted':>8}  clock")
    for index, length, inverters, invert, clock in rows:
        print(f"{index:>5} {length:>7} {inverters:>9} {invert:>8}  {clock}")
    print(f"registers {len(scan_flops)}, on chains {len(placed)}")

    if args.plusargs and not faults:
        with open(args.plusargs, "w") as handle:
            for index, length, _, invert, _ in rows:
                handle.write(f"+chain_length_{index}={length}\n+chain_invert_{index}={invert}\n")

    for fault in faults:
        print(f"scan chains: {fault}")
    if faults:
        print(f"scan chains: FAIL ({len(faults)} faults)")
        return 1
    print(f"scan chains: PASS ({args.chains} chains, {len(placed)} registers)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
