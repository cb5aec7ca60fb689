"""Gate netlist of the routed block, with each cell's function from the kit's Liberty, and a
bit-parallel simulator: registers, macros and inputs take random values, and every net gets a
signature from which its function can be recognised."""

import collections
import gzip
import random
import re
import zlib
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_liberty(paths):
    """Cell name -> {output pin: function text}, and the set of sequential cells."""
    functions, sequential = {}, set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            if re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body):
                sequential.add(name)
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                func = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if func and re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins[pin.group(1)] = func.group(1)
            functions[name] = pins
    return functions, sequential


def compile_function(text):
    """Liberty function text -> Python expression over pin names (bit vectors, inverted by mask)."""
    if text.strip() in ("0", "1"):
        return None, int(text.strip())
    expr = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z(~]", expr):
        raise ValueError(f"function '{text}' has an operator this reader does not know")
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expr)))
    return compile(expr, text, "eval"), pins


class Netlist:
    def __init__(self, verilog, liberty_paths):
        self.functions, self.sequential = read_liberty(liberty_paths)
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs, self.outputs = set(), set()
        text = Path(verilog).read_text()
        header_end = text.index(");") + 2
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]+\]\s*)?([^;]+);", text, re.M):
            for width_name in names.split(","):
                (self.inputs if kind == "input" else self.outputs).add(width_name.strip())
        body = text[header_end:]
        cell_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        pin_re = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.$']+)?\s*\)")
        for match in cell_re.finditer(body):
            kind, name, conns = match.groups()
            if kind in ("wire", "input", "output", "assign", "module", "endmodule"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin in pin_re.finditer(conns):
                net = (pin.group(2) or "").strip()
                net = net[1:] if net.startswith("\\") else net
                if not net:
                    continue
                pins[pin.group(1)] = net
                if pin.group(1) in OUTPUT_PINS or kind.startswith("fakeram") and pin.group(1).startswith("rd_out"):
                    self.driver[net] = (name, pin.group(1))
                else:
                    self.loads[net].append((name, pin.group(1)))
            self.cells[name] = (kind, pins)
        if not self.cells:
            raise SystemExit(f"{verilog}: no cells read")
        self._compiled = {}

    def is_source(self, cell):
        kind = self.cells[cell][0]
        return kind in self.sequential or kind not in self.functions

    def register_output(self, register):
        """The net of a register's QN (or Q) by its RTL name, and whether it is inverted."""
        for suffix in ("$_DFF_P_", "$_DFFE_PP_", "$_SDFF_PP0_", "$_SDFFE_PP0P_"):
            name = register + suffix
            if name in self.cells:
                break
        else:
            candidates = [c for c in self.cells if c.split("$")[0] == register]
            if len(candidates) != 1:
                raise SystemExit(f"register {register}: {len(candidates)} cells carry its name")
            name = candidates[0]
        pins = self.cells[name][1]
        if "QN" in pins:
            return pins["QN"], True
        if "Q" in pins:
            return pins["Q"], False
        raise SystemExit(f"register {register} ({name}) has no connected output")

    def simulate(self, width, seed):
        """Signature of every net over `width` random patterns."""
        # Each source's patterns follow from its name alone, so that two netlists with the same
        # registers, macros and ports see the same patterns
        def patterns(name):
            return random.Random(zlib.crc32(name.encode()) ^ seed).getrandbits(width)

        rng = random.Random(seed)
        mask = (1 << width) - 1
        value = {}
        order = self._order()
        for cell in order["sources"]:
            for pin, net in self.cells[cell][1].items():
                if (cell, pin) in order["source_outputs"]:
                    value[net] = patterns(cell.split("$")[0] + "/" + pin)
        for cell in order["logic"]:
            kind, pins = self.cells[cell]
            for out, func in self.functions[kind].items():
                if out not in pins:
                    continue
                code, arg = self._compiled.setdefault((kind, out), compile_function(func))
                if code is None:
                    value[pins[out]] = mask if arg else 0
                    continue
                env = {}
                for name in arg:
                    net = pins.get(name)
                    if net is None:
                        raise SystemExit(f"{cell} ({kind}): input {name} is open")
                    env[name] = value.get(net, 0) if net in value else self._undriven(net, value, rng, width)
                value[pins[out]] = eval(code, {}, env) & mask
        return value

    def port_value(self, port, values):
        """The patterns of an input port, as simulate gave them."""
        if port not in values:
            raise SystemExit(f"input {port} has no value: no cell reads it")
        return values[port]

    def _undriven(self, net, value, rng, width):
        # an input port, or a net that nothing drives
        value[net] = random.Random(zlib.crc32(net.encode())).getrandbits(width)
        return value[net]

    def _order(self):
        if hasattr(self, "_order_cache"):
            return self._order_cache
        sources, source_outputs, logic = [], set(), []
        indegree, users = {}, collections.defaultdict(list)
        for cell, (kind, pins) in self.cells.items():
            if self.is_source(cell):
                sources.append(cell)
                for pin in pins:
                    if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                        source_outputs.add((cell, pin))
                continue
            count = 0
            for pin, net in pins.items():
                if pin in self.functions[kind]:
                    continue
                drv = self.driver.get(net)
                if drv and not self.is_source(drv[0]):
                    count += 1
                    users[drv[0]].append(cell)
            indegree[cell] = count
        ready = collections.deque(c for c, n in indegree.items() if n == 0)
        while ready:
            cell = ready.popleft()
            logic.append(cell)
            for user in users[cell]:
                indegree[user] -= 1
                if indegree[user] == 0:
                    ready.append(user)
        if len(logic) != len(indegree):
            raise SystemExit(f"combinational loop: {len(indegree) - len(logic)} cells not ordered")
        self._order_cache = {"sources": sources, "source_outputs": source_outputs, "logic": logic}
        return self._order_cache

    def fanout_registers(self, cell, limit=20000):
        """Registers, macros and output ports that a cell's outputs reach through logic, by the
        input pin reached (register name without the cell suffix)."""
        reached, seen = set(), set()
        kind, pins = self.cells[cell]
        stack = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > limit:
                raise SystemExit(f"fan-out of {cell} exceeds {limit} nets")
            if net in self.outputs:
                reached.add(("port", net))
            for load, pin in self.loads.get(net, []):
                if self.is_source(load):
                    reached.add((load.split("$")[0], pin))
                else:
                    stack.extend(n for p, n in self.cells[load][1].items() if p in OUTPUT_PINS)
        return reached
