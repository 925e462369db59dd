#!/usr/bin/env python3
"""ECO 2 in the spare cells of a finished spare layout: the gate-level change of eco/eco2.patch, mapped onto the
nearest free spares, written as an ECO file for flow/eco2.tcl.

The change, in the registers' terms (a register's QN is the complement of its value):
- CHUNKS_BAD rises by one at most in a cycle, so once it holds 0xFFFF its next value is 0xFFFF unless a core
  reset clears it: each bit's D becomes D | saturate, with saturate = (q == 0xFFFF) & ~core_rst, from registers
  and the reset alone.
- PROTOCOL_ERRORS rises by three at most, so while bits 15 to 2 are all 1 those bits stay 1 whether it wraps or
  not: their D becomes D | saturate, with saturate = (q[15:2] all 1) & ~core_rst. Bits 1 and 0 take
  D | overflow, with overflow = saturate & ~D2, since a wrap is exactly bit 2 falling while bits 15 to 2 were 1.
  Only those two bits see a late signal (D2), through two gates placed beside them.
- ECO (0x06): the ring node sends the low byte of a read of ECO from ring_out_data at position 2 of an executed
  read frame. There D0 carries 1 (ECO_LEVEL was 1) and D1 carries 0, gated by the frame being valid and out of
  reset. With read6 = (position == 2) & execute & ~write & (address == 0x06), D0 becomes D0 & ~read6 and D1
  becomes D1 | (read6 & D0), so the byte reads 2.

Gates are mapped producers first, the saturation chains before the ring node's gates, each to the free spare
nearest the place that it serves; a local search then moves and swaps cells against an estimate of the latest
arrival at a status counter's D (the project's plan, "Spare cells and ECO 2").
"""
import argparse
import collections
import gzip
import hashlib
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import Def, Lef  # noqa: E402

SPARE_PREFIX = "spare_"
RESET_SOURCES = ("scan_mode", "core_rst_n", r"u_core_reset\.rst_pipe\[1\]\$")


def unescape(name):
    return name.replace("\\", "")


# Implementations of each function in spare types: cells in order, each as (type, {pin: operand}), where an
# operand is "a", "b", "high", "low" or "prev" (the previous cell's output). The last cell drives the result.
TEMPLATES = {
    "nand": [[("NAND2", {"A": "a", "B": "b"})],
             [("AOI22", {"A1": "a", "A2": "b", "B1": "low", "B2": "low"})],
             [("OAI22", {"A1": "a", "A2": "low", "B1": "b", "B2": "low"})],
             [("AND2", {"A": "a", "B": "b"}), ("INV", {"A": "prev"})]],
    "nor": [[("NOR2", {"A": "a", "B": "b"})],
            [("AOI22", {"A1": "a", "A2": "high", "B1": "b", "B2": "high"})],
            [("OAI22", {"A1": "a", "A2": "b", "B1": "high", "B2": "high"})],
            [("OR2", {"A": "a", "B": "b"}), ("INV", {"A": "prev"})]],
    "and": [[("AND2", {"A": "a", "B": "b"})],
            [("NAND2", {"A": "a", "B": "b"}), ("INV", {"A": "prev"})]],
    "or": [[("OR2", {"A": "a", "B": "b"})],
           [("NOR2", {"A": "a", "B": "b"}), ("INV", {"A": "prev"})],
           [("AOI22", {"A1": "a", "A2": "high", "B1": "b", "B2": "high"}), ("INV", {"A": "prev"})],
           [("OAI22", {"A1": "a", "A2": "b", "B1": "high", "B2": "high"}), ("INV", {"A": "prev"})]],
}
# An OR whose inputs are never both 1 may also be an XOR
TEMPLATES["xor_or"] = TEMPLATES["or"][:1] + [[("XOR2", {"A": "a", "B": "b"})]] + TEMPLATES["or"][1:]
TEMPLATES["buf"] = [[("BUF", {"A": "a"})], [("INV", {"A": "a"}), ("INV", {"A": "prev"})]]
TEMPLATES["inv"] = [[("INV", {"A": "a"})], [("NAND2", {"A": "a", "B": "a"})], [("NOR2", {"A": "a", "B": "a"})]]
# A template's distance counts this much more for every cell after the first, and for the slower XOR2, and each
# cell after the first adds a gate delay, counted as this many um of wire
SECOND_CELL_WEIGHT = 1.5
XOR_WEIGHT = 1.3
EXTRA_CELL_UM = 12.0
# Loads of one overflow buffer
BUFFER_LOADS = 4


