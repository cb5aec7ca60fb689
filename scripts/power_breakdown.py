#!/usr/bin/env python3
"""Power of a sign-off run by part of the block: macros, clock tree, registers and logic, in mW."""

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_PORTS = ("clk", "axi_clk")
CORE_CLOCK = "clk"
TOLERANCE_MW = 0.01
PROBLEM_LIMIT = 20

# Cells without a Liberty view that the kit places for the layout only
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")


class Failure(Exception):
    pass


class Problems:
    def __init__(self):
        self.messages = []
        self.counts = Counter()

    def add(self, kind, message):
        self.counts[kind] += 1
        if self.counts[kind] <= PROBLEM_LIMIT:
            self.messages.append(message)

    def summary(self):
        lines = list(self.messages)
        for kind, count in self.counts.items():
            if count > PROBLEM_LIMIT:
                lines.append(f"{count - PROBLEM_LIMIT} more of kind '{kind}' not shown")
        return lines


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {what}: {path}")
    return path


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# limits

def read_macro_mw(path, seen=()):
    path = need(path, "limits file")
    if path.resolve() in seen:
        raise Failure(f"include loop at {path}")
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: not TOML: {error}")
    macro_mw = {}
    include = data.get("include")
    if include is not None:
        includes = include if isinstance(include, list) else [include]
        for name in includes:
            # include paths are written from the repository root; fall back to the including file's folder
            candidates = [Path(name), path.parent / name]
            found = next((candidate for candidate in candidates if candidate.is_file()), None)
            if found is None:
                raise Failure(f"{path}: included file {name} not found")
            macro_mw.update(read_macro_mw(found, seen + (path.resolve(),)))
    own = data.get("power", {}).get("macro_mw", {})
    if not isinstance(own, dict):
        raise Failure(f"{path}: [power] macro_mw is not a table")
    for cell, value in own.items():
        if not isinstance(value, (int, float)):
            raise Failure(f"{path}: [power] macro_mw.{cell} is not a number")
        macro_mw[cell] = float(value)
    return macro_mw


# Liberty

class LibertyCell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.sequential = False
        self.statetable = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]


class LibertyPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.clock = False
        self.gate_clock = False
        self.internal_power = []


GROUP = re.compile(r"^(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?\s*$")
KEPT_ATTRIBUTES = ("direction", "function", "clock", "voltage_unit", "capacitive_load_unit")
STATEMENT = re.compile(r'((?:[^;"}]|"[^"]*")*);?')


def unquote(text):
    return text.strip().strip('"').strip()


def read_statement(statement, depth, cell, pin, power, table, units):
    attribute = ATTRIBUTE.match(statement)
    if attribute:
        name, value = attribute[1], unquote(attribute[2])
        if depth == 1 and name == "voltage_unit":
            units["voltage"] = value
        elif cell is not None and depth == 2 and name == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif pin is not None and depth == 3:
            if name == "direction":
                pin.direction = value
            elif name == "function":
                pin.function = value
            elif name == "clock" and value == "true":
                pin.clock = True
            elif name == "clock_gate_clock_pin" and value == "true":
                pin.gate_clock = True
        elif power is not None and depth == 4 and name in ("related_pin", "when"):
            power[name] = value
        return
    complex_attribute = COMPLEX.match(statement)
    if complex_attribute:
        name, value = complex_attribute[1], complex_attribute[2]
        if depth == 1 and name == "capacitive_load_unit":
            units["capacitance"] = value
        elif table is not None and name == "values":
            for number_text in re.findall(r"[-+0-9.eE]+", value.replace('"', " ").replace(",", " ")):
                table.append(float(number_text))


