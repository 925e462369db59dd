#!/usr/bin/env python3
"""Functional ECO patch: the cones of changed registers, from a new synthesized netlist onto a layout's netlist."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# Random patterns per net, as the bits of one Python integer. A change that shows only under a condition
# on about 16 register bits (a register read at one address in one frame position) is still hit several
# times, and the proof at sign-off catches what the simulation misses.
WIDTH = 1 << 18
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"eco_patch: {message}")


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# Liberty: direction and function of every pin, and the cell's kind

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            depth = 0
            pin_depth = cell_depth = 0
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    cell = {"inputs": [], "outputs": {}, "kind": "comb"}
                    cells[base_name(match.group(1))] = cell
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', text)
                if match and cell is not None:
                    pin = match.group(2)
                    pin_depth = depth
                if cell is not None:
                    # A clock gate holds a latch, so the gate wins over the storage it contains
                    if text.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "gate"
                    elif re.match(r"(ff|ff_bank)\s*\(", text) and cell["kind"] != "gate":
                        cell["kind"] = "flop"
                    elif re.match(r"(latch|statetable)\s*\(", text) and cell["kind"] == "comb":
                        cell["kind"] = "latch"
                if pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        if match.group(1) == "input":
                            cell["inputs"].append(pin)
                        elif match.group(1) == "output":
                            cell["outputs"].setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell["outputs"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(function):
    """Liberty function to a Python lambda over a dict of pin words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^01]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        fail(f"function '{function}' has tokens that are not read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&"):
            take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(MASK ^ {parse_unary()})"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                fail(f"unbalanced function '{function}'")
        elif peek() in ("0", "1"):
            value = "0" if take() == "0" else "MASK"
        else:
            value = f"p['{take()}']"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    source = parse_or()
    if position != len(tokens):
        fail(f"function '{function}' is not read to its end")
    return eval(f"lambda p: {source}", {"MASK": MASK})


# Flat structural Verilog

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bh][0-9a-fA-Fx]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.escaped = set()
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = []
        for match in TOKEN.finditer(text):
            if match.group(1) is not None:
                tokens.append(("id", match.group(1)))
                self.escaped.add(match.group(1))
            elif match.group(2) is not None:
                tokens.append(("id", match.group(2)))
            elif match.group(3) is not None:
                tokens.append(("const", match.group(3)))
            elif match.group(4) is not None:
                tokens.append(("num", match.group(4)))
            else:
                tokens.append(("punct", match.group(5)))
        self.parse(tokens)

    def parse(self, tokens):
        index = 0
        while index < len(tokens) and tokens[index][1] != ";":
            index += 1
        index += 1
        while index < len(tokens):
            kind, word = tokens[index]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index][1] == "[":
                    high, low = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                    width = (high, low)
                    index += 5
                names = []
                while tokens[index][1] != ";":
                    if tokens[index][0] == "id":
                        names.append(tokens[index][1])
                    index += 1
                index += 1
                if word != "wire":
                    for name in names:
                        if width is None:
                            self.ports[name] = word
                        else:
                            step = 1 if width[0] >= width[1] else -1
                            for bit in range(width[1], width[0] + step, step):
                                self.ports[f"{name}[{bit}]"] = word
                continue
            if word == "assign":
                fail("assign statements are not read")
            master = word
            name = tokens[index + 1][1]
            index += 3
            pins = {}
            while tokens[index][1] != ")":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                if tokens[index][1] != ".":
                    fail(f"unexpected '{tokens[index][1]}' in instance {name}")
                pin = tokens[index + 1][1]
                index += 3
                nets = []
                while tokens[index][1] != ")":
                    if tokens[index][0] in ("id", "const"):
                        net = tokens[index][1]
                        if tokens[index][0] == "id" and tokens[index + 1][1] == "[" and net not in self.escaped:
                            net = f"{net}[{tokens[index + 2][1]}]"
                            index += 3
                        nets.append(net)
                    index += 1
                index += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif len(nets) > 1:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            index += 2
            self.instances[name] = (master, pins)


