#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : scan chain structure and shift simulation
# ============================================================================

import argparse
import fnmatch
import json
import os
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SRAM_MODEL = ROOT / "tb/models/fakeram_256x128.sv"
PARTITIONS = ("pgp_dim", "pgp_buf")

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

SYNC_FIRST_STAGE = "*first_stage*"
SHIFT_MARGIN = 100


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|([(){}\[\]:;,.=#])|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}

    def bits(self, name):
        """Bits of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def root(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit


def constant_bits(text):
    width, value = text.lower().split("'")
    base, digits = value[0], value[1:].replace("_", "")
    if base == "s":
        base, digits = digits[0], digits[1:]
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [] if not digits.strip("0") else list(bin(int(digits, 16))[2:])
        if "x" in digits or "z" in digits:
            raise CheckError(f"unknown hex constant {text}")
    elif base == "d":
        bits = list(bin(int(digits))[2:])
    else:
        raise CheckError(f"constant {text} not read")
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def tokens(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and PHYSICAL_ONLY.match(words[0]):
                continue
            lines.append(line)
    text = re.sub(r"/\*.*?\*/", " ", "".join(lines), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark, other = match.groups()
        if other:
            raise CheckError(f"{path}: unexpected text '{other}'")
        yield escaped or name or constant or number or mark, bool(escaped or name)


def read_netlist(path, modules=None):
    """Modules of a structural netlist, fill and tap cells left out."""
    modules = {} if modules is None else modules
    stream = list(tokens(path))
    position = 0

    def peek():
        return stream[position][0] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise CheckError(f"{path}: ends early")
        word = stream[position][0]
        if expected is not None and word != expected:
            raise CheckError(f"{path}: expected '{expected}' near token {position}, found '{word}'")
        position += 1
        return word

    def expression(module):
        word = take()
        if word == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                second = int(take())
                take("]")
                step = -1 if first >= second else 1
                return [f"{word}[{index}]" for index in range(first, second + step, step)]
            take("]")
            return [f"{word}[{first}]"]
        return module.bits(word)

    while position < len(stream):
        take("module")
        module = Module(take())
        take("(")
        while peek() != ")":
            word = take()
            if word != ",":
                module.ports.append(word)
        take(")")
        take(";")
        instances = []
        assigns = []
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    span = (msb, lsb)
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.direction[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
                assigns += zip(left, right)
            else:
                cell = word
                if peek() == "#":
                    raise CheckError(f"{path}: parameters on instance of {cell}")
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                instances.append((name, cell, pins))
        take("endmodule")
        for left, right in assigns:
            module.parent[left] = right
        for name, cell, pins in instances:
            module.instances[name] = (cell, {pin: [module.root(bit) for bit in bits] for pin, bits in pins.items()})
        modules[module.name] = module
    return modules


class Design:
    """A netlist and the partitions that it instantiates."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.drivers = {}
        self.loads = {}

    def port_bits(self, cell, pin, width):
        child = self.modules.get(cell)
        if child is None:
            if width == 1:
                return [pin]
            return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        bits = child.bits(pin)
        if len(bits) != width:
            raise CheckError(f"{cell}.{pin}: {width} bits connected to {len(bits)}")
        return bits

    def is_output(self, cell, pin):
        child = self.modules.get(cell)
        if child is not None:
            return child.direction.get(pin) == "output"
        return pin in OUTPUT_PINS

    def index(self, name):
        if name in self.drivers:
            return
        module = self.modules[name]
        drivers, loads = {}, {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    drivers[module.root(bit)] = ("port", bit)
        for instance, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                output = self.is_output(cell, pin)
                for bit, port_bit in zip(bits, self.port_bits(cell, pin, len(bits))):
                    if output:
                        if bit in drivers:
                            raise CheckError(f"{name}: net {bit} has two drivers")
                        drivers[bit] = (instance, port_bit)
                    else:
                        loads.setdefault(bit, []).append((instance, port_bit))
        self.drivers[name] = drivers
        self.loads[name] = loads

    def driver(self, name, bit):
        self.index(name)
        bit = self.modules[name].root(bit)
        if bit.startswith("1'b"):
            return ("constant", bit)
        if bit not in self.drivers[name]:
            raise CheckError(f"{name}: net {bit} has no driver")
        return self.drivers[name][bit]

    def pin_net(self, name, instance, port_bit):
        cell, pins = self.modules[name].instances[instance]
        pin = port_bit.split("[")[0]
        bits = pins.get(pin)
        if bits is None:
            raise CheckError(f"{name}: {instance} has no pin {pin}")
        for bit, candidate in zip(bits, self.port_bits(cell, pin, len(bits))):
            if candidate == port_bit:
                return bit
        raise CheckError(f"{name}: {instance} has no pin {port_bit}")


# ----------------------------------------------------------------------------
# Chain and clock tracing
# ----------------------------------------------------------------------------

def trace_chain(design, name, bit, prefix=""):
    """Flops from a scan output back to its scan input port, and the inversions."""
    flops, inversions = [], 0
    while True:
        kind, pin = design.driver(name, bit)
        if kind == "port":
            return pin, flops, inversions
        if kind == "constant":
            raise CheckError(f"chain tied to {pin} in {prefix or name + '/'} after {len(flops)} flops")
        instance = kind
        cell, _ = design.modules[name].instances[instance]
        if BUFFER.match(cell):
            bit = design.pin_net(name, instance, "A")
        elif INVERTER.match(cell):
            inversions += 1
            bit = design.pin_net(name, instance, "A")
        elif SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(prefix + instance)
            inversions += 1
            bit = design.pin_net(name, instance, "SI")
        elif cell in design.modules:
            scan_in, inner, inner_inversions = trace_chain(design, cell, pin, f"{prefix}{instance}/")
            flops += inner
            inversions += inner_inversions
            bit = design.pin_net(name, instance, scan_in)
        else:
            raise CheckError(f"chain broken at {prefix}{instance} ({cell}) pin {pin}")


def trace_clock(design, name, bit, cache):
    """The clock port of this level that drives a net."""
    key = (name, bit)
    if key in cache:
        return cache[key]
    path = []
    while True:
        kind, pin = design.driver(name, bit)
        if kind == "port":
            root = pin
            break
        if kind == "constant":
            root = pin
            break
        cell, _ = design.modules[name].instances[kind]
        path.append((name, bit))
        if BUFFER.match(cell) or INVERTER.match(cell):
            bit = design.pin_net(name, kind, "A")
        elif CLOCK_GATE.match(cell):
            bit = design.pin_net(name, kind, "CLK")
        else:
            root = f"logic:{kind}"
            break
        if (name, bit) in cache:
            root = cache[(name, bit)]
            break
    for step in path:
        cache[step] = root
    cache[key] = root
    return root


def flop_clock(design, hierarchical, cache):
    """Clock port of the top that drives a flop, given as INSTANCE/.../FLOP."""
    parts = hierarchical.split("/")
    names = [design.top]
    for instance in parts[:-1]:
        cell, _ = design.modules[names[-1]].instances[instance]
        names.append(cell)
    module = names[-1]
    clock = trace_clock(design, module, design.pin_net(module, parts[-1], "CLK"), cache)
    for level in range(len(parts) - 2, -1, -1):
        if clock.startswith("logic:") or clock.startswith("1'b"):
            return clock
        clock = trace_clock(design, names[level], design.pin_net(names[level], parts[level], clock), cache)
    return clock


def fanin_flops(design, name, bit, depth=4):
    """Flops that reach a net through at most DEPTH gates."""
    found, frontier = set(), [bit]
    for _ in range(depth + 1):
        following = []
        for net in frontier:
            kind, pin = design.driver(name, net)
            if kind in ("port", "constant"):
                continue
            cell, pins = design.modules[name].instances[kind]
            if FLOP.match(cell):
                found.add(kind)
            elif cell not in design.modules:
                following += [bits[0] for other, bits in pins.items()
                              if other != pin and bits and not design.is_output(cell, other)]
        frontier = following
    return found


def scan_flops(design, name, prefix=""):
    found = []
    for instance, (cell, _) in design.modules[name].instances.items():
        if SCAN_FLOP.match(cell):
            found.append(prefix + instance)
        elif cell in design.modules:
            found += scan_flops(design, cell, f"{prefix}{instance}/")
    return found


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def clean(name):
    return name.replace("\\", "")


def load_level(level, build, netlist=None, chains=None):
    netlist = Path(netlist or build / level / "6_final.v")
    chains = Path(chains or build / level / "scan_chains.json")
    for path in (netlist, chains):
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    modules = read_netlist(netlist)
    if level not in modules:
        raise CheckError(f"{netlist} holds no module {level}")
    files = [netlist]
    for partition in PARTITIONS:
        used = any(cell == partition for cell, _ in modules[level].instances.values())
        if used and partition != level:
            path = build / partition / "6_final.v"
            if not path.is_file():
                raise CheckError(f"missing input {path}")
            read_netlist(path, modules)
            files.append(path)
    with open(chains) as handle:
        plan = json.load(handle)
    if plan.get("level") != level or not plan.get("chains"):
        raise CheckError(f"{chains}: no chains of {level}")
    for chain in plan["chains"]:
        for key in ("index", "scan_in", "scan_out", "clock", "length", "inverting", "flops"):
            if key not in chain:
                raise CheckError(f"{chains}: chain without '{key}'")
        chain["flops"] = [clean(flop) for flop in chain["flops"]]
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"{chains}: chain {chain['index']} length {chain['length']} "
                             f"but {len(chain['flops'])} flops listed")
    return Design(modules, level), plan["chains"], files


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def check_structure(design, chains):
    lines, faults = [], []
    clocks = {}
    chained = set()
    for chain in chains:
        index = chain["index"]
        try:
            scan_in, flops, inversions = trace_chain(design, design.top, chain["scan_out"])
        except CheckError as error:
            faults.append(f"chain {index}: {error}")
            continue
        flops.reverse()
        chained.update(flops)
        if scan_in != chain["scan_in"]:
            faults.append(f"chain {index}: {chain['scan_out']} traces back to {scan_in}, not {chain['scan_in']}")
        if flops != chain["flops"]:
            first = next((n for n, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b),
                         min(len(flops), len(chain["flops"])))
            where = flops[first].split("/")[0] if first < len(flops) and "/" in flops[first] else "own flops"
            same = sorted(flops) == sorted(chain["flops"])
            faults.append(f"chain {index}: netlist order differs from the chain file from flop {first} "
                          f"({where}; {'same' if same else 'different'} set of {len(flops)} flops)")
        inverting = inversions % 2 == 1
        if inverting != chain["inverting"]:
            faults.append(f"chain {index}: netlist polarity {'inverting' if inverting else 'true'}, "
                          f"chain file says {'inverting' if chain['inverting'] else 'true'}")

        domains = {}
        for flop in flops:
            domains.setdefault(flop_clock(design, flop, clocks), []).append(flop)
        if len(domains) > 1:
            counts = ", ".join(f"{clock} {len(members)}" for clock, members in sorted(domains.items()))
            faults.append(f"chain {index}: flops of several clocks ({counts})")
        elif domains and chain["clock"] not in domains:
            faults.append(f"chain {index}: flops on {next(iter(domains))}, chain file says {chain['clock']}")

        for position, flop in enumerate(flops):
            if not fnmatch.fnmatch(flop.split("/")[-1], SYNC_FIRST_STAGE):
                continue
            if position == len(flops) - 1:
                faults.append(f"chain {index}: ends on synchronizer first stage {flop}")
                continue
            following = flops[position + 1]
            parts = following.split("/")
            module = design.top
            for instance in parts[:-1]:
                module = design.modules[module].instances[instance][0]
            sources = fanin_flops(design, module, design.pin_net(module, parts[-1], "D"))
            if flop.split("/")[-1] not in sources:
                faults.append(f"chain {index}: synchronizer first stage {flop} is followed by "
                              f"{following}, which it does not feed")
        lines.append(f"{index:<6} {chain['scan_in']:<12} {chain['scan_out']:<13} "
                     f"{'/'.join(sorted(domains)) or '-':<9} {len(flops):>6} "
                     f"{'yes' if inverting else 'no':>9}")

    unchained = [flop for flop in scan_flops(design, design.top) if flop not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    return lines, faults, len(chained)


# ----------------------------------------------------------------------------
# Shift testbench
# ----------------------------------------------------------------------------

def patterns(chains, cycles, seed):
    generator = random.Random(seed)
    return {chain["index"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}


def write_models(netlists, path):
    """Kit models of the cells in use, other thresholds named after RVT's."""
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and "_ASAP7_75t_" in words[0] and not PHYSICAL_ONLY.match(words[0]):
                    used.add(words[0])
    sources, primitives = {}, {}
    for model in sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = model.read_text()
        for block in re.findall(r"^primitive\b.*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(block.split()[1].split("(")[0], block)
        for block in re.findall(r"^module\b.*?^endmodule", text, flags=re.S | re.M):
            sources[block.split()[1].split("(")[0]] = block
    if not primitives:
        raise CheckError(f"no cell models in {KIT_MODELS}")
    blocks = []
    for cell in sorted(used):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in sources:
            raise CheckError(f"no model for {cell}")
        blocks.append(sources[base].replace(base, cell, 1))
    path.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(list(primitives.values()) + blocks) + "\n")
    return len(used)


def write_netlist_copy(netlist, path):
    """The netlist without fill and tap cells, which have no pins."""
    with open(netlist) as source, open(path, "w") as target:
        for line in source:
            words = line.split(None, 1)
            if words and PHYSICAL_ONLY.match(words[0]):
                continue
            target.write(line)


def write_bench(design, chains, cycles, pattern, path):
    module = design.modules[design.top]
    scan_in_width = len(module.bits("scan_in"))
    scan_out_width = len(module.bits("scan_out"))
    lines = ["// " + "=" * 76,
             "// pgp_scan_tb.sv : scan shift bench, generated",
             "// " + "=" * 76,
             "",
             "`timescale 1ns/1ps",
             "",
             "module pgp_scan_tb;",
             "",
             f"  localparam int CYCLES = {cycles};",
             ""]
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(pattern[chain["index"]]))
        lines.append(f"  localparam logic [CYCLES-1:0] PATTERN_{chain['index']} = {cycles}'b{bits};")
    lines.append("")

    connections = []
    for port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if module.direction[port] == "output":
            lines.append(f"  wire  {width}{port};")
        else:
            lines.append(f"  logic {width}{port};")
        connections.append(f"    .{port}({port})")
    lines += ["",
              f"  {design.top} dut (",
              ",\n".join(connections),
              "  );",
              "",
              "  // clocks start high, so that the first edge is a falling one",
              "  initial begin"]
    clocks = [port for port in module.ports if port.endswith("_clk")]
    for clock in clocks:
        lines.append(f"    {clock} = 1'b1;")
    lines.append("    forever begin")
    lines.append("      #2.5;")
    for clock in clocks:
        lines.append(f"      {clock} = ~{clock};")
    lines += ["    end",
              "  end",
              "",
              "  initial begin"]
    for port in module.ports:
        if module.direction[port] != "input" or port in clocks:
            continue
        if port == "scan_en" or port.endswith("rst_n"):
            lines.append(f"    {port} = '1;")
        elif port == "scan_in":
            lines.append(f"    {port} = 'x;")
        else:
            lines.append(f"    {port} = '0;")
    lines += [f"    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              f"      @(negedge {clocks[0]});",
              "      $display(\"SHIFT %0d %b\", cycle, scan_out);"]
    for chain in chains:
        port = chain["scan_in"]
        lines.append(f"      {port} = PATTERN_{chain['index']}[cycle];")
    lines += ["    end",
              "    $display(\"SHIFT END\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    if scan_in_width != len(chains) or scan_out_width != len(chains):
        raise CheckError(f"{design.top}: {scan_in_width} scan inputs, {scan_out_width} outputs, {len(chains)} chains")
    path.write_text("\n".join(lines))


def judge_shift(log, chains, cycles, pattern, width):
    values = {}
    ended = False
    with open(log) as handle:
        for line in handle:
            if line.startswith("SHIFT END"):
                ended = True
            elif line.startswith("SHIFT "):
                words = line.split()
                if len(words) != 3 or not words[1].isdigit() or len(words[2]) != width \
                        or set(words[2]) - set("01xzXZ"):
                    raise CheckError(f"{log}: line not read: {line.strip()}")
                values[int(words[1])] = words[2].lower()
    if not ended or len(values) != cycles:
        raise CheckError(f"{log}: {len(values)} of {cycles} cycles printed, run did not end")

    lines, faults = [], []
    for chain in chains:
        index = chain["index"]
        bit = int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1))
        seen = [values[cycle][width - 1 - bit] for cycle in range(cycles)]
        known = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        invert = 1 if chain["inverting"] else 0
        mismatches = sum(1 for cycle in range(chain["length"], cycles)
                         if seen[cycle] != str(pattern[index][cycle - chain["length"]] ^ invert))
        compared = cycles - chain["length"]
        state = "pass"
        if known != chain["length"] or mismatches:
            state = "FAIL"
            faults.append(f"chain {index}: first known output at cycle {known}, "
                          f"expected {chain['length']}; {mismatches} of {compared} bits differ")
        lines.append(f"{index:<6} {chain['length']:>6} {str(known):>11} {compared:>9} {mismatches:>10}   {state}")
    return lines, faults


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chains of a level, from its final netlist")
    parser.add_argument("command", choices=["structure", "prepare", "judge"])
    parser.add_argument("level")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--netlist", help="netlist instead of BUILD/LEVEL/6_final.v")
    parser.add_argument("--chains", help="chain file instead of BUILD/LEVEL/scan_chains.json")
    parser.add_argument("--work", help="simulation folder")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = Path(args.build)
    work = Path(args.work or build / "scratch/checks" / f"scan_{args.level}").resolve()
    names = {"structure": "check_scan_chains.txt", "prepare": "check_scan_bench.txt", "judge": "check_scan_shift.txt"}
    report = Path(args.report or build / args.level / "reports" / names[args.command])

    try:
        design, chains, netlists = load_level(args.level, build, args.netlist, args.chains)
        cycles = max(chain["length"] for chain in chains) + SHIFT_MARGIN
        pattern = patterns(chains, cycles, args.seed)

        if args.command == "structure":
            lines, faults, count = check_structure(design, chains)
            header = [f"scan structure of {args.level}: {len(chains)} chains, {count} flops",
                      "",
                      "chain  scan_in      scan_out      clock     length  inverting"]
        elif args.command == "prepare":
            work.mkdir(parents=True, exist_ok=True)
            files = [work / "cells.v"]
            netlists = [netlist.resolve() for netlist in netlists]
            count = write_models(netlists, files[0])
            for netlist in netlists:
                copy = work / f"{netlist.parent.name}.v"
                write_netlist_copy(netlist, copy)
                files.append(copy)
            files.append(SRAM_MODEL)
            files.append(work / "pgp_scan_tb.sv")
            write_bench(design, chains, cycles, pattern, files[-1])
            (work / "files.f").write_text("".join(f"{path}\n" for path in files))
            print(f"scan bench of {args.level}: {len(chains)} chains, {cycles} cycles, "
                  f"{count} cell models, in {work}")
            return 0
        else:
            width = len(design.modules[design.top].bits("scan_out"))
            lines, faults = judge_shift(work / "sim.log", chains, cycles, pattern, width)
            header = [f"scan shift of {args.level}: {len(chains)} chains, {cycles} cycles at 5 ns, seed {args.seed}",
                      "",
                      "chain  length  first_known  compared  mismatches"]
    except (CheckError, OSError, ValueError, KeyError) as error:
        faults, lines, header = [f"error: {error}"], [], [f"scan {args.command} of {args.level}"]

    verdict = "FAIL" if faults else "PASS"
    label = {"structure": "check_scan_chains", "prepare": "check_scan_bench", "judge": "check_scan_shift"}[args.command]
    text = "\n".join(header + lines + [""] + faults + [f"{label}: {args.level} {verdict}"]) + "\n"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