def read_liberty(path, keep_power=False):
    """Cells of one library with their pins; the internal power tables only when asked for."""
    path = need(path, "Liberty file")
    cells = {}
    units = {"capacitance": None, "voltage": None}
    stack = []
    cell = pin = power = None
    table = None
    pending = ""
    wanted = KEPT_ATTRIBUTES + (("related_pin", "when", "values") if keep_power else ())
    with open_text(path) as handle:
        for number, raw in enumerate(handle, 1):
            # most lines are table values; only groups and a few attributes matter
            if not pending and "{" not in raw and "}" not in raw and not raw.lstrip().startswith(wanted):
                continue
            line = pending + raw.strip()
            pending = ""
            if line.endswith("\\"):
                pending = line[:-1] + " "
                continue
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", "", line).strip()
            if not line:
                continue
            while line:
                group = GROUP.match(line)
                if group:
                    kind, argument = group[1], unquote(group[2])
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells[argument] = LibertyCell(argument, path)
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = cell.pins[argument] = LibertyPin(argument)
                    elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None:
                        cell.sequential = True
                    elif kind == "statetable" and cell is not None:
                        cell.statetable = True
                    elif kind == "internal_power" and pin is not None and keep_power:
                        power = {"related_pin": None, "when": None}
                        pin.internal_power.append(power)
                    elif kind in ("rise_power", "fall_power") and power is not None:
                        table = power[kind] = []
                    line = line[group.end():].strip()
                    continue
                if line.startswith("}"):
                    if not stack:
                        raise Failure(f"{path} line {number}: unbalanced braces")
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    elif kind == "internal_power":
                        power = None
                    elif kind in ("rise_power", "fall_power"):
                        table = None
                    line = line[1:].strip()
                    continue
                statement = STATEMENT.match(line)
                if not statement.end():
                    raise Failure(f"{path} line {number}: unparsed: {line[:80]}")
                line = line[statement.end():].strip()
                read_statement(statement[1].strip(), len(stack), cell, pin, power, table, units)
    if stack:
        raise Failure(f"{path}: {len(stack)} groups left open at the end")
    return cells, units


UNIT_SCALE = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9, "uf": 1e-6, "mv": 1e-3, "v": 1.0}


def energy_scale(path, units):
    # OpenSTA scales internal power tables by the capacitance unit times the square of the voltage unit
    capacitance = units["capacitance"]
    voltage = units["voltage"]
    if capacitance is None or voltage is None:
        raise Failure(f"{path}: no capacitive_load_unit or voltage_unit")
    match = re.fullmatch(r"\s*([\d.]+)\s*,\s*(\w+)\s*", capacitance)
    if not match or match[2].lower() not in UNIT_SCALE:
        raise Failure(f"{path}: unreadable capacitive_load_unit ({capacitance})")
    volts = re.fullmatch(r"\s*([\d.]+)\s*(\w+)\s*", voltage)
    if not volts or volts[2].lower() not in UNIT_SCALE:
        raise Failure(f"{path}: unreadable voltage_unit ({voltage})")
    volt = float(volts[1]) * UNIT_SCALE[volts[2].lower()]
    return float(match[1]) * UNIT_SCALE[match[2].lower()] * volt * volt


def cell_kind(cell):
    if cell.clock_gate:
        return "clock gate"
    if cell.sequential:
        return "register"
    if cell.statetable:
        return None
    inputs = cell.inputs()
    outputs = cell.outputs()
    if not outputs or any(pin.function is None for pin in outputs):
        return None
    if len(outputs) == 1:
        function = re.sub(r"[\s()]", "", outputs[0].function)
        if not inputs and function in ("0", "1"):
            return "tie"
        if len(inputs) == 1:
            if function == inputs[0].name:
                return "buffer"
            if function in (f"!{inputs[0].name}", f"{inputs[0].name}'"):
                return "inverter"
    return "logic"


def standard_libraries(signoff):
    """The standard-cell libraries that the power session read, from its script."""
    script = need(signoff / "power" / "power.tcl", "power session script")
    match = re.search(r"set ::so::libs \[list (.*?)\]\s*$", script.read_text(), re.M)
    if not match:
        raise Failure(f"{script}: no 'set ::so::libs [list ...]' line")
    paths = [Path(name) for name in re.findall(r'"([^"]+)"', match[1])]
    libraries = [path for path in paths if not (path.parent.name == "power" and path.name.startswith("macro"))]
    if not libraries:
        raise Failure(f"{script}: lists no standard-cell library")
    return libraries


