"""Readers for the LEF, DEF, netlist and settings files that the checks use."""

import re
import shlex
from collections import Counter
from pathlib import Path


class ReadError(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# LEF

def read_lef(paths):
    """Return (macros, sites): macro name -> dict(width, height, klass, pins); site name -> (width, height)."""
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = {"width": 0.0, "height": 0.0, "klass": "", "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif keyword == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif keyword == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro["width"], macro["height"] = size
                elif site is not None:
                    sites[site] = size
            elif keyword == "CLASS" and macro is not None and pin is None:
                macro["klass"] = " ".join(words[1:]).rstrip(" ;")
            elif keyword == "PIN" and macro is not None:
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER" and pin is not None:
                layer = words[1]
            elif keyword == "RECT" and pin is not None:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)][:4]
                pin["rects"].append((layer, *numbers))
            elif keyword == "END" and len(words) == 2:
                if pin is not None and macro is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in macros:
                    macro = None
                    pin = None
                elif words[1] == site:
                    site = None
            elif keyword == "OBS":
                pin = {"direction": "", "use": "OBS", "rects": []}
    return macros, sites


def cell_area(macros, name):
    macro = macros.get(name)
    if macro is None:
        raise ReadError(f"cell {name} is in no LEF given")
    return macro["width"] * macro["height"]


def is_block(macros, name):
    return macros.get(name, {}).get("klass", "").startswith("BLOCK")


# DEF

def _statements(text):
    """Split a DEF section body into token lists, one a statement."""
    return [chunk.split() for chunk in text.split(";") if chunk.strip()]


def _section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def _connections(words):
    """Pairs (instance, pin) from the '( a b )' groups of a net, up to its first '+'."""
    pairs = []
    index = 0
    while index < len(words) and words[index] != "+":
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            pairs.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return pairs


def _wire_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON"):
            number = layer_number(words[index + 1])
            if number is not None:
                layers.add(words[index + 1])
    return layers