# Functional model of a netlist: leaves are register outputs, inputs and macro outputs

class Model:
    def __init__(self, netlist, cells, leaf_word):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        for name, kind in netlist.ports.items():
            if kind == "input":
                self.leaf[name] = ("port", name)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(base_name(master))
            if cell is None:
                if master.startswith("TAPCELL") or master.startswith("FILLER"):
                    continue
                fail(f"no Liberty cell for {master} ({name})")
            kind = cell["kind"]
            for pin, net in pins.items():
                if pin in cell["outputs"] or re.sub(r"\[\d+\]$", "", pin) in cell["outputs"]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    if kind == "flop":
                        self.leaf[net] = ("register", name, pin)
                    elif kind == "gate":
                        self.leaf[net] = ("clock", name, pin)
                    elif kind == "comb" and not cell["outputs"].get(pin):
                        self.leaf[net] = ("macro", name, pin)
                    elif kind != "comb":
                        self.leaf[net] = ("macro", name, pin)
                else:
                    self.loads[net].append((name, pin))
            if kind == "flop":
                self.registers[name] = master
            elif kind == "gate":
                self.gates[name] = master
            elif kind == "comb" and not any(cell["outputs"].values()):
                self.macros[name] = master
        self.functions = {}
        for net, (name, pin) in self.driver.items():
            if net in self.leaf:
                continue
            master, pins = netlist.instances[name]
            self.functions[net] = (name, pin)
        self.leaf_word = leaf_word
        self.values = {}
        self.compiled = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.leaf:
                self.values[current] = self.leaf_word(self.leaf[current])
                stack.pop()
                continue
            if current not in self.functions:
                fail(f"net {current} has no driver")
            name, pin = self.functions[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[base_name(master)]
            missing = [pins[i] for i in cell["inputs"] if i in pins and pins[i] not in self.values
                       and not pins[i].startswith("1'")]
            if missing:
                stack.extend(missing)
                continue
            words = {i: (self.values[pins[i]] if not pins[i].startswith("1'")
                         else (MASK if pins[i].endswith("1") else 0)) for i in cell["inputs"] if i in pins}
            key = (base_name(master), pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(cell["outputs"][pin])
            self.values[current] = self.compiled[key](words)
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Register and gate inputs, macro inputs and outputs, by a name that both netlists share."""
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            if name in self.registers:
                points[(name, "D")] = pins.get("D")
            elif name in self.gates:
                points[(name, "ENA")] = pins.get("ENA")
            elif name in self.macros:
                cell = self.cells[base_name(master)]
                for pin, net in pins.items():
                    if re.sub(r"\[\d+\]$", "", pin) in cell["inputs"] or pin in cell["inputs"]:
                        points[(name, pin)] = net
        for name, kind in self.netlist.ports.items():
            if kind == "output" and not name.startswith("scan_out"):
                points[("port", name)] = name
        return points

    def clock_root(self, net):
        """Clock source of a register: a gate instance or a port, through buffers."""
        while net in self.driver:
            name, pin = self.driver[net]
            if name in self.gates:
                return ("gate", name)
            master, pins = self.netlist.instances[name]
            if not re.match(r"(BUF|CKBUF|HB)", base_name(master)):
                fail(f"clock net {net} comes from {master} {name}")
            net = pins["A"]
        return ("port", net)


def leaf_words(seed):
    cache = {}

    def word(leaf):
        key = leaf[1] if leaf[0] != "macro" and leaf[0] != "clock" else f"{leaf[1]}/{leaf[2]}"
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{key}").getrandbits(WIDTH)
        return cache[key]
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--synthesized", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    layout = Netlist(arguments.layout)
    synthesized = Netlist(arguments.synthesized)
    word = leaf_words("lze")
    old = Model(layout, cells, word)
    new = Model(synthesized, cells, word)

    # Endpoints whose function changed, and registers that are new
    old_points = old.endpoints()
    new_points = new.endpoints()
    missing = sorted(set(old_points) - set(new_points))
    if missing:
        fail(f"{len(missing)} endpoints of the layout are gone in the new netlist, first {missing[:5]}")
    changed = []
    added_registers = []
    added_leaves = {net for net, leaf in new.leaf.items() if leaf[0] == "register" and leaf[1] not in old.registers}
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            if key[0] in new.registers and key[1] == "D":
                added_registers.append(key[0])
                changed.append(key)
                continue
            fail(f"new endpoint {key} is not a register input")
        if old_points[key] is None or net is None:
            if old_points[key] != net:
                fail(f"endpoint {key} is connected in one netlist only")
            continue
        if old.value(old_points[key]) != new.value(net) or depends_on(new, synthesized, net, added_leaves):
            changed.append(key)
    for key in changed:
        if key[0] == "port" or key[0] in new.macros or key[0] in new.gates:
            fail(f"changed endpoint {key} is not a register input; the patch handles registers only")
    added_gates = sorted(set(new.gates) - set(old.gates))
    if added_gates:
        fail(f"new clock gates {added_gates[:5]} are not handled")

    # Layout net for each leaf of the new netlist
    def layout_net(net):
        leaf = new.leaf[net]
        if leaf[0] == "register":
            if leaf[1] in added_registers:
                return None
            pins = layout.instances[leaf[1]][1]
            if leaf[2] not in pins:
                fail(f"register {leaf[1]} has no {leaf[2]} in the layout")
            return pins[leaf[2]]
        if leaf[0] == "macro":
            return layout.instances[leaf[1]][1][leaf[2]]
        if leaf[0] == "port":
            # A buffered copy of the input, never the port's own net
            target = new.value(net)
            candidates = [candidate for candidate in old.driver if candidate != leaf[1]
                          and old.value(candidate) == target]
            if not candidates:
                fail(f"no buffered copy of input {leaf[1]} in the layout")
            return max(candidates, key=lambda candidate: len(old.loads[candidate]))
        fail(f"leaf {leaf} cannot be mapped")

    # Cones to copy: from each changed endpoint back to leaves
    copied = []
    seen = set()
    leaves = set()
    stack = [new_points[key] for key in changed]
    while stack:
        net = stack.pop()
        if net is None or net.startswith("1'") or net in seen:
            continue
        seen.add(net)
        if net in new.leaf:
            leaves.add(net)
            continue
        name, pin = new.functions[net]
        if name not in copied:
            copied.append(name)
        master, pins = synthesized.instances[name]
        cell = cells[base_name(master)]
        for input_pin in cell["inputs"]:
            if input_pin in pins:
                stack.append(pins[input_pin])
        for output_pin in cell["outputs"]:
            if output_pin in pins:
                seen.add(pins[output_pin])

    # Net names in the layout for every net of the copy
    net_map = {}
    for net in leaves:
        mapped = layout_net(net)
        if mapped is not None:
            net_map[net] = mapped
    created_nets = []
    for number, name in enumerate(copied):
        for pin, net in synthesized.instances[name][1].items():
            if net not in net_map and not net.startswith("1'"):
                net_map[net] = f"{arguments.prefix}net_{len(created_nets)}"
                created_nets.append(net_map[net])
    for name in added_registers:
        net = synthesized.instances[name][1]["QN"]
        if net not in net_map:
            net_map[net] = f"{arguments.prefix}net_{len(created_nets)}"
            created_nets.append(net_map[net])

    def layout_name(name, netlist):
        if name in netlist.escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    def mapped_net(net):
        if net.startswith("1'"):
            fail(f"constant {net} on a copied pin")
        mapped = net_map[net]
        return layout_name(mapped, layout) if mapped in layout.escaped else mapped

    edits = []
    for net in created_nets:
        edits.append(("net", net))
    instance_names = {}
    for number, name in enumerate(copied):
        master = synthesized.instances[name][0]
        instance_names[name] = f"{arguments.prefix}{number}"
        edits.append(("inst", instance_names[name], master))
        for pin, net in sorted(synthesized.instances[name][1].items()):
            edits.append(("connect", instance_names[name], pin, mapped_net(net)))

    # New registers: scan flops, clocked from a leaf of their own clock in the layout stage
    for name in added_registers:
        master, pins = synthesized.instances[name]
        drive = re.match(r"DFFHQNx(\d)", master)
        if not drive:
            fail(f"new register {name} is a {master}")
        scan_master = re.sub(r"x\d_", f"x{drive.group(1)}_", arguments.scan_master)
        inst = layout_name(name, synthesized)
        kind, root = new.clock_root(pins["CLK"])
        edits.append(("register", inst, scan_master, kind, layout_name(root, synthesized)))
        edits.append(("connect", inst, "D", mapped_net(pins["D"])))
        edits.append(("connect", inst, "QN", mapped_net(pins["QN"])))

    # Changed registers take their input from the copy
    for name, pin in changed:
        if name in added_registers:
            continue
        edits.append(("reconnect", layout_name(name, layout), pin, mapped_net(new_points[(name, pin)])))

    # Gates that only fed the replaced inputs
    live_loads = defaultdict(int)
    for net, loads in old.loads.items():
        live_loads[net] = len(loads) + (1 if net in layout.ports else 0)
    dead_before = sweep(old, layout, cells, dict(live_loads))
    for name, pin in changed:
        if name in added_registers:
            continue
        live_loads[old_points[(name, pin)]] -= 1
    dead_after = sweep(old, layout, cells, dict(live_loads))
    removed = sorted(dead_after - dead_before)
    for name in removed:
        edits.append(("remove", layout_name(name, layout)))

    with open(arguments.edits, "w") as handle:
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write(f"endpoints compared: {len(new_points)}\n")
        handle.write(f"registers changed: {len(changed) - len(added_registers)}\n")
        handle.write(f"registers added: {len(added_registers)}\n")
        handle.write(f"cells copied: {len(copied)}\n")
        handle.write(f"nets created: {len(created_nets)}\n")
        handle.write(f"cells swept: {len(removed)}\n")
        for name, pin in changed:
            state = "added" if name in added_registers else "changed"
            handle.write(f"{state} {name}\n")
        for name in removed:
            handle.write(f"swept {name}\n")
    print(f"eco_patch: {len(changed) - len(added_registers)} registers changed, {len(added_registers)} added, "
          f"{len(copied)} cells copied, {len(removed)} swept")


def depends_on(model, netlist, net, leaves, memo={}):
    """Whether a net's cone reaches one of the given leaves."""
    stack = [net]
    path = []
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'"):
            continue
        seen.add(current)
        if current in memo:
            if memo[current]:
                return True
            continue
        if current in leaves:
            return True
        if current in model.leaf:
            continue
        path.append(current)
        name, pin = model.functions[current]
        master, pins = netlist.instances[name]
        stack.extend(pins[i] for i in model.cells[base_name(master)]["inputs"] if i in pins)
    for current in path:
        memo[current] = False
    return False


def sweep(model, netlist, cells, live_loads):
    """Combinational cells whose outputs reach no load, found by peeling from the outputs."""
    dead = set()
    outputs = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(base_name(master))
        if cell is None or cell["kind"] != "comb" or name in model.macros:
            continue
        outputs[name] = [net for pin, net in pins.items() if pin in cell["outputs"]]
    pending = [name for name, nets in outputs.items() if all(live_loads.get(net, 0) <= 0 for net in nets)]
    while pending:
        name = pending.pop()
        if name in dead:
            continue
        dead.add(name)
        master, pins = netlist.instances[name]
        cell = cells[base_name(master)]
        for pin in cell["inputs"]:
            net = pins.get(pin)
            if net is None:
                continue
            live_loads[net] = live_loads.get(net, 0) - 1
            driver = model.driver.get(net)
            if driver and driver[0] in outputs and driver[0] not in dead:
                if all(live_loads.get(other, 0) <= 0 for other in outputs[driver[0]]):
                    pending.append(driver[0])
    return dead


if __name__ == "__main__":
    main()