def read_cells(signoff, library_cache):
    cells = {}
    for library in standard_libraries(signoff):
        if library not in library_cache:
            library_cache[library] = read_liberty(library)[0]
        for name, cell in library_cache[library].items():
            cells.setdefault(name, cell)
    macro_files = sorted((signoff / "power").glob("macro*.lib"))
    if not macro_files:
        raise Failure(f"missing macro views: no {signoff}/power/macro*.lib")
    macros = {}
    for path in macro_files:
        library, units = read_liberty(path, keep_power=True)
        scale = energy_scale(path, units)
        for name, cell in library.items():
            cell.energy_scale = scale
            macros[name] = cell
            cells[name] = cell
    return cells, macros


def clock_pin_energy(cell):
    """Energy in J of one edge on each clock pin of a macro, averaged over rise and fall."""
    energies = {}
    for pin in cell.pins.values():
        if not pin.clock:
            continue
        groups = [group for group in pin.internal_power if group["related_pin"] in (None, pin.name)]
        if len(groups) != 1:
            raise Failure(f"{cell.library}: clock pin {cell.name}/{pin.name} has {len(groups)} internal_power groups, "
                          "expected one")
        group = groups[0]
        if group["when"] is not None:
            raise Failure(f"{cell.library}: clock pin {cell.name}/{pin.name} has a conditional internal power")
        edges = []
        for edge in ("rise_power", "fall_power"):
            values = group.get(edge)
            if not values:
                raise Failure(f"{cell.library}: clock pin {cell.name}/{pin.name} has no {edge} table")
            # A slew-dependent table would need the pin's slew, which the sign-off output does not keep.
            if max(values) - min(values) > 1e-9 * max(1.0, abs(max(values))):
                raise Failure(f"{cell.library}: {edge} of {cell.name}/{pin.name} depends on the slew ({values})")
            edges.append(values[0] * cell.energy_scale)
        energies[pin.name] = (sum(edges) / 2, edges)
    if not energies:
        raise Failure(f"{cell.library}: macro {cell.name} has no clock pin")
    return energies


# sign-off outputs

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path, problems):
    path = need(path, "instance power table")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path} line 1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields, not 6")
                values = [float(field) for field in fields[2:]]
                if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                    raise ValueError("total is not internal + switching + leakage")
            except ValueError as error:
                problems.add("instances", f"{path} line {number}: unparsed ({error}): {line.strip()[:120]}")
                continue
            if fields[0] in rows:
                problems.add("instances", f"{path} line {number}: instance {fields[0]} listed twice")
                continue
            rows[fields[0]] = (fields[1], *values[:3])
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path, problems):
    path = need(path, "activity file")
    activity = {}
    tail = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if tail is not None:
            tail.append(line)
            continue
        match = ACTIVITY.match(line)
        if match:
            try:
                rate, duty = float(match[2]), float(match[3])
            except ValueError:
                problems.add("activity", f"{path} line {number}: unparsed: {line[:120]}")
                continue
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (rate, duty)
        elif line.startswith("foreach "):
            tail = [line]
        elif line.strip():
            problems.add("activity", f"{path} line {number}: unparsed: {line[:120]}")
    # the setter loop that applies the table closes the file
    if tail is not None:
        text = "\n".join(tail)
        if text.count("{") != text.count("}"):
            problems.add("activity", f"{path}: the closing loop has unbalanced braces")
    return activity


