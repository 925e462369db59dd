#!/usr/bin/env python3
"""Holds a placed lze layout and the flow settings to the floorplan and scan targets."""
import argparse
from pathlib import Path
import collections
import re
import sys

CHAINS = 16
RING_CHAIN = 15
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
STRAP_LAYERS = ("M5", "M6", "M8", "M9")
SINGLE_INPUT = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)\w*_ASAP7")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.outputs = collections.defaultdict(set)
        self.pins = collections.defaultdict(dict)
        for path in paths:
            macro = pin = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro, pin = words[1], None
                    elif words[0] == "SIZE" and macro and pin is None:
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN" and macro:
                        pin = words[1]
                    elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                        self.outputs[macro].add(pin)
                    elif words[0] == "RECT" and pin and pin not in self.pins[macro]:
                        self.pins[macro][pin] = tuple(float(word) for word in words[1:5])
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.dbu for value in die]
        self.rows = []
        for x, y, orient, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y = int(x) / self.dbu, int(y) / self.dbu
            self.rows.append((x, y, x + int(count) * int(step) / self.dbu, y + 0.27))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for name, master, rest in re.findall(r"- (\S+) (\S+)([^;]*);", section):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if place:
                self.components[name] = (master, int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu,
                                         place.group(3))
            else:
                self.components[name] = (master, None, None, None)
        self.die_dbu = die
        self.pins = {}
        self.pin_shapes = {}
        for block in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", block)
            layer = re.search(r"\+ LAYER (\w+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if name and layer and place:
                self.pins[name.group(1)] = (layer.group(1), int(place.group(1)) / self.dbu,
                                            int(place.group(2)) / self.dbu)
                shapes = tuple((layer, *map(int, corners)) for layer, *corners in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block))
                status = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
                self.pin_shapes[name.group(1)] = (shapes, int(status.group(1)), int(status.group(2)), status.group(3))
        self.nets = {}
        for block in self.section(text, "NETS").split(";"):
            name = re.search(r"- (\S+)", block)
            if name:
                # Connections come before the first property; a routed DEF's points follow it
                connections = re.split(r"\s\+\s", block, maxsplit=1)[0]
                self.nets[name.group(1)] = (re.findall(r"\( (\S+) (\S+) \)", connections),
                                            re.findall(r"(?:ROUTED|NEW) (M\d+)", block))
        self.special = []
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN|RING) ((?:\( [-\d*]+ [-\d*]+ \) ?)+)",
                self.section(text, "SPECIALNETS")):
            coords = re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", points)
            if len(coords) == 2:
                (x0, y0), (x1, y1) = coords
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
                self.special.append((layer, length / self.dbu))

    @staticmethod
    def section(text, name):
        match = re.search(r"^" + name + r" \d+ ;(.*?)^END " + name, text, re.M | re.S)
        return match.group(1) if match else ""


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def bbox(lef, master, x, y, orient):
    width, height = lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_place(design, name):
    if name not in design.pin_shapes:
        return "not placed"
    shapes, x, y, orient = design.pin_shapes[name]
    rects = " ".join(f"{layer} ({' '.join(f'{value / design.dbu:.3f}' for value in corners)})"
                     for layer, *corners in shapes)
    return f"at ({x / design.dbu:.3f}, {y / design.dbu:.3f}) {orient}, {rects}"


