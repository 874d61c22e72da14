#!/usr/bin/env python3
"""Hand-off views against each other and against the final layout."""

import collections
import csv
import difflib
import os
import re
import sys

# How far a Liberty arc may lie from our own timing of the port. The views
# are written on the same parasitics, so a check at an input differs only
# by rounding. A clock-to-output arc puts the outside load at the output
# buffer and leaves out the wire from there to the pin. Each output buffer
# stands beside its pin, so that wire is a few um long, and in r13 the
# arcs agreed within 0.97 ps at both corners (r12, with buffers up to
# 159 um from their pins, was 21.3 ps short).
MARGIN_CHECK_PS = 1.0
MARGIN_OUTPUT_PS = 2.0

# Timing arcs that the model may have: checks at inputs, clock to output,
# and the insertion delay at each clock port
INPUT_ARCS = {"setup_rising", "hold_rising"}
OUTPUT_ARCS = {"rising_edge"}
CLOCK_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}

# Coordinates are compared in half nanometres, so that pin centres on the
# 1 nm grid stay exact
GRID_UM = 0.0005

CORNERS = ("ss", "ff")

# Hand-off SDC files: the functional mode of each grade, the layout's own
# grade first, and scan shift
GRADES = ("func_g1000", "func")
MODES = GRADES + ("shift",)

NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]+)?")


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    ports, buses, cells = {}, {}, collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            found = declaration.match(line)
            if found:
                direction, msb, lsb, name = found.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    buses[name] = (int(msb), int(lsb))
                    for bit in bits(name, int(msb), int(lsb)):
                        ports[bit] = direction
                continue
            found = instance.match(line)
            if found and found.group(1) not in ("module", "wire", "assign"):
                cells[found.group(1)] += 1
    return ports, buses, cells


def read_lef(path):
    size, pins, obstructions = None, {}, collections.defaultdict(list)
    pin, layer, in_obs = None, None, False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) / GRID_UM) for value in words[1:5])
                if in_obs:
                    obstructions[layer].append(box)
                elif pin:
                    pins[pin]["shapes"].add((layer,) + box)
    return size, pins, obstructions


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", " ", liberty.read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s{}();:,"]+|[{}();:,]', text)
    stack, root, position = [], None, 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(unquote(word) for word in tokens[position + 2:end])
            position = end + 1
            continue
        close = tokens.index(")", position)
        args = [unquote(word) for word in tokens[position + 2:close] if word != ","]
        if tokens[close + 1] == "{":
            group = Group(token, args)
            if stack:
                stack[-1].groups.append(group)
            else:
                root = group
            stack.append(group)
            position = close + 2
        else:
            if stack:
                stack[-1].attributes[token] = args
            position = close + 2 if tokens[close + 1] == ";" else close + 1
    return root


def liberty_view(path):
    library = read_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.args == ["dls_top"]]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell dls_top")
    cell = cells[0]
    types = {group.args[0]: (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
             for group in library.find("type")}
    buses, pins = {}, {}
    for bus in cell.find("bus"):
        buses[bus.args[0]] = types[bus.attributes["bus_type"]]
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    supplies = {pin.args[0]: pin.attributes.get("pg_type") for pin in cell.find("pg_pin")}
    return buses, pins, supplies


def numbers(values):
    return [float(value) for value in " ".join(values).replace(",", " ").split()]


def interpolate(table, load):
    index, values = numbers(table.attributes["index_1"]), numbers(table.attributes["values"])
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


def liberty_arcs(pin, load):
    """Arc values by type and edge. Output tables are read at the pin's own
    capacitance plus the outside load, as a timer at the top reads them."""
    arcs = collections.defaultdict(list)
    load += float(pin.attributes.get("capacitance", 0))
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        for group in timing.groups:
            edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                    "cell_rise": "rise", "cell_fall": "fall"}.get(group.kind)
            if edge is None:
                continue
            if "index_1" in group.attributes:
                value = interpolate(group, load)
            else:
                value = numbers(group.attributes["values"])[0]
            arcs[(kind, edge)].append(value)
    return arcs