def and_tree(prefix, literals):
    """AND of register values, given as their QN nets, in two-input NOR and NAND levels. Returns the gates and
    the result as (operand, high), where high tells its polarity."""
    gates = []
    level = []
    for index in range(0, len(literals), 2):
        pair = literals[index:index + 2]
        if len(pair) == 2:
            gates.append((f"{prefix}_l0_{index // 2}", "nor", pair[0], pair[1]))
            level.append((("net", f"{prefix}_l0_{index // 2}"), True))
        else:
            level.append((pair[0], False))
    depth = 1
    while len(level) > 1:
        high = [item for item in level if item[1]]
        low = [item for item in level if not item[1]]
        following = []
        for function, group, polarity in (("nand", high, False), ("nor", low, True)):
            for index in range(0, len(group) - 1, 2):
                name = f"{prefix}_l{depth}_{function}{index // 2}"
                gates.append((name, function, group[index][0], group[index + 1][0]))
                following.append((("net", name), polarity))
            if len(group) % 2:
                following.append(group[-1])
        if len(following) == len(level):
            # One high and one low are left: AND(high, ~low) as a NOR of the low one and the high one's complement
            name = f"{prefix}_l{depth}_mix"
            gates.append((f"{name}_n", "nand", high[0][0], high[0][0]))
            gates.append((name, "nor", ("net", f"{name}_n"), low[0][0]))
            following = [(("net", name), True)]
        level = following
        depth += 1
    return gates, level[0]


