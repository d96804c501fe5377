#!/usr/bin/env python3
# Power table by class and unit
import argparse
import csv
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict

TOLERANCE_MW = 0.01
FREE_GROUPS_SHOWN = 25
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ADDED_BUFFERS = re.compile(r"^(rebuffer|hold|load_slew|input|output|split|wire|max_cap|max_length|fanout)\d+$"
                           r"|^scan_enable_\d+_\d+_buffer$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLASS_ORDER = ["clock tree", "clock gates", "gated registers", "free-running registers", "logic", "added buffers",
               "SRAM Liberty models", "physical cells"]
CSV_FIELDS = ["section", "name", "clock", "unit", "cells", "registers", "srams", "enable_duty", "internal_mw",
              "switching_mw", "leakage_mw", "total_mw"]


class TableError(Exception):
    pass


def fail(message):
    raise TableError(message)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Liberty: pin directions, clock pins, functions and what kind of cell each is
def read_liberty(paths, wanted):
    cells = {}
    pin_group = re.compile(r'^(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    cell_group = re.compile(r'^cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    attribute = re.compile(r'^(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        print(f"Reading {path}", flush=True)
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                text = line.lstrip()
                if not text or text[0] not in "cpbdfl":
                    continue
                match = cell_group.match(text)
                if match:
                    name = match.group(1)
                    cell = None
                    pin = None
                    if name in wanted and name not in cells:
                        cell = {"pins": {}, "sequential": False, "gate": False}
                        cells[name] = cell
                    continue
                if cell is None:
                    continue
                match = pin_group.match(text)
                if match:
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][match.group(2)] = pin
                    continue
                if text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
                elif re.match(r"^(ff|latch|ff_bank|latch_bank)\s*\(", text):
                    cell["sequential"] = True
                else:
                    match = attribute.match(text)
                    if match and pin is not None:
                        key, value = match.groups()
                        if key == "clock":
                            pin["clock"] = value.strip() == "true"
                        else:
                            pin[key] = value.strip()
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def cell_kind(name, cell, sram_masters):
    inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
    outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
    if name in sram_masters:
        return "sram"
    if cell["gate"]:
        return "gate"
    if cell["sequential"]:
        return "register"
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]]["function"] or "")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    return "logic"


# Netlist: every instance with its master and pin nets, and the driver of every net
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def expand_port(declaration):
    match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", declaration, re.S)
    if not match:
        fail(f"cannot read this port declaration: {declaration[:120]}")
    direction, high, low, names = match.groups()
    result = []
    for name in names.split(","):
        name = plain(name)
        if high is None:
            result.append((direction, name))
        else:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                result.append((direction, f"{name}[{bit}]"))
    return result


