# ============================================================================
# netlist.py : flat gate netlists, cell functions and signatures
# ============================================================================

import gzip
import hashlib
import re
from pathlib import Path

import numpy as np

WORDS = 32
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI", "scan_in"}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)')
ATTRIBUTE = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]+)"?\s*;')
SEQUENTIAL = re.compile(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = False
        self.code = None

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]


def read_liberty(paths):
    """Cell pins, directions and output functions of the given libraries."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        depth = 0
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    stack.append((kind, name, depth))
                elif cell is not None and stack:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack[-1][0] in ("pin", "bus"):
                        key, value = attribute.groups()
                        if key == "direction":
                            cell.direction[stack[-1][1]] = value.strip()
                        else:
                            cell.function[stack[-1][1]] = value.strip()
                    elif SEQUENTIAL.match(line):
                        cell.sequential = True
                depth += line.count("{") - line.count("}")
                while stack and stack[-1][2] >= depth:
                    if stack.pop()[0] == "cell":
                        cell = None
    return cells


def kit_cell(cells, master):
    """The cell of a master, thresholds other than RVT read from RVT's."""
    if master in cells:
        return cells[master]
    base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
    return cells.get(base)


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
    return eval(f"lambda {', '.join(pins)}: {expression}",
                {"ZERO": np.zeros(WORDS, np.uint64), "ONE": ~np.zeros(WORDS, np.uint64)})


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