def read_def(path):
    text = Path(path).read_text()
    design = {}

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    design["dbu"] = scale

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise ReadError(f"{path}: no DIEAREA")
    points = [float(value) / scale for value in re.findall(r"-?\d+", die.group(1))]
    xs = points[0::2]
    ys = points[1::2]
    design["die"] = (min(xs), min(ys), max(xs), max(ys))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        _, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale,
                     "count_x": int(count_x), "count_y": int(count_y),
                     "step_x": int(step_x or 0) / scale, "step_y": int(step_y or 0) / scale})
    design["rows"] = rows

    body = _section(text, "COMPONENTS")
    if body is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    components = {}
    for words in _statements(body):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                x = int(words[index + 2]) / scale
                y = int(words[index + 3]) / scale
                orient = words[index + 5]
        components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    design["components"] = components

    body = _section(text, "PINS")
    if body is None:
        raise ReadError(f"{path}: no PINS section")
    pins = {}
    for words in _statements(body):
        if words[0] != "-":
            continue
        pin = {"net": None, "direction": None, "use": "SIGNAL", "special": False,
               "layers": [], "rects": [], "x": None, "y": None, "orient": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "LAYER":
                start = words.index("(", index)
                numbers = [int(words[start + 1]), int(words[start + 2]), int(words[start + 5]), int(words[start + 6])]
                pin["layers"].append(words[index + 1])
                pin["rects"].append(tuple(value / scale for value in numbers))
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["x"] = int(words[index + 2]) / scale
                pin["y"] = int(words[index + 3]) / scale
                pin["orient"] = words[index + 5]
            index += 1
        pins[words[1]] = pin
    design["pins"] = pins

    nets = {}
    body = _section(text, "NETS")
    if body is not None:
        for words in _statements(body):
            if words[0] != "-":
                continue
            nets[words[1]] = {"connections": _connections(words[2:]), "layers": _wire_layers(words)}
    design["nets"] = nets

    supply_layers = set()
    body = _section(text, "SPECIALNETS")
    if body is not None:
        for words in _statements(body):
            supply_layers |= _wire_layers(words)
    design["supply_layers"] = supply_layers

    chains = None
    body = _section(text, "SCANCHAINS")
    if body is not None:
        chains = {}
        for words in _statements(body):
            if words[0] != "-":
                continue
            members = []
            mode = None
            index = 2
            while index < len(words):
                word = words[index]
                if word == "+":
                    mode = words[index + 1]
                    index += 2
                    continue
                if word == "(":
                    index = words.index(")", index) + 1
                    continue
                if mode in ("FLOATING", "ORDERED"):
                    members.append(word)
                index += 1
            chains[words[1]] = members
    design["scan_chains"] = chains
    return design


def placed_box(component, macros):
    """Bounding box in um of a placed component, from its LEF size and orientation."""
    macro = macros.get(component["master"])
    if macro is None:
        raise ReadError(f"cell {component['master']} is in no LEF given")
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def row_box(design, sites):
    """Bounding box of every row, which is the core area."""
    rows = design["rows"]
    if not rows:
        raise ReadError("the DEF has no ROW lines")
    boxes = []
    for row in rows:
        if row["site"] not in sites:
            raise ReadError(f"site {row['site']} is in no LEF given")
        site_width, site_height = sites[row["site"]]
        width = row["count_x"] * (row["step_x"] or site_width) if row["count_x"] > 1 else site_width
        height = row["count_y"] * (row["step_y"] or site_height) if row["count_y"] > 1 else site_height
        boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# Verilog netlist

def netlist_cells(path, known_cells, top=None):
    """Count every leaf cell of a structural netlist, with submodules expanded; known_cells None takes any."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[#(;](.*?)\bendmodule\b", text, re.S):
        instances = Counter()
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*(\\?[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\(", statement, re.S)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1", "tri"):
                instances[found.group(1)] += 1
        modules[match.group(1)] = instances
    if not modules:
        raise ReadError(f"{path}: no module found")
    if top is None:
        used = {name for instances in modules.values() for name in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ReadError(f"{path}: cannot tell the top module among {sorted(tops)}")
        top = tops[0]
    if top not in modules:
        raise ReadError(f"{path}: no module {top}")

    totals = Counter()

    def expand(name, factor):
        for cell, count in modules[name].items():
            if cell in modules:
                expand(cell, factor * count)
            elif known_cells is None or cell in known_cells:
                totals[cell] += factor * count
            else:
                raise ReadError(f"{path}: {name} instantiates {cell}, which is neither a module nor a LEF cell")

    expand(top, 1)
    return totals


# flow settings

def read_settings(paths):
    """Variables of make ('export NAME ?= VALUE') or Tcl ('set NAME VALUE', 'set ::env(NAME) VALUE') files."""
    values = {}
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            make_line = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?|:|\+)?=\s*(.*)$", line)
            tcl_line = re.match(r"set\s+(?:::env\(|env\()?([A-Za-z_][A-Za-z0-9_]*)\)?\s+(.*)$", line)
            if make_line:
                values[make_line.group(1)] = make_line.group(2).strip()
            elif tcl_line:
                value = tcl_line.group(2).strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                elif value.startswith('"'):
                    value = " ".join(shlex.split(value))
                values[tcl_line.group(1)] = value
    return values


# spares that an ECO used

USED_SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\w+)$")


def read_used_spares(path):
    """Spares listed as used: instance -> (cluster, distance_um, role), from '<instance> <cluster> <distance_um> <role>' lines."""
    used = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        where = f"{path}:{number}"
        if len(words) != 4:
            raise ReadError(f"{where}: '{line.strip()}' is not '<instance> <cluster> <distance_um> <role>'")
        name, cluster, distance, role = words
        match = USED_SPARE_NAME.match(name)
        if not match or match.group(2) == "tie":
            raise ReadError(f"{where}: {name} is not the name of a spare gate or flop")
        if not cluster.isdigit() or int(cluster) != int(match.group(1)):
            raise ReadError(f"{where}: cluster '{cluster}' does not match {name}")
        try:
            distance_um = float(distance)
        except ValueError:
            raise ReadError(f"{where}: distance '{distance}' is not a number") from None
        if not distance_um >= 0.0:
            raise ReadError(f"{where}: distance {distance} is negative")
        if name in used:
            raise ReadError(f"{where}: {name} is listed twice")
        used[name] = (int(cluster), distance_um, role)
    return used