def read_sdc(path):
    commands = collections.defaultdict(set)
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    for line in text.splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        command = line.split()[0]
        for group in re.findall(r"get_ports \{([^}]*)\}", line):
            commands[command].update(group.split())
        for port in re.findall(r"get_ports (?!\{)([^\s\]]+)", line):
            commands[command].add(port)
    return commands


def sdc_commands(path):
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def core_period(commands):
    for command in commands:
        found = re.match(r"create_clock\s.*-period\s+(\S+)\s.*\[get_ports \{core_clk\}\]", command)
        if found:
            return float(found.group(1))
    return None


def grade_differences(own, other, labels):
    """Commands of two functional SDC files that differ other than by the
    core period. The create_clock of core_clk may differ in any value, since
    its waveform is half the period. Elsewhere a value may differ only where
    it is the core period in both files (the bounds on the crossings and on
    the core reset pin)."""
    periods = (core_period(own), core_period(other))
    if None in periods:
        return [f"{label} creates no core_clk" for label, period in zip(labels, periods) if period is None]
    problems = []
    if periods[0] == periods[1]:
        problems.append(f"core_clk has a period of {periods[0]:g} ps in both")
    shapes = [[NUMBER.sub("#", command) for command in commands] for commands in (own, other)]
    matcher = difflib.SequenceMatcher(None, shapes[0], shapes[1], autojunk=False)
    for tag, own_low, own_high, other_low, other_high in matcher.get_opcodes():
        if tag != "equal":
            problems += [f"{labels[0]} only: {command}" for command in own[own_low:own_high]]
            problems += [f"{labels[1]} only: {command}" for command in other[other_low:other_high]]
            continue
        for own_command, other_command in zip(own[own_low:own_high], other[other_low:other_high]):
            if re.match(r"create_clock\s.*\[get_ports \{core_clk\}\]", own_command):
                continue
            pairs = zip(map(float, NUMBER.findall(own_command)), map(float, NUMBER.findall(other_command)))
            if any(pair[0] != pair[1] and pair != periods for pair in pairs):
                problems.append(f"{own_command} against {other_command}")
    return problems


def read_reference(path):
    reference, load = {}, None
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                found = re.search(r"output load ([0-9.]+)", line)
                load = float(found.group(1)) if found else load
                continue
            port, kind, rise, fall = line.split()
            reference[(port, kind)] = {"rise": None if rise == "none" else float(rise),
                                       "fall": None if fall == "none" else float(fall)}
    return reference, load


def read_layout(path):
    layout = {"layers": {}, "ports": {}, "pins": collections.defaultdict(set),
              "supply": collections.defaultdict(set), "cells": {}}
    with open(path) as facts:
        for line in facts:
            words = line.split()
            if words[0] == "die":
                layout["die"] = tuple(float(value) for value in words[1:5])
            elif words[0] == "layer":
                layout["layers"][words[1]] = words[2]
            elif words[0] == "port":
                layout["ports"][words[1]] = (words[2], words[3])
            elif words[0] in ("pin", "supply"):
                box = tuple(round(float(value) / GRID_UM) for value in words[3:7])
                layout[words[0] if words[0] == "supply" else "pins"][words[1]].add((words[2],) + box)
            elif words[0] == "cells":
                layout["cells"][words[1]] = (int(words[2]), int(words[3]))
    return layout


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, problems, passed):
        if problems:
            self.failures += 1
            print(f"check_handoff: FAIL  {name}: {len(problems)} differences")
            for problem in sorted(problems)[:8]:
                print(f"    {problem}")
        else:
            print(f"check_handoff: ok    {name}: {passed}")


def same_ports(reference, other, label):
    problems = []
    for port in sorted(set(reference) | set(other)):
        if port not in other:
            problems.append(f"{port} missing from {label}")
        elif port not in reference:
            problems.append(f"{port} in {label} only")
        elif reference[port] != other[port]:
            problems.append(f"{port} is {other[port]} in {label}, {reference[port]} in the netlist")
    return problems