def pin_contract(layout, base, height, max_width):
    """Faults of a narrow outline against the finished layout whose west and east pins it keeps."""
    faults = []
    width = layout.die[2] - layout.die[0]
    if abs(layout.die[3] - layout.die[1] - height) > 0.5 / layout.dbu:
        faults.append(f"die height is {layout.die[3] - layout.die[1]:.3f} um, not {height:.3f}")
    if width > max_width + 0.5 / layout.dbu:
        faults.append(f"die width is {width:.3f} um, over {max_width:g}")
    if layout.dbu != base.dbu:
        return faults + [f"pin contract: {layout.dbu} units a micron, the contract's layout has {base.dbu}"], 0, 0

    # Edges as the contract's layout has them
    signal = {name for name in base.pin_shapes if name not in ("VDD", "VSS")}
    now = {name for name in layout.pin_shapes if name not in ("VDD", "VSS")}
    if signal != now:
        faults.append(f"pin contract: {len(signal - now)} pins missing (e.g. {sorted(signal - now)[:1]}), "
                      f"{len(now - signal)} new (e.g. {sorted(now - signal)[:1]})")
    west = sorted(name for name in signal if abs(base.pin_shapes[name][1] - base.die_dbu[0]) < base.dbu)
    east = sorted(name for name in signal if abs(base.pin_shapes[name][1] - base.die_dbu[2]) < base.dbu)
    if not west or not east:
        return faults + ["pin contract: the contract's layout has no west or no east pins"], 0, 0

    # West pins: layer, place and shape exactly
    for name in west:
        if layout.pin_shapes.get(name) != base.pin_shapes[name]:
            faults.append(f"west pin {name} is {pin_place(layout, name)}, the contract's layout has it "
                          f"{pin_place(base, name)}")

    # East pins: layer, shape and height, outer side on the die's east edge, same order
    for name in east:
        if name not in layout.pin_shapes:
            continue
        shapes, x, y, orient = layout.pin_shapes[name]
        base_shapes, _, base_y, base_orient = base.pin_shapes[name]
        if (shapes, y, orient) != (base_shapes, base_y, base_orient):
            faults.append(f"east pin {name} is {pin_place(layout, name)}, the contract's layout has it "
                          f"{pin_place(base, name)}")
        outer = x + max((shape[3] for shape in shapes), default=0)
        if outer != layout.die_dbu[2]:
            faults.append(f"east pin {name} ends at x {outer / layout.dbu:.3f}, the die at "
                          f"{layout.die_dbu[2] / layout.dbu:.3f}")
    present = [name for name in east if name in layout.pin_shapes]
    south_to_north = [sorted(present, key=lambda name: design.pin_shapes[name][2]) for design in (layout, base)]
    if south_to_north[0] != south_to_north[1]:
        faults.append("east pins are in another order from south to north")
    return faults, len(west), len(east)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF at the start of placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="target in percent")
    parser.add_argument("--outline-utilization", type=float, default=57.0,
                        help="utilization that the settings derive the outline from, in percent")
    parser.add_argument("--variant", default="base", help="key of a listed miss: floorplan-VARIANT-utilization")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--spares", action="store_true", help="the layout holds a spare field")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-distance", type=float, default=25.0,
                        help="largest distance (Manhattan, um) from a logic cell to its nearest spare group")
    parser.add_argument("--spare-budget", type=float, default=80.0, help="largest spare area in um2")
    parser.add_argument("--coverage-def", help="layout whose logic cells the spare groups must reach (default --def)")
    parser.add_argument("--pin-contract", metavar="DEF",
                        help="finished layout whose west pins stay in place and whose east pins keep their heights "
                        "and order on the east edge; the die's height and width limit then stand for the 3:2 outline")
    parser.add_argument("--die-height", type=float, default=192.78, help="die height in um under --pin-contract")
    parser.add_argument("--max-die-width", type=float, default=282.5, help="die width limit in um under --pin-contract")
    args = parser.parse_args()

    faults = []
    lef = Lef(args.lef)
    settings = read_settings(args.settings)
    layout = Def(args.placed)
    start = Def(args.floorplan_def)
    die_lx, die_ly, die_ux, die_uy = layout.die

    # Settings
    layers = re.fullmatch(r"M(\d)-M(\d)", settings.get("signal_layers", ""))
    if not layers or int(layers.group(1)) < 1 or int(layers.group(2)) != 7:
        faults.append(f"settings: signal layers are {settings.get('signal_layers')}, not a range in M1 to M7 up to M7")
    if abs(100 * float(settings.get("target_utilization", 0)) - args.outline_utilization) > 0.01:
        faults.append(f"settings: target utilization {settings.get('target_utilization')} is not "
                      f"{args.outline_utilization / 100:.2f}")
    halo_x = float(settings.get("sram_halo_x", 0))
    halo_y = float(settings.get("sram_halo_y", 0))
    if halo_x <= 0 or halo_y <= 0:
        faults.append("settings: the SRAMs have no halo")

    # Utilization at the start of placement, flops counted at their scan twins
    core = (min(row[0] for row in start.rows), min(row[1] for row in start.rows),
            max(row[2] for row in start.rows), max(row[3] for row in start.rows))
    cell_area = sram_area = 0.0
    for master, *_ in start.components.values():
        if master == args.sram:
            sram_area += lef.size[master][0] * lef.size[master][1]
            continue
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        width, height = lef.size[twin]
        cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * cell_area / (core_area - sram_area)
    if abs(utilization - args.utilization) > 1.0:
        key = f"floorplan-{args.variant}-utilization"
        listed = Path(args.pending).exists() and any(
            line.split()[:1] == [key] for line in Path(args.pending).read_text().splitlines())
        message = f"utilization at the start of placement is {utilization:.2f}%, target {args.utilization}% within a point"
        if listed:
            print(f"check_floorplan: listed miss {key}: {message}")
        else:
            faults.append(message)
    ratio = (die_ux - die_lx) / (die_uy - die_ly)
    if args.pin_contract:
        contract_faults, west_count, east_count = pin_contract(layout, Def(args.pin_contract), args.die_height,
                                                               args.max_die_width)
        faults += contract_faults
        print(f"check_floorplan: pin contract against {args.pin_contract}: die {die_ux - die_lx:.3f} x "
              f"{die_uy - die_ly:.3f} um (height {args.die_height:g}, width at most {args.max_die_width:g}), "
              f"{west_count} west and {east_count} east pins, {len(contract_faults)} faults")
    elif abs(ratio - 1.5) > 0.02:
        faults.append(f"outline is {die_ux - die_lx:.2f} x {die_uy - die_ly:.2f} um, not 3:2")

    # SRAMs: count, halos, orientation
    srams = {name: (master, x, y, orient) for name, (master, x, y, orient) in layout.components.items()
             if master == args.sram}
    if len(srams) % 3 or not srams:
        faults.append(f"{len(srams)} SRAMs is no whole number of lanes")
    boxes = {name: bbox(lef, *value) for name, value in srams.items()}
    centre_y = (die_ly + die_uy) / 2
    north = [box for box in boxes.values() if (box[1] + box[3]) / 2 > centre_y]
    south = [box for box in boxes.values() if (box[1] + box[3]) / 2 <= centre_y]
    channel = (max(box[3] for box in south), min(box[1] for box in north)) if north and south else (0, 0)
    if channel[1] - channel[0] < 5:
        faults.append(f"channel between the tiers is {channel[1] - channel[0]:.2f} um")
    halos = {name: (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for name, box in boxes.items()}
    clock_pin = lef.pins[args.sram]["clk"]
    sram_width, sram_height = lef.size[args.sram]
    for name, (master, x, y, orient) in sorted(srams.items()):
        box = boxes[name]
        for other, other_box in boxes.items():
            if other < name and overlap(box, other_box):
                faults.append(f"SRAM {name} overlaps {other}")
        pins_right = orient in ("FN", "S")
        clock_top = (clock_pin[1] > sram_height / 2) == (orient in ("N", "FN"))
        tier = "north" if (box[1] + box[3]) / 2 > centre_y else "south"
        if clock_top == (tier == "north"):
            faults.append(f"SRAM {name} ({orient}, {tier} tier) has its clock pin away from the channel")
        edge = box[2] if pins_right else box[0]
        side = [row for row in layout.rows if row[1] < box[3] and row[3] > box[1]
                and (row[0] - edge < halo_x + 0.6 and row[0] >= edge if pins_right
                     else edge - row[2] < halo_x + 0.6 and row[2] <= edge)]
        covered = sum(row[3] - row[1] for row in side)
        if covered < 0.5 * (box[3] - box[1]):
            faults.append(f"SRAM {name} ({orient}) has its pins on the {'east' if pins_right else 'west'} "
                          f"edge, which faces no logic column or writer channel")
    for name, (master, x, y, orient) in layout.components.items():
        if master == args.sram or master not in lef.size:
            continue
        if x is None:
            faults.append(f"cell {name} is not placed")
            continue
        cell = bbox(lef, master, x, y, orient)
        for sram, halo in halos.items():
            if overlap(cell, halo):
                faults.append(f"cell {name} lies in the halo of SRAM {sram}")
                break

    # Pins
    centre_x = (die_lx + die_ux) / 2
    channel_centre = (channel[0] + channel[1]) / 2
    groups = collections.defaultdict(list)
    for name, (layer, x, y) in layout.pins.items():
        if name in ("VDD", "VSS"):
            if layer != "M9":
                faults.append(f"supply pin {name} is on {layer}, not M9")
            continue
        if layer not in SIGNAL_LAYERS:
            faults.append(f"pin {name} is on {layer}, outside M1 to M7")
        edge = ("west" if abs(x - die_lx) < 1 else "east" if abs(x - die_ux) < 1 else
                "south" if abs(y - die_ly) < 1 else "north" if abs(y - die_uy) < 1 else "inside")
        if re.match(r"(raw|tok)_", name):
            groups["west stream"].append((name, edge, x, y, "west"))
        elif name.startswith("out_"):
            groups["east stream"].append((name, edge, x, y, "east"))
        elif name == "core_clk":
            if edge != "south" or x > die_lx + 0.1 * (die_ux - die_lx):
                faults.append(f"core_clk at ({x:.2f}, {y:.2f}) is not at the south edge's west corner")
        elif re.match(r"(ring_|scan_|core_rst_n)", name):
            groups["south"].append((name, edge, x, y, "south"))
            if x > centre_x:
                faults.append(f"pin {name} at x {x:.2f} is not west of the centre ({centre_x:.2f})")
        else:
            faults.append(f"pin {name} has no edge in the port table")
    for group, members in groups.items():
        for name, edge, x, y, wanted in members:
            if edge != wanted:
                faults.append(f"pin {name} is on the {edge} edge, not {wanted}")
        if group != "south":
            middle = (min(member[3] for member in members) + max(member[3] for member in members)) / 2
            if abs(middle - channel_centre) > 2:
                faults.append(f"{group} pins are centred at y {middle:.2f}, the channel at {channel_centre:.2f}")

    # Layers of the supply grid and of signal wires
    for layer in STRAP_LAYERS:
        if not any(wire[0] == layer and wire[1] > 20 for wire in layout.special):
            faults.append(f"supply grid has no straps on {layer}")
    if any(wire[0] == "M7" and wire[1] > 2 for wire in layout.special):
        faults.append("supply grid has straps on M7")
    for name, (connections, layers) in layout.nets.items():
        high = sorted(set(layers) - set(SIGNAL_LAYERS))
        if high:
            faults.append(f"signal net {name} is routed on {high}")

    # Scan chains
    pin_net = {}
    loads = collections.defaultdict(list)
    driver = {}
    port_net = {}
    for net, (connections, _) in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
                loads[net].append(("PIN", pin))
                continue
            pin_net[(instance, pin)] = net
            master = layout.components.get(instance, ("",))[0]
            if pin in lef.outputs.get(master, ()):
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    for port, net in port_net.items():
        driver.setdefault(net, ("PIN", port))
    registers = {name for name, value in layout.components.items() if value[0].startswith("SDFH")}
    plain_flops = [name for name, value in layout.components.items()
                   if value[0].startswith("DFF") and not name.startswith(args.spare_prefix)]
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops outside the spare field have no scan, e.g. {sorted(plain_flops)[0]}")

    def source(net):
        """The register or port behind a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            instance, pin = driver.get(net, (None, None))
            if instance is None or instance == "PIN":
                return pin
            if instance in registers:
                return instance
            master = layout.components[instance][0]
            if SINGLE_INPUT.match(master):
                net = pin_net.get((instance, "A"))
            elif master.startswith("ICG"):
                net = pin_net.get((instance, "CLK"))
            else:
                return instance
        return None

    domain = {name: source(pin_net.get((name, "CLK"))) for name in registers}
    first_stage = set()
    for name in registers:
        origin = source(pin_net.get((name, "D")))
        if origin in layout.pins or (origin in registers and domain[origin] != domain[name]):
            first_stage.add(name)
    seen = set()
    for index in range(CHAINS):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        ended = False
        while net is not None and not ended:
            frontier, nexts = [net], []
            while frontier:
                current = frontier.pop()
                for instance, pin in loads.get(current, []):
                    if instance == "PIN" and pin == f"scan_out[{index}]":
                        ended = True
                    elif instance in registers and pin == "SI":
                        nexts.append(instance)
                    elif instance != "PIN" and SINGLE_INPUT.match(layout.components[instance][0]):
                        output = pin_net.get((instance, "Y"))
                        if output:
                            frontier.append(output)
            if ended:
                break
            if len(nexts) != 1:
                faults.append(f"chain {index} forks or breaks after {len(chain)} registers ({len(nexts)} next)")
                break
            register = nexts[0]
            if register in seen:
                faults.append(f"register {register} is on two chains")
                break
            seen.add(register)
            chain.append(register)
            net = pin_net.get((register, "QN"))
        if not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
            continue
        clocks = {domain[name] for name in chain}
        wanted = {"ring_clk"} if index == RING_CHAIN else {"core_clk"}
        if clocks != wanted:
            faults.append(f"chain {index} holds registers of {sorted(map(str, clocks))}, not {sorted(wanted)}")
        if chain and chain[-1] in first_stage:
            faults.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        print(f"check_floorplan: chain {index}: {len(chain)} registers")
    missing = registers - seen
    if missing:
        faults.append(f"{len(missing)} registers are on no chain, e.g. {sorted(missing)[0]}")

    # Spare field: count by type and region, area at the start, reach of the groups
    spares = {name: value for name, value in start.components.items() if name.startswith(args.spare_prefix)}
    if spares and not args.spares:
        faults.append(f"{len(spares)} spare cells in a layout without a spare field")
    elif args.spares and not spares:
        faults.append("no spare cells in the spare layout")
    elif spares:
        spare_area = 0.0
        for master, *_ in spares.values():
            width, height = lef.size[re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)]
            spare_area += width * height
        reached = Def(args.coverage_def) if args.coverage_def else layout
        columns = {tier: sorted((box[0], box[2]) for box in boxes.values()
                                if ((box[1] + box[3]) / 2 > centre_y) == (tier == "north")) for tier in ("north", "south")}

        def region(x, y):
            if channel[0] <= y <= channel[1]:
                return "channel"
            tier = "north" if y > centre_y else "south"
            return f"{tier} column {sum(1 for x0, x1 in columns[tier] if x1 <= x)}"

        group_cells = collections.defaultdict(list)
        for name, (master, x, y, orient) in reached.components.items():
            if name.startswith(args.spare_prefix) and x is not None:
                width, height = lef.size[master]
                group = re.match(re.escape(args.spare_prefix) + r"(g\d+_[^_]+)_", name)
                group_cells[group.group(1) if group else name].append((x + width / 2, y + height / 2, master))
        if len(spares) != sum(len(cells) for cells in group_cells.values()):
            faults.append("the spare cells at the start and in the reached layout differ")
        centres = {group: (sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells))
                   for group, cells in group_cells.items()}
        counts = collections.defaultdict(collections.Counter)
        for group, cells in group_cells.items():
            for _, _, master in cells:
                counts[region(*centres[group])][re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
        worst, worst_cell = 0.0, None
        for name, (master, x, y, orient) in reached.components.items():
            if (x is None or name.startswith(args.spare_prefix) or master == args.sram or master not in lef.size
                    or master.startswith(("TAP", "FILL", "DECAP"))):
                continue
            width, height = lef.size[master]
            cx, cy = x + width / 2, y + height / 2
            distance = min(abs(cx - gx) + abs(cy - gy) for gx, gy in centres.values())
            if distance > worst:
                worst, worst_cell = distance, name
        for place in sorted(counts):
            mix = ", ".join(f"{count} {master}" for master, count in sorted(counts[place].items()))
            print(f"check_floorplan: spares in {place}: {mix}")
        print(f"check_floorplan: spare field {len(group_cells)} groups, {len(spares)} cells, {spare_area:.2f} um2 "
              f"with flops at their scan twins' size (budget {args.spare_budget:g}), farthest logic cell "
              f"{worst:.2f} um from a group ({worst_cell}; limit {args.spare_distance:g})")
        if spare_area > args.spare_budget:
            faults.append(f"spare area {spare_area:.2f} um2 is over the budget of {args.spare_budget:g} um2")
        if worst > args.spare_distance:
            faults.append(f"logic cell {worst_cell} is {worst:.2f} um from the nearest spare group, "
                          f"over {args.spare_distance:g} um")

    print(f"check_floorplan: outline {die_ux - die_lx:.2f} x {die_uy - die_ly:.2f} um, "
          f"utilization at start {utilization:.2f}%, {len(srams)} SRAMs, {len(layout.pins)} pins, "
          f"{len(registers)} scan registers")
    if faults:
        for fault in faults[:40]:
            print(f"check_floorplan: FAIL {fault}")
        if len(faults) > 40:
            print(f"check_floorplan: FAIL and {len(faults) - 40} more")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