def read_report(path):
    path = need(path, "sign-off report")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        raise Failure(f"{path}: no figures ({error})")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in names}


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=#])
""", re.S | re.X)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path} line {line}: unparsed text: {text[position:position + 60]!r}")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}


def read_netlist(path):
    path = need(path, "netlist")
    stream = list(tokens(path.read_text(), path))
    netlist = Netlist()
    index = 0
    modules = 0

    def peek():
        return stream[index] if index < len(stream) else (None, None)

    def take(value=None):
        nonlocal index
        if index >= len(stream):
            raise Failure(f"{path}: ends in the middle of a statement")
        token = stream[index]
        if value is not None and token[1] != value:
            raise Failure(f"{path}: expected '{value}', found '{token[1]}' (token {index})")
        index += 1
        return token

    def bits(name):
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = 1 if high < low else -1
            return [(name, bit) for bit in range(high, low + step, step)]
        return [(name, None)]

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            items = []
            while True:
                items += expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return items
        if kind == "constant":
            take()
            return [("constant", value)]
        if kind == "name":
            take()
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                if peek()[1] == ":":
                    take(":")
                    low = int(take()[1])
                    take("]")
                    step = 1 if high < low else -1
                    return [(value, bit) for bit in range(high, low + step, step)]
                take("]")
                return [(value, high)]
            return bits(value)
        if value == ")":
            return []
        raise Failure(f"{path}: unreadable connection at '{value}' (token {index})")

    while index < len(stream):
        kind, value = take()
        if value == "module":
            modules += 1
            if modules > 1:
                raise Failure(f"{path}: more than one module; only a flat netlist is read")
            while take()[1] != ";":
                pass
        elif value == "endmodule":
            continue
        elif value in ("input", "output", "inout", "wire"):
            vector = None
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                vector = (high, low)
            while True:
                name = take()[1]
                if vector:
                    netlist.vectors[name] = vector
                if value != "wire":
                    netlist.ports[name] = value
                if take()[1] == ";":
                    break
        elif value == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif kind == "name":
            cell = value
            if peek()[1] == "#":
                raise Failure(f"{path}: parameterised instance of {cell}")
            name = take()[1]
            take("(")
            connections = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                connections[pin] = expression()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            if name in netlist.instances:
                raise Failure(f"{path}: instance {name} declared twice")
            netlist.instances[name] = (cell, connections)
        else:
            raise Failure(f"{path}: unexpected '{value}' (token {index - 1})")
    if modules != 1:
        raise Failure(f"{path}: no module")
    return netlist


def resolve(netlist, net):
    seen = set()
    while net in netlist.aliases and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net


# clock network

def trace_clock(netlist, cells, kinds, problems):
    """Cells that carry a clock from the clock ports to register and macro clock pins."""
    loads = defaultdict(list)
    outputs = {}
    for name, (cell_name, connections) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin_name, nets in connections.items():
            pin = cell.pins.get(pin_name)
            if pin is None:
                problems.add("netlist", f"netlist: instance {name} of {cell_name} connects pin {pin_name}, "
                                        "which its view does not have")
                continue
            nets = [resolve(netlist, net) for net in nets]
            if pin.direction == "output":
                outputs.setdefault(name, []).extend(nets)
            elif pin.direction in ("input", "inout"):
                for net in nets:
                    loads[net].append((name, pin_name))

    for port in CLOCK_PORTS:
        if netlist.ports.get(port) != "input" or port in netlist.vectors:
            raise Failure(f"netlist: no clock input port {port}")
    front = [resolve(netlist, (port, None)) for port in CLOCK_PORTS]
    followed = {}
    carried = set()
    sinks = {"register": set(), "macro": set()}
    other = set()
    visited = set()
    while front:
        net = front.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin_name in loads.get(net, []):
            cell_name = netlist.instances[name][0]
            kind = kinds[cell_name]
            pin = cells[cell_name].pins[pin_name]
            if kind in ("buffer", "inverter") or (kind == "clock gate" and pin.gate_clock):
                carried.add((name, pin_name))
                if name not in followed:
                    followed[name] = outputs.get(name, [])
                    front.extend(followed[name])
            elif kind in ("register", "macro") and pin.clock:
                sinks[kind].add(name)
            else:
                other.add(f"{name}/{pin_name}")

    # keep only the cells whose fan-out reaches a clock pin
    sink_nets = set()
    for name in sinks["register"] | sinks["macro"]:
        cell_name, connections = netlist.instances[name]
        for pin_name, nets in connections.items():
            if cells[cell_name].pins[pin_name].clock:
                sink_nets.update(resolve(netlist, net) for net in nets)
    reaches = {}

    def reach(name):
        if name not in reaches:
            reaches[name] = False
            reaches[name] = any(net in sink_nets or any(load in carried and reach(load[0]) for load in loads.get(net, []))
                                for net in followed[name])
        return reaches[name]

    tree = {name for name in followed if reach(name)}
    return tree, sinks, other, set(followed) - tree


# breakdown

def part_power():
    return {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "count": 0}


def breakdown(signoff, limits, netlist_path, library_cache):
    problems = Problems()
    report = read_report(signoff / "report.json")
    macro_mw = read_macro_mw(limits)
    cells, macro_cells = read_cells(signoff, library_cache)
    rows = read_instances(signoff / "power" / "instances.tsv", problems)
    activity = read_activity(signoff / "activity" / "activity.tcl", problems)
    netlist = read_netlist(netlist_path)

    kinds = {}
    for name, cell in cells.items():
        kinds[name] = "macro" if name in macro_cells else cell_kind(cell)

    # instances of the netlist against those of the power table
    for name, (cell_name, _) in netlist.instances.items():
        if cell_name not in cells:
            if not cell_name.startswith(PHYSICAL_PREFIXES):
                problems.add("kind", f"instance {name}: cell {cell_name} has no view and is not a physical-only cell")
            continue
        if name not in rows:
            problems.add("rows", f"instance {name} of the netlist has no row in instances.tsv")
        elif rows[name][0] != cell_name:
            problems.add("rows", f"instance {name} is {cell_name} in the netlist and {rows[name][0]} in instances.tsv")
    physical = Counter()
    for name, (cell_name, internal, switching, leakage) in rows.items():
        if cell_name not in cells:
            if cell_name.startswith(PHYSICAL_PREFIXES) and internal == switching == leakage == 0:
                physical[cell_name] += 1
            else:
                problems.add("kind", f"instance {name}: unknown cell kind {cell_name}")
            continue
        if kinds[cell_name] is None:
            problems.add("kind", f"instance {name}: unknown cell kind {cell_name} (its view fits no class)")
        elif name not in netlist.instances:
            problems.add("rows", f"instance {name} of instances.tsv is not in the netlist")

    tree, sinks, other_loads, dropped = trace_clock(netlist, cells, kinds, problems)
    macro_instances = {name: cell for name, (cell, _) in netlist.instances.items() if kinds.get(cell) == "macro"}
    for name in sorted(set(macro_instances) - sinks["macro"]):
        problems.add("clock", f"macro {name}: its clock pin is not reached from {', '.join(CLOCK_PORTS)}")

    # macros
    fixed = 0.0
    for name, cell_name in macro_instances.items():
        if cell_name not in macro_mw:
            problems.add("limits", f"{limits}: no [power] macro_mw.{cell_name} for macro {name}")
        else:
            fixed += macro_mw[cell_name]
    clock_pins = part_power()
    data_pins = part_power()
    macro_leakage = part_power()
    rates = []
    energies = {}
    for name, cell_name in sorted(macro_instances.items()):
        if cell_name not in energies:
            energies[cell_name] = clock_pin_energy(macro_cells[cell_name])
        clock_watts = 0.0
        for pin_name, (energy, _) in energies[cell_name].items():
            key = f"{name}.{pin_name}"
            if key not in activity:
                problems.add("activity", f"no activity for macro clock pin {key}")
                continue
            rate = activity[key][0]
            rates.append(rate)
            clock_watts += energy * rate
        if name not in rows:
            continue
        _, internal, switching, leakage = rows[name]
        if clock_watts > internal * (1 + 1e-6) + 1e-12:
            problems.add("macro", f"macro {name}: clock pin power {clock_watts * 1e3:.4f} mW exceeds its internal "
                                  f"power {internal * 1e3:.4f} mW")
        clock_pins["internal"] += clock_watts
        data_pins["internal"] += internal - clock_watts
        data_pins["switching"] += switching
        macro_leakage["leakage"] += leakage
        for part in (clock_pins, data_pins, macro_leakage):
            part["count"] += 1

    # cells by class
    classes = {"clock tree": part_power(), "registers": part_power(), "combinational logic": part_power()}
    tree_kinds = Counter()
    gates_off_tree = 0
    dropped_watts = 0.0
    for name, (cell_name, internal, switching, leakage) in rows.items():
        kind = kinds.get(cell_name)
        if kind in (None, "macro"):
            continue
        if name in tree:
            part = classes["clock tree"]
            tree_kinds[kind] += 1
        elif kind == "register":
            part = classes["registers"]
        else:
            part = classes["combinational logic"]
            gates_off_tree += kind == "clock gate"
            if name in dropped:
                dropped_watts += internal + switching + leakage
        part["internal"] += internal
        part["switching"] += switching
        part["leakage"] += leakage
        part["count"] += 1

    if CORE_CLOCK not in activity:
        problems.add("activity", f"no activity for the core clock port {CORE_CLOCK}")
        frequency = None
    else:
        frequency = activity[CORE_CLOCK][0] / 2

    watts_total = sum(row[1] + row[2] + row[3] for row in rows.values())
    total = watts_total * 1e3 + fixed
    if abs(total - report["power_mw"]) > TOLERANCE_MW:
        problems.add("total", f"total {total:.3f} mW differs from report.json's power_mw {report['power_mw']:.3f} mW "
                              f"by {total - report['power_mw']:+.3f} mW (more than {TOLERANCE_MW} mW)")

    return {
        "signoff": signoff, "report": report, "problems": problems, "fixed": fixed, "macro_count": len(macro_instances),
        "macro_cells": Counter(macro_instances.values()), "macro_mw": macro_mw, "energies": energies,
        "clock_pins": clock_pins, "data_pins": data_pins, "macro_leakage": macro_leakage, "classes": classes,
        "rates": rates, "frequency": frequency, "total": total, "tree_kinds": tree_kinds, "sinks": sinks,
        "registers": sum(1 for cell, _ in netlist.instances.values() if kinds.get(cell) == "register"),
        "other_loads": other_loads, "dropped": dropped, "dropped_watts": dropped_watts,
        "gates_off_tree": gates_off_tree, "physical": physical,
    }


def rows_of(result):
    """Table rows in mW: (label, internal, switching, leakage, total), None where a column does not apply."""
    mw = 1e3
    classes = result["classes"]
    rows = [("fixed macro power (limits)", None, None, None, result["fixed"])]
    clock_pins = result["clock_pins"]["internal"] * mw
    rows.append(("macro clock pins", clock_pins, None, None, clock_pins))
    data = result["data_pins"]
    rows.append(("macro data pins", data["internal"] * mw, data["switching"] * mw, None,
                 (data["internal"] + data["switching"]) * mw))
    leakage = result["macro_leakage"]["leakage"] * mw
    rows.append(("macro leakage", None, None, leakage, leakage))
    for label, part in classes.items():
        rows.append((label, part["internal"] * mw, part["switching"] * mw, None,
                     (part["internal"] + part["switching"]) * mw))
    cell_leakage = sum(part["leakage"] for part in classes.values()) * mw
    rows.append(("cell leakage", None, None, cell_leakage, cell_leakage))
    internal = sum(row[1] or 0 for row in rows)
    switching = sum(row[2] or 0 for row in rows)
    leakages = sum(row[3] or 0 for row in rows)
    rows.append(("total", internal, switching, leakages, internal + switching + leakages + result["fixed"]))
    return rows


def number(value, width=11):
    return f"{'-':>{width}}" if value is None else f"{value:>{width}.3f}"


def macros_per_cycle(result):
    if not result["frequency"]:
        return None
    return sum(result["rates"]) / (2 * result["frequency"])


def table(result):
    report = result["report"]
    mw = 1e3
    lines = [f"Power at TT on the workload by part, {result['signoff']} (mW)", ""]
    lines.append(f"{'part':<28}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}")
    for label, *values in rows_of(result):
        if label == "total":
            lines.append("-" * 72)
        lines.append(f"{label:<28}" + "".join(number(value) for value in values))
    lines += ["",
              "The clock tree, registers and combinational logic rows are internal + switching only; the",
              "leakage of those cells is the cell leakage row, and the macros' the macro leakage row.",
              "The fixed macro power is the limits' figure a macro, in the total only.", ""]

    mix = ", ".join(f"{count} {cell} at {result['macro_mw'].get(cell, 0):g} mW"
                    for cell, count in sorted(result["macro_cells"].items()))
    lines.append(f"fixed macro power: {result['macro_count']} macros, {mix}")
    for cell, pins in sorted(result["energies"].items()):
        for pin, (_, edges) in pins.items():
            lines.append(f"macro clock pins: {cell}/{pin} takes {edges[0] * 1e12:.4g} pJ a rise and "
                         f"{edges[1] * 1e12:.4g} pJ a fall")
    average = macros_per_cycle(result)
    lines.append(f"macro clock pins: {len(result['rates'])} pins, {sum(result['rates']) / 1e9:.3f} G transitions/s in "
                 f"all; core clock {result['frequency'] / 1e9:.4f} GHz; {average:.2f} macros clocked per cycle "
                 "on average")
    own = result["total"] - result["fixed"]
    clock_pins = result["clock_pins"]["internal"] * mw
    lines.append(f"design's own part (total - fixed macro power): {own:.3f} mW")
    lines.append(f"macro clock pins' share: {100 * clock_pins / result['total']:.1f}% of the total, "
                 f"{100 * clock_pins / own:.1f}% of the design's own part")

    kinds = result["tree_kinds"]
    lines.append(f"clock tree: {sum(kinds.values())} cells ({kinds['buffer']} buffers, {kinds['inverter']} inverters, "
                 f"{kinds['clock gate']} clock gates) from {', '.join(CLOCK_PORTS)} to "
                 f"{len(result['sinks']['register'])} of {result['registers']} register clock pins and "
                 f"{len(result['sinks']['macro'])} macro clock pins")
    dropped = result["dropped"]
    if dropped:
        names = ", ".join(sorted(dropped)[:5]) + (", ..." if len(dropped) > 5 else "")
        lines.append(f"clock tree: {len(dropped)} cells on a clock net reach no clock pin and count as "
                     f"combinational logic, {result['dropped_watts'] * mw:.4f} mW in all ({names})")
    if result["other_loads"]:
        names = ", ".join(sorted(result["other_loads"])[:5])
        lines.append(f"clock tree: a clock also reaches {len(result['other_loads'])} pins that are not clock pins "
                     f"({names})")
    if result["gates_off_tree"]:
        lines.append(f"combinational logic: includes {result['gates_off_tree']} clock gates off the clock tree")
    leakages = ", ".join(f"{label} {part['leakage'] * mw:.3f}" for label, part in result["classes"].items())
    lines.append(f"cell leakage by class (mW): {leakages}")
    counts = ", ".join(f"{label} {part['count']}" for label, part in result["classes"].items())
    lines.append(f"cells by class: {counts}; {sum(result['physical'].values())} physical-only cells without power")
    lines.append(f"total {result['total']:.3f} mW, report.json's power_mw {report['power_mw']:.3f} mW: "
                 f"{result['total'] - report['power_mw']:+.4f} mW")
    lines.append("")

    classes = result["classes"]

    def whole(part):
        return sum(part[key] for key in ("internal", "switching", "leakage")) * mw

    macros = result["fixed"] + whole(result["clock_pins"]) + whole(result["data_pins"]) + whole(result["macro_leakage"])
    groups = [("clock", "clock_power_mw", whole(classes["clock tree"]), "clock tree and its leakage"),
              ("sequential", "sequential_power_mw", whole(classes["registers"]), "registers and their leakage"),
              ("combinational", "combinational_power_mw", whole(classes["combinational logic"]),
               "combinational logic and its leakage"),
              ("macro", "macro_power_mw", macros, "fixed macro power and the three macro rows")]
    lines.append("OpenSTA's groups in report.json against these rows (mW)")
    lines.append(f"{'group':<16}{'report.json':>12}{'here':>10}{'difference':>12}  rows")
    for group, key, value, label in groups:
        lines.append(f"{group:<16}{report[key]:>12.3f}{value:>10.3f}{value - report[key]:>+12.3f}  {label}")
    return lines


def comparison(before, after):
    lines = [f"Comparison (mW): before {before['signoff']}, after {after['signoff']}", ""]
    lines.append(f"{'part':<28}{'before':>11}{'after':>11}{'difference':>12}{'change':>9}")
    for (label, *first), (_, *second) in zip(rows_of(before), rows_of(after)):
        if label == "total":
            lines.append("-" * 71)
        change = f"{100 * (second[3] - first[3]) / first[3]:+.1f}%" if first[3] else "-"
        lines.append(f"{label:<28}{first[3]:>11.3f}{second[3]:>11.3f}{second[3] - first[3]:>+12.3f}{change:>9}")
    own = [result["total"] - result["fixed"] for result in (before, after)]
    lines.append(f"{'design own part':<28}{own[0]:>11.3f}{own[1]:>11.3f}{own[1] - own[0]:>+12.3f}"
                 f"{100 * (own[1] - own[0]) / own[0]:>+8.1f}%")
    averages = [macros_per_cycle(result) for result in (before, after)]
    lines.append(f"{'macros clocked per cycle':<28}{averages[0]:>11.2f}{averages[1]:>11.2f}"
                 f"{averages[1] - averages[0]:>+12.2f}")
    return lines


def run(arguments):
    library_cache = {}
    runs = [(arguments.signoff, arguments.limits, arguments.netlist)]
    if arguments.against:
        if not arguments.against_netlist:
            raise Failure("--against needs --against-netlist, the final netlist of the second run")
        runs.append((arguments.against, arguments.against_limits or arguments.limits, arguments.against_netlist))
    lines = []
    results = []
    failed = False
    for signoff, limits, netlist in runs:
        if not signoff.is_dir():
            raise Failure(f"missing sign-off output folder: {signoff}")
        result = breakdown(signoff, limits, netlist, library_cache)
        problems = result["problems"].summary()
        if problems:
            lines += [f"ERROR {message}" for message in problems]
            lines.append(f"POWER BREAKDOWN FAIL: {signoff}: {sum(result['problems'].counts.values())} problems")
            failed = True
            continue
        lines += table(result) + [""]
        results.append(result)
    if len(results) == 2:
        lines += comparison(*results)
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off output folder, build/signoff/NAME")
    parser.add_argument("--limits", type=Path, required=True,
                        help="limits file, or the sign-off configuration that includes it")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of the layout signed off")
    parser.add_argument("--against", type=Path, help="a second sign-off output folder, compared with the first")
    parser.add_argument("--against-limits", type=Path, help="limits of the second run (default: --limits)")
    parser.add_argument("--against-netlist", type=Path, help="final netlist of the second run")
    parser.add_argument("--output", type=Path, help="also write the table to this file")
    arguments = parser.parse_args()

    try:
        lines, failed = run(arguments)
    except Failure as error:
        lines, failed = [f"ERROR {error}", "POWER BREAKDOWN FAIL"], True
    print("\n".join(lines))
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