def read_netlist(path):
    print(f"Reading {path}", flush=True)
    text = open_text(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not module:
        fail(f"{path} holds no module")
    body_start = text.index(";", module.end()) + 1
    body_end = text.rindex("endmodule")
    ports = {}
    instances = {}
    statement = re.compile(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for raw in text[body_start:body_end].split(";"):
        item = raw.strip()
        if not item:
            continue
        keyword = item.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            for direction, name in expand_port(item):
                ports[name] = direction
            continue
        if keyword == "wire":
            continue
        match = statement.match(item)
        if not match:
            fail(f"cannot read this statement of {path}: {item[:120]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                nets = [plain(part) for part in net[1:-1].split(",")]
                pins[pin] = [part for part in nets if part]
            elif net:
                pins[pin] = [plain(net)]
        instances[plain(name)] = {"master": master, "pins": pins}
    return module.group(1), ports, instances


def connect(ports, instances, cells):
    drivers = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    for name, instance in instances.items():
        info = cells[instance["master"]]["pins"]
        for pin, nets in instance["pins"].items():
            if pin not in info:
                fail(f"{name} ({instance['master']}) has a pin {pin} that its Liberty cell lacks")
            for net in nets:
                if net.startswith(("1'b", "1'h")):
                    continue
                if info[pin]["direction"] == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net][1]} and {name}")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


# Clock pins traced back through the tree to a gate or a clock port
def trace_clocks(instances, kinds, cells, drivers, clocks):
    memo = {}
    tree = {}

    def input_net(name, want_clock):
        instance = instances[name]
        info = cells[instance["master"]]["pins"]
        for pin, nets in instance["pins"].items():
            if info[pin]["direction"] == "input" and info[pin]["clock"] == want_clock and nets:
                return nets[0]
        fail(f"{name} ({instance['master']}) has no connected {'clock ' if want_clock else ''}input")

    def trace(net, origin):
        path = []
        while net not in memo:
            driver = drivers.get(net)
            if driver is None:
                fail(f"clock net {net} of {origin} has no driver")
            if driver[0] == "port":
                if driver[1] not in clocks:
                    fail(f"the clock of {origin} comes from port {driver[1]}, which is no clock")
                memo[net] = (driver[1], None)
                break
            name = driver[0]
            kind = kinds[name]
            if kind in ("buffer", "inverter"):
                path.append((net, name))
                net = input_net(name, False)
            elif kind == "gate":
                memo[net] = (trace(input_net(name, True), name)[0], name)
                break
            else:
                fail(f"the clock of {origin} passes through {name} ({instances[name]['master']}), "
                     f"a {kind} cell that the table cannot class")
        result = memo[net]
        for step_net, name in reversed(path):
            memo[step_net] = result
            if tree.get(name, (result[0], None))[0] != result[0]:
                fail(f"tree cell {name} is reached from two clocks")
            tree[name] = (result[0], result[1])
        return result

    clocked = {}
    for name, kind in kinds.items():
        if kind in ("register", "sram", "gate"):
            net = input_net(name, True)
            clocked[name] = trace(net, name)
    return clocked, tree


# Units: the first level of a name, and its second where the first is a generate scope
def name_unit(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if "[" in parts[0] and not parts[0].startswith("u_") and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


# Give an unnamed cell the unit of the nearest named cell by connection, as the floorplan does
def assign_units(instances, drivers, loads, fanout_limit, skip_nets):
    unit = {}
    queue = []
    for name in instances:
        owner = name_unit(name)
        if owner:
            unit[name] = owner
            queue.append(name)
    nets_of = defaultdict(list)
    for name, instance in instances.items():
        for nets in instance["pins"].values():
            nets_of[name].extend(nets)
    seen = set()
    while queue:
        following = []
        for name in queue:
            for net in nets_of[name]:
                if net in seen:
                    continue
                seen.add(net)
                if net in skip_nets:
                    continue
                members = list(loads.get(net, []))
                if net in drivers:
                    members.append(drivers[net])
                if len(members) > fanout_limit:
                    continue
                for other, _ in members:
                    if other != "port" and other not in unit and other in instances:
                        unit[other] = unit[name]
                        following.append(other)
        queue = following
    return unit


def read_instances(path):
    print(f"Reading {path}", flush=True)
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path} starts with {header}, not {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"cannot read line {number} of {path}: {line.strip()}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"cannot read line {number} of {path}: {line.strip()}")
            if fields[0] in rows:
                fail(f"{path} lists {fields[0]} twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_duties(path, gates):
    print(f"Reading {path}", flush=True)
    duties = {}
    wanted = {f"{gate}.ENA": gate for gate in gates}
    count = 0
    trailer = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith('set "::so::activity('):
                if trailer:
                    fail(f"line {number} of {path} follows the applying loop: {line}")
                match = ACTIVITY_LINE.match(line)
                if not match:
                    fail(f"cannot read line {number} of {path}: {line}")
                pin = re.sub(r"\\(.)", r"\1", match.group(1))
                count += 1
                if pin in wanted:
                    duties[wanted[pin]] = (float(match.group(2)), float(match.group(3)))
            elif line.strip():
                # The file ends with the loop that applies the array to the timer's pins.
                if count == 0:
                    fail(f"cannot read line {number} of {path}: {line}")
                trailer = True
    if count == 0:
        fail(f"{path} holds no activity")
    missing = sorted(set(gates) - set(duties))
    if missing:
        more = f" and {len(missing) - 1} more" if len(missing) > 1 else ""
        fail(f"no enable duty in {path} for clock gate {missing[0]}{more}")
    return duties


def read_estimates(path, sram_count):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    table = limits.get("power", {}).get("macro_mw", {})
    estimates = {}
    for master, count in sram_count.items():
        if master not in table:
            fail(f"{path} gives no power.macro_mw for {master}")
        estimates[master] = (count, float(table[master]))
    return estimates


def read_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    try:
        power = report["checks"]["power"]
        figures = {key: float(value["value"]) for key, value in power["figures"].items()}
    except (KeyError, TypeError, ValueError):
        fail(f"{path} holds no power figures")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{path} lacks the power figure {key}")
    return figures, power.get("status")


class Sum:
    def __init__(self):
        self.cells = 0
        self.registers = 0
        self.srams = 0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, values, register=False, sram=False):
        self.cells += 1
        self.registers += int(register)
        self.srams += int(sram)
        for index, value in enumerate(values):
            self.power[index] += value * 1e3

    def merge(self, other):
        self.cells += other.cells
        self.registers += other.registers
        self.srams += other.srams
        for index, value in enumerate(other.power):
            self.power[index] += value

    @property
    def total(self):
        return self.power[3]


def fold(name):
    return re.sub(r"\[\d+\]", "[]", name)


def sram_scope(name):
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if index > 0 and "[" in part:
            return ".".join(parts[:index + 1])
    return ".".join(parts[:-1])


def build(args):
    rows = read_instances(args.instances)
    module, ports, instances = read_netlist(args.netlist)
    if module != args.top:
        fail(f"{args.netlist} holds module {module}, not {args.top}")
    cells = read_liberty(args.lib, {instance["master"] for instance in instances.values()})
    sram_masters = set(args.sram)
    kinds = {name: cell_kind(instance["master"], cells[instance["master"]], sram_masters)
             for name, instance in instances.items()}

    # Match the power rows to the netlist
    for name, instance in instances.items():
        if name not in rows:
            fail(f"instance {name} of the netlist has no power row")
        if rows[name][0] != instance["master"]:
            fail(f"instance {name} is {instance['master']} in the netlist and {rows[name][0]} in the power rows")
    for name, (master, _) in rows.items():
        if name not in instances and not PHYSICAL_CELLS.match(master):
            fail(f"power row {name} ({master}) is no physical cell and is missing from the netlist")

    print("Tracing clock pins", flush=True)
    drivers, loads = connect(ports, instances, cells)
    clocked, tree = trace_clocks(instances, kinds, cells, drivers, set(args.clock))

    print("Assigning units", flush=True)
    tree_nets = set()
    for name in tree:
        for pin, nets in instances[name]["pins"].items():
            tree_nets.update(nets)
    for name in clocked:
        for pin, nets in instances[name]["pins"].items():
            if cells[instances[name]["master"]]["pins"][pin]["clock"]:
                tree_nets.update(nets)
    units = assign_units(instances, drivers, loads, args.fanout_limit, tree_nets)

    duties = read_duties(args.activity, [name for name, kind in kinds.items() if kind == "gate"])
    sram_count = defaultdict(int)
    for name, (master, _) in rows.items():
        if master in sram_masters:
            sram_count[master] += 1
    estimates = read_estimates(args.limits, sram_count)

    # Class and unit of every row
    classes = defaultdict(Sum)
    by_unit = defaultdict(Sum)
    by_vt = defaultdict(Sum)
    tree_parts = defaultdict(Sum)
    unit_registers = defaultdict(lambda: defaultdict(Sum))
    free_groups = defaultdict(Sum)
    gates = {name: {"registers": Sum(), "srams": 0, "tree": Sum(), "cell": None}
             for name, kind in kinds.items() if kind == "gate"}
    scopes = defaultdict(lambda: {"registers": Sum(), "srams": Sum(), "gated": 0})
    scope_of_sram = {}
    for name, (master, _) in rows.items():
        if master in sram_masters:
            scope_of_sram[name] = fold(sram_scope(name))
    scope_names = set(scope_of_sram.values())
    totals = Sum()
    for name, (master, values) in rows.items():
        totals.add(values)
        if name not in instances:
            category, clock, unit = "physical cells", "", "(physical)"
        else:
            kind = kinds[name]
            clock = ""
            unit = units.get(name, "(top)")
            if name in tree:
                category = "clock tree"
                clock, behind = tree[name]
                unit = clock
                tree_parts[(clock, "behind a gate" if behind else "ahead of the gates", master)].add(values)
                if behind:
                    gates[behind]["tree"].add(values)
            elif kind == "gate":
                category = "clock gates"
                clock = clocked[name][0]
                gates[name]["cell"] = values
            elif kind == "register":
                clock, gate = clocked[name]
                category = "gated registers" if gate else "free-running registers"
                unit_registers[unit]["gated" if gate else f"free {clock}"].add(values, register=True)
                if not gate:
                    free_groups[(fold(name).split("$")[0], clock)].add(values, register=True)
                if gate:
                    gates[gate]["registers"].add(values, register=True)
            elif kind == "sram":
                category = "SRAM Liberty models"
                gate = clocked[name][1]
                if gate:
                    gates[gate]["srams"] += 1
            elif kind in ("buffer", "inverter") and ADDED_BUFFERS.match(name):
                category = "added buffers"
            else:
                category = "logic"
        register = category.endswith("registers")
        sram = category == "SRAM Liberty models"
        classes[(category, clock)].add(values, register, sram)
        by_unit[unit].add(values, register, sram)
        suffix = VT_SUFFIX.search(master)
        if sram:
            by_vt["SRAM"].add(values)
        elif category != "physical cells":
            by_vt[suffix.group(1) if suffix else "other"].add(values)
        if register or sram:
            folded = fold(name)
            for scope in scope_names:
                if folded.startswith(scope + "."):
                    scopes[scope]["srams" if sram else "registers"].add(values, register, sram)
                    scopes[scope]["gated"] += int(category == "gated registers")

    estimate_mw = sum(count * value for count, value in estimates.values())
    return {
        "classes": classes, "units": by_unit, "vt": by_vt, "tree": tree_parts, "gates": gates,
        "duties": duties, "unit_registers": unit_registers, "free_groups": free_groups, "scopes": scopes, "estimates": estimates,
        "estimate_mw": estimate_mw, "totals": totals, "clocked": clocked, "units_of": units,
    }


def format_row(columns, widths):
    return "  ".join(str(column).rjust(width) if index else str(column).ljust(width)
                     for index, (column, width) in enumerate(zip(columns, widths)))


def table_text(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title, "", format_row(header, widths), format_row(["-" * width for width in widths], widths)]
    lines += [format_row(row, widths) for row in rows]
    return "\n".join(lines) + "\n\n"


def mw(value):
    return f"{value:.3f}"


def write_outputs(result, figures, args):
    classes = result["classes"]
    text = [f"Power table of {args.label}\n\n"]
    csv_rows = []

    def add_csv(section, name, total, clock="", unit="", duty=""):
        csv_rows.append({
            "section": section, "name": name, "clock": clock, "unit": unit, "cells": total.cells,
            "registers": total.registers, "srams": total.srams, "enable_duty": duty,
            "internal_mw": f"{total.power[0]:.4f}", "switching_mw": f"{total.power[1]:.4f}",
            "leakage_mw": f"{total.power[2]:.4f}", "total_mw": f"{total.power[3]:.4f}"})

    # Classes
    rows = []
    order = sorted(classes, key=lambda key: (CLASS_ORDER.index(key[0]), key[1]))
    for category, clock in order:
        total = classes[(category, clock)]
        label = f"{category}, {clock}" if clock else category
        rows.append([label, total.cells, *[mw(value) for value in total.power]])
        add_csv("class", category, total, clock=clock)
    estimate = Sum()
    estimate.cells = sum(count for count, _ in result["estimates"].values())
    estimate.power = [0.0, 0.0, 0.0, result["estimate_mw"]]
    rows.append(["SRAM estimates", estimate.cells, "", "", "", mw(result["estimate_mw"])])
    add_csv("class", "SRAM estimates", estimate)
    grand = result["totals"].total + result["estimate_mw"]
    rows.append(["total", result["totals"].cells, *[mw(value) for value in result["totals"].power[:3]], mw(grand)])
    text.append(table_text("Power by class (mW)", ["class", "cells", "internal", "switching", "leakage", "total"],
                           rows))

    # Estimates
    rows = [[master, count, f"{value:.2f}", mw(count * value)]
            for master, (count, value) in sorted(result["estimates"].items())]
    text.append(table_text("SRAM estimates added to the Liberty power (mW)", ["master", "count", "each", "total"],
                           rows))

    # Reconciliation with the sign-off figures
    if figures is not None:
        def group(*names):
            return sum(total.total for (category, _), total in classes.items() if category in names)
        mine = {
            "power_mw": grand,
            "clock_power_mw": group("clock tree", "clock gates"),
            "sequential_power_mw": group("gated registers", "free-running registers"),
            "combinational_power_mw": group("logic", "added buffers", "physical cells"),
            "macro_power_mw": group("SRAM Liberty models") + result["estimate_mw"],
            "internal_power_mw": result["totals"].power[0],
            "switching_power_mw": result["totals"].power[1],
            "leakage_power_mw": result["totals"].power[2],
        }
        rows = []
        bad = []
        for key, value in mine.items():
            difference = value - figures[key]
            rows.append([key, f"{figures[key]:.4f}", f"{value:.4f}", f"{difference:+.4f}"])
            if abs(difference) > TOLERANCE_MW:
                bad.append(key)
        text.append(table_text("Sign-off figures against the table (mW)",
                               ["figure", "sign-off", "table", "difference"], rows))

    # Clock tree
    rows = []
    for (clock, place, master), total in sorted(result["tree"].items()):
        rows.append([clock, place, master, total.cells, mw(total.total)])
        add_csv("tree", f"{place}, {master}", total, clock=clock)
    text.append(table_text("Clock tree by clock, place and cell (mW)", ["clock", "place", "cell", "cells", "total"],
                           rows))

    # Units
    rows = []
    for unit, total in sorted(result["units"].items(), key=lambda item: -item[1].total):
        counts = result["unit_registers"].get(unit, {})
        free = sum(count.registers for key, count in counts.items() if key.startswith("free"))
        gated = counts["gated"].registers if "gated" in counts else 0
        rows.append([unit, total.cells, total.registers, gated, free, total.srams,
                     *[mw(value) for value in total.power]])
        add_csv("unit", unit, total, unit=unit)
    text.append(table_text("Power by unit, SRAM estimates left out (mW)",
                           ["unit", "cells", "registers", "gated", "free-running", "SRAMs", "internal", "switching",
                            "leakage", "total"], rows))

    # Free-running registers
    rows = []
    free_total = Sum()
    for unit, counts in sorted(result["unit_registers"].items()):
        for key, total in sorted(counts.items()):
            if key.startswith("free"):
                clock = key.split(" ", 1)[1]
                each = total.total * 1e3 / total.registers
                rows.append([unit, clock, total.registers, mw(total.total), f"{each:.2f}"])
                free_total.merge(total)
                add_csv("free-running", unit, total, clock=clock, unit=unit)
    rows.sort(key=lambda row: -row[2])
    rows.append(["total", "", free_total.registers, mw(free_total.total),
                 f"{free_total.total * 1e3 / free_total.registers:.2f}"])
    text.append(table_text("Registers on a free-running clock by unit",
                           ["unit", "clock", "registers", "mW", "uW each"], rows))

    # Free-running register groups, indices folded
    rows = []
    for (group, clock), total in sorted(result["free_groups"].items(), key=lambda item: -item[1].total):
        add_csv("free-running group", group, total, clock=clock)
        if len(rows) < FREE_GROUPS_SHOWN:
            rows.append([group, clock, total.registers, mw(total.total),
                         f"{total.total * 1e3 / total.registers:.2f}"])
    text.append(table_text(f"Largest free-running register groups, {FREE_GROUPS_SHOWN} of "
                           f"{len(result['free_groups'])} (all in the CSV)",
                           ["group", "clock", "registers", "mW", "uW each"], rows))

    # Clock gates
    rows = []
    gate_rows = []
    for name, gate in result["gates"].items():
        duty = result["duties"][name][1]
        registers = gate["registers"]
        gate_rows.append((name, gate, duty, registers))
        total = Sum()
        total.cells = 1
        total.registers = registers.registers
        total.srams = gate["srams"]
        total.power = list(registers.power)
        add_csv("gate", name, total, clock=result["clocked"][name][0], unit=result["units_of"].get(name, ""),
                duty=f"{duty:.6f}")
    gate_rows.sort(key=lambda item: -item[3].total)
    for name, gate, duty, registers in gate_rows:
        per_register = registers.total * 1e3 / registers.registers if registers.registers else 0.0
        rows.append([name.removesuffix(".gate_cell"), result["clocked"][name][0], registers.registers, gate["srams"],
                     f"{duty:.4f}", mw(registers.total), f"{per_register:.2f}",
                     mw(gate["tree"].total), mw(gate["cell"][3] * 1e3)])
    text.append(table_text("Clock gates by the power of their registers",
                           ["gate", "clock", "registers", "SRAMs", "enable duty", "registers mW",
                            "uW each", "tree mW", "gate mW"], rows))

    # Gate summary by enable duty
    bands = [(0.0, 0.01), (0.01, 0.1), (0.1, 0.3), (0.3, 0.5), (0.5, 1.01)]
    rows = []
    for low, high in bands:
        members = [item for item in gate_rows if low <= item[2] < high]
        registers = sum(item[3].registers for item in members)
        power = sum(item[3].total for item in members)
        rows.append([f"{low:.2f} to {min(high, 1.0):.2f}", len(members), registers, mw(power),
                     f"{power * 1e3 / registers:.2f}" if registers else "-"])
    text.append(table_text("Clock gates by enable duty",
                           ["enable duty", "gates", "registers", "registers mW", "uW each"], rows))

    # Leakage by Vt
    rows = []
    for vt, total in sorted(result["vt"].items()):
        rows.append([vt, total.cells, mw(total.power[2])])
        add_csv("leakage", vt, total)
    rows.append(["total", sum(total.cells for total in result["vt"].values()),
                 mw(sum(total.power[2] for total in result["vt"].values()))])
    text.append(table_text("Leakage by Vt (mW)", ["Vt", "cells", "leakage"], rows))

    # Hierarchy scopes that hold an SRAM
    rows = []
    for scope, parts in sorted(result["scopes"].items()):
        registers, srams = parts["registers"], parts["srams"]
        per_register = registers.total * 1e3 / registers.registers if registers.registers else 0.0
        rows.append([scope, registers.registers, parts["gated"], srams.srams, mw(registers.total),
                     f"{per_register:.2f}", mw(srams.total), mw(srams.power[2]), mw(registers.total + srams.total)])
        both = Sum()
        both.merge(registers)
        both.merge(srams)
        add_csv("sram scope", scope, both)
    text.append(table_text("Registers and SRAMs under each SRAM wrapper (mW)",
                           ["scope", "registers", "gated", "SRAMs", "registers mW", "uW each", "SRAM mW",
                            "SRAM leakage", "together"], rows))

    report = "".join(text)
    with open(f"{args.out}.txt", "w") as handle:
        handle.write(report)
    with open(f"{args.out}.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=CSV_FIELDS)
        writer.writeheader()
        writer.writerows(csv_rows)
    print(report, end="")
    print(f"Wrote {args.out}.txt and {args.out}.csv")

    # Checks that end the run
    if figures is not None:
        if bad:
            fail(f"totals disagree with sign-off's figures: {', '.join(bad)}")
        print(f"PASS the classes with the SRAM estimates give {grand:.4f} mW, "
              f"sign-off's power_mw is {figures['power_mw']:.4f} mW")


def table(args):
    figures = None
    if args.report:
        figures, status = read_figures(args.report)
        if status != "pass":
            print(f"Note: sign-off's power check has status {status}")
    result = build(args)
    write_outputs(result, figures, args)


def read_classes(path):
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    result = {}
    for row in rows:
        if row["section"] == "class":
            result[(row["name"], row["clock"])] = [float(row[key]) for key in
                                                   ("internal_mw", "switching_mw", "leakage_mw", "total_mw")]
    if not result:
        fail(f"{path} holds no class rows")
    return result


def compare(args):
    reference = read_classes(args.reference)
    other = read_classes(args.other)
    keys = sorted(set(reference) | set(other),
                  key=lambda key: (CLASS_ORDER.index(key[0]) if key[0] in CLASS_ORDER else 99, key[1]))
    rows = []
    sums = [[0.0] * 4, [0.0] * 4]
    for key in keys:
        first = reference.get(key, [0.0] * 4)
        second = other.get(key, [0.0] * 4)
        for index in range(4):
            sums[0][index] += first[index]
            sums[1][index] += second[index]
        label = f"{key[0]}, {key[1]}" if key[1] else key[0]
        difference = second[3] - first[3]
        share = f"{100 * difference / first[3]:+.1f}%" if first[3] else "-"
        rows.append([label, mw(first[3]), mw(second[3]), f"{difference:+.3f}", share,
                     f"{second[1] - first[1]:+.3f}", f"{second[0] - first[0]:+.3f}"])
    difference = sums[1][3] - sums[0][3]
    rows.append(["total", mw(sums[0][3]), mw(sums[1][3]), f"{difference:+.3f}",
                 f"{100 * difference / sums[0][3]:+.1f}%", f"{sums[1][1] - sums[0][1]:+.3f}",
                 f"{sums[1][0] - sums[0][0]:+.3f}"])
    report = table_text(f"{args.other_label} against {args.reference_label} by class (mW)",
                        ["class", args.reference_label, args.other_label, "difference", "share", "switching",
                         "internal"], rows)
    with open(args.out, "w") as handle:
        handle.write(report)
    print(report, end="")
    print(f"Wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Group a power run's per-instance figures by class and unit.")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("table")
    make.add_argument("--instances", required=True)
    make.add_argument("--netlist", required=True)
    make.add_argument("--activity", required=True)
    make.add_argument("--limits", required=True)
    make.add_argument("--report", help="sign-off's report.json, whose power figures the table must meet")
    make.add_argument("--lib", action="append", required=True)
    make.add_argument("--sram", action="append", required=True)
    make.add_argument("--clock", action="append", required=True)
    make.add_argument("--top", required=True)
    make.add_argument("--fanout-limit", type=int, default=32)
    make.add_argument("--label", required=True)
    make.add_argument("--out", required=True, help="path of the table without its .txt or .csv")
    versus = commands.add_parser("compare")
    versus.add_argument("--reference", required=True)
    versus.add_argument("--reference-label", required=True)
    versus.add_argument("--other", required=True)
    versus.add_argument("--other-label", required=True)
    versus.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "table":
            table(args)
        else:
            compare(args)
    except TableError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