TERM = re.compile(r"\\(\S+)|(\d+)'[bB]([01]+)|([A-Za-z_][\w$]*)(?:\s*\[(\d+)(?::(\d+))?\])?|([{},])")
PIN = re.compile(r"\.([\w$]+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.escaped = set()
        self.read()

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, text):
        nets = []
        for escaped, width, value, name, high, low, _ in TERM.findall(text):
            if escaped:
                nets.append(escaped)
                self.escaped.add(escaped)
            elif value:
                nets += [f"const{bit}" for bit in value.rjust(int(width), "0")]
            elif name and high and low:
                step = -1 if int(high) >= int(low) else 1
                nets += [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
            elif name and high:
                nets.append(f"{name}[{high}]")
            elif name:
                nets += self.bits(name)
        return nets

    def read(self):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", self.path.read_text(), flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == "module":
                self.module = statement.split()[1].split("(")[0]
                continue
            if word in ("endmodule", "assign"):
                if word == "assign":
                    raise ValueError(f"{self.path}: assign statements are not handled")
                continue
            declaration = DECLARATION.match(statement)
            if declaration and word in ("input", "output", "inout", "wire"):
                kind, high, low, names = declaration.groups()
                for name in (item.strip() for item in names.split(",")):
                    name = name.lstrip("\\")
                    if high is not None:
                        self.ranges[name] = (int(high), int(low))
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            head, _, body = statement.partition("(")
            words = head.split()
            if len(words) != 2:
                continue
            master, name = words[0], words[1].lstrip("\\")
            if words[1].startswith("\\"):
                self.escaped.add(name)
            instance = Instance(name, master)
            for pin, expression in PIN.findall("(" + body):
                nets = self.expression(expression)
                if len(nets) == 1:
                    instance.pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for index, net in enumerate(nets):
                        instance.pins[f"{pin}[{width - 1 - index}]"] = net
            self.instances[name] = instance

    def connect(self, cells):
        """Drivers and loads of every net, by the cells' pin directions."""
        self.drivers = {}
        self.loads = {}
        for port, kind in self.ports.items():
            for bit in self.bits(port):
                if kind == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in self.instances.values():
            cell = kit_cell(cells, instance.master)
            for pin, net in instance.pins.items():
                way = direction(cell, pin)
                if way == "output":
                    self.drivers[net] = (instance.name, pin)
                elif way == "input":
                    self.loads.setdefault(net, []).append((instance.name, pin))


def direction(cell, pin):
    if cell is None:
        return None
    base = pin.split("[")[0]
    return cell.direction.get(pin) or cell.direction.get(base)


def tcl_name(netlist, name):
    """Name as the database keeps it, in braces for Tcl."""
    if name in netlist.escaped:
        name = name.replace("[", "\\[").replace("]", "\\]")
    return "{" + name + "}"


def register_key(name):
    """Register name without the synthesis suffix ($_SDFF_PP0_ and the like)."""
    return name.split("$")[0]


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

def source_value(key, draw=0):
    text = f"{key}#{draw}" if draw else key
    digest = hashlib.shake_128(text.encode()).digest(8 * WORDS)
    return np.frombuffer(digest, dtype=np.uint64).copy()


class Simulator:
    """Random values on every register, macro and input, logic in between."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.order = []
        self.sources = {}
        self.endpoints = {}
        self.functions = {}
        self.build()

    def is_logic(self, instance):
        cell = kit_cell(self.cells, instance.master)
        return cell is not None and not cell.sequential and bool(cell.function) \
            and all(pin in cell.function for pin in cell.outputs)

    def build(self):
        netlist = self.netlist
        for port, kind in netlist.ports.items():
            for bit in netlist.bits(port):
                if kind == "input":
                    self.sources[bit] = f"port/{bit}"
                else:
                    self.endpoints[f"port/{bit}"] = bit
        logic = []
        for instance in netlist.instances.values():
            cell = kit_cell(self.cells, instance.master)
            if cell is None or not cell.outputs and not cell.inputs:
                continue
            if self.is_logic(instance):
                logic.append(instance)
                continue
            key = register_key(instance.name)
            for pin, net in instance.pins.items():
                way = direction(cell, pin)
                if way == "output":
                    self.sources[net] = f"{key}/{pin}"
                elif way == "input" and pin.split("[")[0] not in CLOCK_PINS | SCAN_PINS:
                    self.endpoints[f"{key}/{pin}"] = net

        # levelize the logic from its inputs
        waiting = {}
        users = {}
        for instance in logic:
            cell = kit_cell(self.cells, instance.master)
            count = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None or net.startswith("const") or net in self.sources:
                    continue
                if netlist.drivers.get(net, (None,))[0] in (None, "port"):
                    continue
                driver = netlist.instances.get(netlist.drivers[net][0])
                if driver is None or not self.is_logic(driver):
                    continue
                users.setdefault(net, []).append(instance)
                count += 1
            waiting[instance.name] = count
        ready = [instance for instance in logic if waiting[instance.name] == 0]
        while ready:
            instance = ready.pop()
            self.order.append(instance)
            cell = kit_cell(self.cells, instance.master)
            for pin in cell.outputs:
                for user in users.get(instance.pins.get(pin), []):
                    waiting[user.name] -= 1
                    if waiting[user.name] == 0:
                        ready.append(user)
        if len(self.order) != len(logic):
            raise ValueError(f"{netlist.path}: combinational loop through "
                             f"{len(logic) - len(self.order)} cells")
        for master in {instance.master for instance in logic}:
            cell = kit_cell(self.cells, master)
            self.functions[master] = {pin: compile_function(cell.function[pin], cell.inputs)
                                      for pin in cell.outputs}

    def run(self, forced=None, draw=0):
        """Values of every net; forced maps a source key or a net to a value.
        Each draw gives other random source values."""
        forced = forced or {}
        values = {"const0": np.zeros(WORDS, np.uint64), "const1": ~np.zeros(WORDS, np.uint64)}
        for net, key in self.sources.items():
            values[net] = forced[key] if key in forced else forced.get(net, source_value(key, draw))
        zero = values["const0"]
        for instance in self.order:
            cell = kit_cell(self.cells, instance.master)
            arguments = [values.get(instance.pins.get(pin), zero) for pin in cell.inputs]
            for pin, function in self.functions[instance.master].items():
                net = instance.pins.get(pin)
                if net is None:
                    continue
                values[net] = forced[net] if net in forced else function(*arguments)
        return values


def signature(value):
    return value.tobytes()


def complement(value):
    return (~value).tobytes()