def logic(registers):
    """The change as a list of (result, function, a, b, sink register or None), in the order of mapping: the
    saturation chains of the status counters first (their longest paths, from register outputs through the AND
    trees), producers before consumers, then the registers' ORs, then the ring node's gates, whose ring_clk
    paths have nanoseconds of slack and can take what is left."""
    trees, saturation, sinks = [], [], []
    for counter, short, flip in (("chunks_bad", "bad", 0), ("protocol_errors", "errors", 2)):
        bit = lambda index: registers[f"u_status.{counter}[{index}]"]
        saturate = f"eco2_{short}_saturate"
        tree, (full, high) = and_tree(f"eco2_{short}_full", [("QN", bit(index)) for index in range(flip, 16)])
        trees.append([(name, function, a, b, None) for name, function, a, b in tree])
        if high:
            saturation.append((f"{saturate}_n", "nand", full, ("reset_n", None), None))
        else:
            saturation.append((f"{saturate}_n", "or", full, ("reset", None), None))
        # An inverter gives the positive signal, and buffers of the spare field's two strengths share its loads
        saturation.append((saturate, "inv", ("net", f"{saturate}_n"), None, None))
        for half in range((16 - flip + BUFFER_LOADS - 1) // BUFFER_LOADS):
            saturation.append((f"{saturate}_buffer{half}", "buf", ("net", saturate), None, None))
        if flip:
            saturation.append((f"eco2_{short}_overflow", "nor", ("net", f"{saturate}_n"), ("D", bit(flip)), None))
            for index in range(flip - 1, -1, -1):
                sinks.append((f"eco2_{short}_d{index}", "or", ("D", bit(index)), ("net", f"eco2_{short}_overflow"),
                              bit(index)))
        for index in range(15, flip - 1, -1):
            buffer = f"{saturate}_buffer{(15 - index) // BUFFER_LOADS}"
            sinks.append((f"eco2_{short}_d{index}", "or", ("D", bit(index)), ("net", buffer), bit(index)))
    # The two trees level by level, so that neither takes all the spares near the registers
    depth = lambda gate: int(re.search(r"_l(\d+)_", gate[0]).group(1))
    drivers = sorted(trees[0] + trees[1], key=depth) + saturation
    ring = lambda name: registers[f"u_ring.{name}"]
    qn = lambda name: ("QN", ring(name))
    return drivers + sinks + list(reversed([
        ("eco2_ring_d1", "xor_or", ("D", ring("ring_out_data[1]")), ("net", "eco2_read6_low"),
         ring("ring_out_data[1]")),
        ("eco2_ring_d0", "and", ("D", ring("ring_out_data[0]")), ("net", "eco2_read6_n"), ring("ring_out_data[0]")),
        ("eco2_read6_low", "and", ("net", "eco2_read6"), ("D", ring("ring_out_data[0]")), None),
        ("eco2_read6", "and", ("net", "eco2_read_w"), ("net", "eco2_read_u3"), None),
        ("eco2_read6_n", "nand", ("net", "eco2_read_w"), ("net", "eco2_read_u3"), None),
        ("eco2_read_w", "and", ("net", "eco2_read_u1"), ("net", "eco2_read_u2"), None),
        ("eco2_read_u1", "nor", ("net", "eco2_read_t1"), ("net", "eco2_read_t2"), None),
        ("eco2_read_u2", "nor", ("net", "eco2_read_t3"), ("net", "eco2_read_t4"), None),
        ("eco2_read_u3", "nor", ("net", "eco2_read_t5"), ("net", "eco2_read_a2_a1_n"), None),
        ("eco2_read_t1", "nand", qn("position[2]"), qn("position[0]"), None),
        ("eco2_read_t2", "nand", qn("write"), qn("address[7]"), None),
        ("eco2_read_t3", "nand", qn("address[6]"), qn("address[5]"), None),
        ("eco2_read_t4", "nand", qn("address[4]"), qn("address[3]"), None),
        ("eco2_read_t5", "nand", qn("address[0]"), ("net", "eco2_read_p1_execute"), None),
        ("eco2_read_p1_execute", "nor", qn("position[1]"), qn("execute"), None),
        ("eco2_read_a2_a1_n", "or", qn("address[2]"), qn("address[1]"), None),
    ]))


class Functions:
    """Liberty functions of the kit's combinational cells, for evaluating small cones."""

    def __init__(self, paths):
        self.functions = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                cell = pin = None
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                    if match and cell and pin:
                        expression = match.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                        expression = re.sub(r"(\w+)\s*\^\s*(\w+)", r"(\1 != \2)", expression)
                        self.functions[(cell, pin)] = compile(expression.strip(), cell, "eval")

    def output(self, master, pin, values):
        return bool(eval(self.functions[(master, pin)], {}, values))


# Estimate of a cell's delay in ps: a fixed part and a part for each fF that it drives, from the spare layouts'
# slow-corner paths; a pin takes 0.6 fF and a um of wire 0.2 fF. Register outputs and late D nets start at the
# times below, typical of the status counters at 869 ps.
CELL_DELAY = {"NAND2x1": (25, 7), "NOR2x1": (30, 7), "INVx1": (20, 6), "AND2x2": (40, 4), "OR2x2": (40, 4),
              "AOI22x1": (35, 7), "OAI22x1": (35, 7), "XOR2x1": (45, 8), "XNOR2x1": (45, 8), "BUFx2": (40, 3),
              "BUFx4": (45, 1.6)}
PIN_FF, WIRE_FF_PER_UM = 0.6, 0.2
START_PS = {"QN": 450, "D": 900, "reset": 300, "reset_n": 300}
# A counter's D comes later the higher its bit, through the carry chain: this much more for each bit
D_PS_PER_BIT = 6
# Moves tried for each cell: the nearest free spares of its type
MOVE_CANDIDATES = 24
MOVE_PASSES = 30


def improve(mapped, spares, taken, place, layout, pin_net):
    """Local search over the mapping: a cell moves to a free spare of its type, or swaps with a taken one, where
    that lowers the latest estimated arrival at a status counter's D, then the sum of those arrivals."""
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def kind_of(spare):
        return re.sub(r"x\d+(p\d+)?_ASAP7.*", "", layout.components[spare][0])

    def master_of(spare):
        return re.sub(r"_ASAP7.*", "", layout.components[spare][0])

    by_result = {entry[0]: entry for entry in mapped}
    net_loads = collections.defaultdict(list)  # new net: (gate, cell position) of each load, or ("D", register)
    for entry in mapped:
        result, _, a, b, sink, template, chosen, _ = entry
        for position, (_, pins) in enumerate(template):
            for operand in pins.values():
                if operand in ("a", "b"):
                    source = a if operand == "a" else b
                    if source[0] == "net":
                        net_loads[source[1]].append((result, position))
        if sink:
            net_loads[result].append(("D", sink))

    def load_place(load):
        if load[0] == "D":
            return place(load[1])
        return place(by_result[load[0]][6][load[1]])

    def estimate():
        arrival = {}

        def cell_out(result, position):
            key = (result, position)
            if key in arrival:
                return arrival[key]
            entry = by_result[result]
            _, _, a, b, sink, template, chosen, _ = entry
            spare = chosen[position]
            here = place(spare)
            latest = 0.0
            for operand in template[position][1].values():
                if operand == "prev":
                    latest = max(latest, cell_out(result, position - 1) + 0.2 * 7 * distance(place(chosen[position - 1]), here))
                elif operand in ("a", "b"):
                    kind, value = a if operand == "a" else b
                    if kind == "net":
                        latest = max(latest, cell_out(value, len(by_result[value][6]) - 1))
                    elif kind in ("reset", "reset_n"):
                        latest = max(latest, START_PS[kind])
                    else:
                        start = START_PS[kind]
                        if kind == "D":
                            bit = re.search(r"\[(\d+)\]", value.replace("\\", ""))
                            start += D_PS_PER_BIT * int(bit.group(1)) if bit else 0
                        latest = max(latest, start + WIRE_FF_PER_UM * 7 * distance(place(value), here))
            if position + 1 < len(chosen):
                loads = [place(chosen[position + 1])]
            else:
                loads = [load_place(load) for load in net_loads[result]]
            fixed, per_ff = CELL_DELAY[master_of(spare)]
            load = PIN_FF * len(loads) + WIRE_FF_PER_UM * sum(distance(here, other) for other in loads)
            arrival[key] = latest + fixed + per_ff * load
            return arrival[key]

        ends = [cell_out(entry[0], len(entry[6]) - 1) for entry in mapped
                if entry[4] and entry[4].replace("\\", "").startswith("u_status.")]
        ends.sort(reverse=True)
        return (round(ends[0], 3), round(sum(ends), 3))

    cells = [(entry[0], position) for entry in mapped for position in range(len(entry[6]))]
    best = estimate()
    start = best
    for _ in range(MOVE_PASSES):
        improved = False
        for result, position in cells:
            chosen = by_result[result][6]
            current = chosen[position]
            kind = kind_of(current)
            free = sorted((spare for spare in spares[kind] if spare not in taken),
                          key=lambda spare: (distance(place(spare), place(current)), spare))[:MOVE_CANDIDATES]
            swaps = [(other, other_position) for other, other_position in cells
                     if (other, other_position) != (result, position)
                     and kind_of(by_result[other][6][other_position]) == kind]
            for spare in free:
                chosen[position] = spare
                figure = estimate()
                if figure < best:
                    best, improved = figure, True
                    taken.discard(current)
                    taken.add(spare)
                    current = spare
                else:
                    chosen[position] = current
            for other, other_position in swaps:
                other_chosen = by_result[other][6]
                theirs = other_chosen[other_position]
                chosen[position], other_chosen[other_position] = theirs, current
                figure = estimate()
                if figure < best:
                    best, improved = figure, True
                    current = theirs
                else:
                    chosen[position], other_chosen[other_position] = current, theirs
        if not improved:
            break
    print(f"eco2_design: estimated latest arrival at a status counter {start[0]:.0f} ps after the greedy mapping, "
          f"{best[0]:.0f} ps after moves and swaps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="finished DEF of the spare layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the kit's cells")
    parser.add_argument("--variant", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef = Lef(args.lef)
    layout = Def(args.layout)
    functions = Functions(args.lib)
    digest = hashlib.md5(Path(args.layout).read_bytes()).hexdigest()

    # Registers by their RTL names, pins, drivers and loads
    registers = {}
    for name, (master, *_) in layout.components.items():
        match = re.match(r"(.+)\$_\w+$", unescape(name))
        if match and master.startswith(("SDFH", "DFF")) and not name.startswith(SPARE_PREFIX):
            registers[match.group(1)] = name
    pin_net, driver, loads = {}, {}, collections.defaultdict(list)
    for net, (connections, _) in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                driver.setdefault(net, ("PIN", pin))
                continue
            pin_net[(instance, pin)] = net
            if pin in lef.outputs.get(layout.components[instance][0], ()):
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def place(instance):
        master, x, y, _ = layout.components[instance]
        width, height = lef.size[master]
        return x + width / 2, y + height / 2

    def net_place(net):
        instance, _ = driver[net]
        if instance == "PIN":
            return layout.pins[driver[net][1]][1:]
        return place(instance)

    # Copies of the core reset: nets whose cone reaches only its three sources and equals core_rst or its
    # complement, found forward from scan_mode through the reset tree
    instance_pins = collections.defaultdict(list)
    for instance, pin in pin_net:
        instance_pins[instance].append(pin)

    def evaluate(net, values, depth=0):
        instance, pin = driver[net]
        if instance == "PIN":
            if pin not in values:
                raise KeyError(pin)
            return values[pin]
        if re.match(RESET_SOURCES[2], unescape(instance)):
            return not values["rst_pipe1"] if pin == "QN" else values["rst_pipe1"]
        master = layout.components[instance][0]
        if master.startswith(("SDFH", "DFF", "ICG")) or depth > 12 or (master, pin) not in functions.functions:
            raise KeyError(net)
        inputs = {}
        for input_pin in instance_pins[instance]:
            if input_pin in lef.outputs[master] or input_pin in ("VDD", "VSS"):
                continue
            inputs[input_pin] = evaluate(pin_net[(instance, input_pin)], values, depth + 1)
        return functions.output(master, pin, inputs)

    reset_copies = {}
    frontier = [pin_net_of_port for pin_net_of_port in [net for net, (instance, pin) in driver.items()
                                                        if instance == "PIN" and pin == "scan_mode"]]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for instance, _ in loads[net]:
            master = layout.components[instance][0]
            if master.startswith(("SDFH", "DFF", "ICG")) or master.startswith("fakeram"):
                continue
            for output in lef.outputs[master]:
                out_net = pin_net.get((instance, output))
                if out_net is None or out_net in seen:
                    continue
                seen.add(out_net)
                try:
                    table = [evaluate(out_net, {"scan_mode": m, "core_rst_n": n, "rst_pipe1": r})
                             for m, n, r in itertools.product((False, True), repeat=3)]
                except KeyError:
                    continue
                reset = [(not n) if m else r for m, n, r in itertools.product((False, True), repeat=3)]
                if table == reset:
                    reset_copies[out_net] = "reset"
                elif table == [not value for value in reset]:
                    reset_copies[out_net] = "reset_n"
                frontier.append(out_net)
    if not any(kind == "reset_n" for kind in reset_copies.values()):
        sys.exit("eco2_design: no copy of the core reset's complement found from scan_mode")

    # Free spares by type, with their groups' tie nets
    spares = collections.defaultdict(list)
    ties = {}
    for name, (master, *_) in layout.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        group = re.match(SPARE_PREFIX + r"(g\d+_[^_]+)_", name).group(1)
        kind = re.sub(r"x\d+(p\d+)?_ASAP7.*", "", master)
        if kind.startswith("TIE"):
            continue
        spares[kind].append(name)
    for net in layout.nets:
        match = re.match(SPARE_PREFIX + r"(g\d+_[^_]+)_(high|low)$", net)
        if match:
            ties[(match.group(1), match.group(2))] = net

    def group_of(spare):
        return re.match(SPARE_PREFIX + r"(g\d+_[^_]+)_", spare).group(1)

    # Map each gate to the template and spares nearest the place it serves
    operations, report = [], []
    taken = set()
    net_location = {}

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def operand_location(operand):
        kind, value = operand
        if kind in ("reset", "reset_n"):
            return None
        if kind == "net":
            return net_location.get(value)
        return place(value)

    def reset_net(near, kind):
        copies = [net for net, copy in reset_copies.items() if copy == kind]
        if not copies:
            sys.exit(f"eco2_design: no copy of the core reset of kind {kind}")
        return min(copies, key=lambda net: (distance(net_place(net), near), net))

    gates = logic(registers)
    mapped = []
    consumers = collections.defaultdict(list)
    for gate in gates:
        for operand in gate[2:4]:
            if operand and operand[0] == "net":
                consumers[operand[1]].append(gate)

    def consumer_places(result, depth=0):
        """Places of a gate's consumers: mapped ones where they are, sinks at their register, others through
        their own consumers"""
        places = []
        for consumer in consumers[result]:
            if consumer[0] in net_location:
                places.append(net_location[consumer[0]])
            elif consumer[4]:
                places.append(place(consumer[4]))
            elif depth < 8:
                places += consumer_places(consumer[0], depth + 1)
        return places

    for result, function, a, b, sink in gates:
        places = [operand_location(operand) for operand in (a, b) if operand]
        places = [location for location in places if location]
        consumer_list = consumer_places(result)
        if consumer_list:
            # The consumers count as one place, as the operands do each
            places.append((sum(p[0] for p in consumer_list) / len(consumer_list),
                           sum(p[1] for p in consumer_list) / len(consumer_list)))
        if sink:
            places = [place(sink)]
        if not places:
            sys.exit(f"eco2_design: {result} has no placed neighbour to go near")
        target = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        best = None
        for template in TEMPLATES[function]:
            chosen, cost, used = [], 0.0, set()
            for position, (kind, _) in enumerate(template):
                free = [spare for spare in spares[kind] if spare not in taken and spare not in used]
                if not free:
                    break
                spare = min(free, key=lambda spare: (distance(place(spare), target), spare))
                chosen.append(spare)
                used.add(spare)
                weight = (SECOND_CELL_WEIGHT if position else 1.0) * (XOR_WEIGHT if kind == "XOR2" else 1.0)
                cost += weight * (distance(place(spare), target) + 1.0) + (EXTRA_CELL_UM if position else 0.0)
            else:
                if best is None or cost < best[0]:
                    best = (cost, template, chosen)
        if best is None:
            sys.exit(f"eco2_design: no free spares for {result} ({function})")
        _, template, chosen = best
        taken.update(chosen)
        mapped.append([result, function, a, b, sink, template, chosen, target])
        net_location[result] = place(chosen[-1])

    # The greedy mapping is improved by moving and swapping cells against an estimate of the status counters'
    # arrival times, since a long wire early in a saturation chain costs as much as one at its end
    improve(mapped, spares, taken, place, layout, pin_net)

    for result, function, a, b, sink, template, chosen, target in mapped:
        previous = None
        for (kind, pins), spare in zip(template, chosen):
            operations.append(f"take {spare} {layout.components[spare][0]}")
            for pin, operand in pins.items():
                if operand in ("high", "low"):
                    operations.append(f"pin {spare} {pin} net {ties[(group_of(spare), operand)]}")
                    continue
                if operand == "prev":
                    operations.append(f"pin {spare} {pin} net {previous}")
                    continue
                source_kind, value = a if operand == "a" else b
                if source_kind == "net":
                    operations.append(f"pin {spare} {pin} net {value}")
                elif source_kind in ("reset", "reset_n"):
                    operations.append(f"pin {spare} {pin} net {reset_net(place(spare), source_kind)}")
                else:
                    operations.append(f"pin {spare} {pin} net {pin_net[(value, source_kind)]}")
            previous = result if spare == chosen[-1] else f"{result}_inverted"
            operations.append(f"pin {spare} Y net {previous}")
            report.append((spare, kind, result, distance(place(spare), target)))
        if sink:
            operations.append(f"pin {sink} D net {result}")

    header = [f"# ECO 2 of the spare layout lze-spare-{args.variant} (finished DEF md5 {digest}).",
              "# Generated by scripts/eco2_design.py from that layout; do not edit. flow/eco2.tcl applies it.",
              "# take SPARE MASTER frees a spare; pin INSTANCE PIN net NET connects a pin to a net of the start",
              "# layout, to a tie net or to a new net named eco2_*."]
    Path(args.output).write_text("\n".join(header + operations) + "\n")
    kinds = collections.Counter(kind for _, kind, _, _ in report)
    lines = [f"eco2_design: {len(report)} spares taken ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))})",
             f"eco2_design: distance from a spare to the place it was sought at: at most {max(r[3] for r in report):.1f} um, "
             f"{sum(1 for r in report if r[3] > 25)} beyond 25 um",
             f"eco2_design: {len(reset_copies)} copies of the core reset found"]
    lines += [f"eco2_design: {spare} {kind} {result} {far:.1f} um" for spare, kind, result, far in report]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))


if __name__ == "__main__":
    main()