def side_of(box, die):
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = (round(value / GRID_UM) for value in die)
    if y1 >= dy1:
        return "north", (x0 + x1) / 2 - dx0
    if y0 <= dy0:
        return "south", (x0 + x1) / 2 - dx0
    if x1 >= dx1:
        return "east", (y0 + y1) / 2 - dy0
    if x0 <= dx0:
        return "west", (y0 + y1) / 2 - dy0
    return None, None


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_handoff.py HANDOFF_DIR [FOLDER_OF_REPLACED_VIEWS]")
    handoff = sys.argv[1]
    replaced = sys.argv[2] if len(sys.argv) == 3 else None

    def view(name):
        if replaced and os.path.exists(os.path.join(replaced, name)):
            return os.path.join(replaced, name)
        return os.path.join(handoff, name)

    report = Report()
    layout = read_layout(os.path.join(handoff, "work", "layout.txt"))
    supplies = {name for name, (_, use) in layout["ports"].items() if use in ("power", "ground")}
    layout_ports = {name: direction for name, (direction, use) in layout["ports"].items()
                    if name not in supplies}

    # Netlists
    ports, buses, cells = read_netlist(view("dls_top.v"))
    report.item("netlist ports against the layout", same_ports(layout_ports, ports, "dls_top.v"),
                f"{len(ports)} port bits, {len(buses)} buses")
    lvs_ports, lvs_buses, lvs_cells = read_netlist(view("dls_top_lvs.v"))
    problems = same_ports({**ports, **{name: "inout" for name in supplies}}, lvs_ports, "dls_top_lvs.v")
    problems += [f"bus {name} is {lvs_buses.get(name)} in dls_top_lvs.v, {width} in dls_top.v"
                 for name, width in buses.items() if lvs_buses.get(name) != width]
    report.item("LVS netlist ports", problems, f"the same bits and buses, and {len(supplies)} supplies")

    physical_only = {master for master, (_, signal_pins) in layout["cells"].items() if signal_pins == 0}
    expected = {master: count for master, (count, _) in layout["cells"].items()}
    problems = [f"{master}: {lvs_cells.get(master, 0)} in dls_top_lvs.v, {count} placed"
                for master, count in expected.items() if lvs_cells.get(master, 0) != count]
    problems += [f"{master}: {count} in dls_top_lvs.v, none placed"
                 for master, count in lvs_cells.items() if master not in expected]
    report.item("LVS netlist cells against the layout", problems,
                f"{sum(lvs_cells.values())} instances, physical-only cells included")
    problems = [f"{master}: {cells.get(master, 0)} in dls_top.v, {count} placed"
                for master, count in expected.items()
                if master not in physical_only and cells.get(master, 0) != count]
    problems += [f"{master}: {count} physical-only instances in dls_top.v"
                 for master, count in cells.items() if master in physical_only or master not in expected]
    report.item("netlist cells against the layout", problems,
                f"{sum(cells.values())} instances, none of {len(physical_only)} physical-only cells")

    # LEF against the layout
    size, pins, obstructions = read_lef(view("dls_top.lef"))
    die = layout["die"]
    problems = []
    if size is None or abs(size[0] - (die[2] - die[0])) > GRID_UM or abs(size[1] - (die[3] - die[1])) > GRID_UM:
        problems.append(f"SIZE {size} against a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
    report.item("LEF outline", problems, f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    lef_ports = {name: pin["direction"] for name, pin in pins.items() if name not in supplies}
    report.item("LEF ports", same_ports(layout_ports, lef_ports, "dls_top.lef"), f"{len(lef_ports)} signal pins")
    problems = [f"{name}: {sorted(pins[name]['shapes'])[:2]} against {sorted(shapes)[:2]}"
                for name, shapes in layout["pins"].items()
                if name in pins and name not in supplies and pins[name]["shapes"] != shapes]
    report.item("LEF pin shapes against the layout", problems, "every signal pin on its layer and place")
    problems = []
    for name in sorted(supplies):
        use = layout["ports"][name][1]
        if name not in pins:
            problems.append(f"supply {name} has no pin")
            continue
        if pins[name]["use"] != use:
            problems.append(f"supply {name} is USE {pins[name]['use']}, {use} in the layout")
        if pins[name]["shapes"] != layout["supply"][name]:
            missing = layout["supply"][name] - pins[name]["shapes"]
            extra = pins[name]["shapes"] - layout["supply"][name]
            problems.append(f"supply {name}: {len(missing)} straps missing, {len(extra)} shapes not in the layout")
    straps = collections.Counter(shape[0] for name in supplies for shape in layout["supply"][name])
    report.item("LEF supply pins against the straps", problems,
                ", ".join(f"{count} straps on {layer}" for layer, count in sorted(straps.items())))
    die_box = tuple(round(value / GRID_UM) for value in die)
    problems = []
    for layer, role in layout["layers"].items():
        covered = any(box[0] <= die_box[0] and box[1] <= die_box[1] and box[2] >= die_box[2]
                      and box[3] >= die_box[3] for box in obstructions.get(layer, []))
        if role == "signal" and not covered:
            problems.append(f"signal layer {layer} is not blocked over the whole die")
        if role == "above" and obstructions.get(layer):
            problems.append(f"{layer}, above the signal layers, is blocked")
    blocked = [layer for layer, role in layout["layers"].items() if role == "signal"]
    report.item("LEF obstructions", problems, f"{blocked[0]} to {blocked[-1]} blocked, the grid layers open")

    # Pin order
    with open(view("dls_top_pins.csv")) as table:
        rows = list(csv.DictReader(table))
    order = {row["port"]: row["direction"] for row in rows}
    problems = same_ports(layout_ports, order, "dls_top_pins.csv")
    for row in rows:
        shapes = layout["pins"].get(row["port"])
        if not shapes:
            continue
        layer, *box = sorted(shapes)[0]
        side, offset = side_of(box, die)
        if (row["side"], row["layer"]) != (side, layer) or abs(float(row["offset_um"]) - offset * GRID_UM) > GRID_UM:
            problems.append(f"{row['port']}: {row['side']} {row['layer']} {row['offset_um']}"
                            f" against {side} {layer} {offset * GRID_UM:.3f}")
    sides = collections.Counter(row["side"] for row in rows)
    report.item("pin order against the layout", problems,
                ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))

    # SDC of each mode and grade
    clocks = set()
    for mode in MODES:
        commands = read_sdc(view(f"dls_top_{mode}.sdc"))
        named = set().union(*commands.values())
        clocks |= commands["create_clock"]
        problems = [f"{port} is named but is no port" for port in named - set(ports)]
        problems += [f"{port} has no constraint" for port in set(ports) - named]
        problems += [f"input delay on {port}, an {ports.get(port)}"
                     for port in commands["set_input_delay"] if ports.get(port) != "input"]
        problems += [f"output delay on {port}, an {ports.get(port)}"
                     for port in commands["set_output_delay"] if ports.get(port) != "output"]
        problems += [f"clock on {port}, an {ports.get(port)}"
                     for port in commands["create_clock"] if ports.get(port) != "input"]
        free = commands["create_clock"] | commands["set_case_analysis"] | commands["set_max_delay"]
        problems += [f"input {port} has no input delay" for port, direction in ports.items()
                     if direction == "input" and port not in commands["set_input_delay"] | free]
        problems += [f"output {port} has no output delay" for port, direction in ports.items()
                     if direction == "output" and port not in commands["set_output_delay"]]
        report.item(f"{mode} SDC ports", problems,
                    f"{len(commands['set_input_delay'])} inputs and {len(commands['set_output_delay'])}"
                    f" outputs with budgets, clocks {' '.join(sorted(commands['create_clock']))}")

    labels = [f"dls_top_{grade}.sdc" for grade in GRADES]
    grades = [sdc_commands(view(label)) for label in labels]
    periods = " and ".join(f"{core_period(commands) or 0:g} ps in {label}"
                           for commands, label in zip(grades, labels))
    report.item("functional SDC of both grades", grade_differences(*grades, labels),
                f"the same commands but the core period, {periods}")

    # Liberty views: ports, then each arc against our own timing
    for corner in CORNERS:
        lib_buses, lib_pins, lib_supplies = liberty_view(view(f"dls_top_{corner}.lib"))
        directions = {name: pin.attributes.get("direction") for name, pin in lib_pins.items()}
        problems = same_ports(ports, directions, f"dls_top_{corner}.lib")
        problems += [f"bus {name} is {lib_buses.get(name)} in the Liberty view, {width} in the netlist"
                     for name, width in buses.items() if lib_buses.get(name) != width]
        uses = {name: "primary_" + layout["ports"][name][1] for name in supplies}
        problems += [f"supply {name} is {lib_supplies.get(name)} in the Liberty view, {use} in the layout"
                     for name, use in uses.items() if lib_supplies.get(name) != use]
        problems += [f"supply {name} in the Liberty view only" for name in set(lib_supplies) - set(uses)]
        report.item(f"{corner.upper()} Liberty ports", problems,
                    f"{len(directions)} port bits, {len(lib_buses)} buses, {len(lib_supplies)} supply pins")

        reference, load = read_reference(os.path.join(handoff, "work", f"reference_{corner}.tsv"))
        problems, compared, worst, spread = [], 0, {"input": 0.0, "output": 0.0}, (0.0, None)
        for port, direction in sorted(ports.items()):
            if port not in directions:
                continue
            arcs = liberty_arcs(lib_pins[port], load)
            allowed = CLOCK_ARCS if port in clocks else INPUT_ARCS if direction == "input" else OUTPUT_ARCS
            problems += [f"{port} has a {kind} arc" for kind, _ in arcs if kind not in allowed]
            if port in clocks:
                continue
            if direction == "input":
                checks = (("setup", "setup_rising", "setup"), ("hold", "hold_rising", "hold"))
            else:
                checks = (("clock to output", "rising_edge", "latest"),)
                for edge in ("rise", "fall"):
                    latest = reference.get((port, "latest"), {}).get(edge)
                    earliest = reference.get((port, "earliest"), {}).get(edge)
                    if latest is not None and earliest is not None and latest - earliest > spread[0]:
                        spread = (latest - earliest, port)
            for label, arc, kind in checks:
                for edge in ("rise", "fall"):
                    ours = reference.get((port, kind), {}).get(edge)
                    theirs = max(arcs[(arc, edge)]) if arcs.get((arc, edge)) else None
                    if ours is None and theirs is None:
                        continue
                    if ours is None or theirs is None:
                        problems.append(f"{port} {label} {edge}: {theirs} in the view, {ours} in our timing")
                        continue
                    compared += 1
                    margin = MARGIN_CHECK_PS if direction == "input" else MARGIN_OUTPUT_PS
                    worst[direction] = max(worst[direction], abs(theirs - ours))
                    if abs(theirs - ours) > margin:
                        problems.append(f"{port} {label} {edge}: {theirs:.1f} ps in the view,"
                                        f" {ours:.1f} ps in our timing")
        report.item(f"{corner.upper()} Liberty arcs against our timing", problems,
                    f"{compared} values; inputs within {MARGIN_CHECK_PS} ps (largest {worst['input']:.2f}),"
                    f" outputs at {load:g} fF within {MARGIN_OUTPUT_PS} ps (largest {worst['output']:.2f})")
        print(f"check_handoff: note  {corner.upper()} clock to output is the latest arrival;"
              f" the earliest comes up to {spread[0]:.1f} ps sooner ({spread[1]})")

    if report.failures:
        print(f"check_handoff: FAIL, {report.failures} items")
        sys.exit(1)
    print("check_handoff: PASS")


if __name__ == "__main__":
    main()
