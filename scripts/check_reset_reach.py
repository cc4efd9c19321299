#!/usr/bin/env python3
# ============================================================================
# check_reset_reach.py : reset synchronizer outputs reach only register stages
# ============================================================================
"""Judge where the outputs of the reset synchronizers go in a gate netlist.

A reset synchronizer with asynchronous assertion (a register with an
asynchronous reset, named by --source) changes its output at once when its pin
falls, asynchronously to its clock. A register that reads such an output
through logic, in its next state or as its synchronous reset, can see both
values at one edge, split from the other registers that read it. The rule
judged here: every register that such an output reaches through
combinational cells is a plain register stage of the same clock, whose data
input depends on that output alone (through buffers and inverters). The
registers behind that stage then see the reset only at edges of their own
clock.

The netlist is the synthesized one, before scan flops replace the plain ones.
The check fails on a register reached through other logic or on another
clock, on a partition pin or macro pin reached through logic, on a source
pattern that matches nothing, and on a netlist line that it cannot parse.

Usage: check_reset_reach.py --netlist NET.v --liberty LIB [LIB ...]
                            [--source PATTERN] --report REPORT
"""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

CELL_GROUP = re.compile(r'^\s*cell\s*\(\s*"?([^")]+?)"?\s*\)')
PIN_GROUP = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
SEQUENTIAL = re.compile(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b')
FUNCTION = re.compile(r'^\s*function\s*:\s*"?([^";]+)"?\s*;')


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    """Pin directions, output functions and the sequential flag of each cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL_GROUP.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"dir": {}, "func": {}, "seq": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_GROUP.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if SEQUENTIAL.match(line):
                    cell["seq"] = True
                    continue
                match = DIRECTION.match(line)
                if match and pin is not None:
                    cell["dir"][pin] = match.group(1)
                    continue
                match = FUNCTION.match(line)
                if match and pin is not None:
                    cell["func"][pin] = match.group(1).strip()
    if not cells:
        raise Failure("no cell read from the Liberty files")
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(r'^(' + NAME + r')\s+(' + NAME + r')\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)


def split_nets(text):
    """Nets of one connection: a net, a bit, a constant or a concatenation."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise Failure(f"unparsed concatenation: {text[:80]}")
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    instances = []
    aliases = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        statement = statement.replace("endmodule ", "")
        head = statement.split(" ", 1)[0]
        if head in ("module", "input", "output", "wire", "inout"):
            continue
        if head == "assign":
            match = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement)
            if not match:
                raise Failure(f"unparsed assignment: {statement[:80]}")
            left, right = split_nets(match.group(1)), split_nets(match.group(2))
            if len(left) != len(right):
                raise Failure(f"unparsed assignment: {statement[:80]}")
            aliases.extend(zip(right, left))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"unparsed statement: {statement[:80]}")
        kind, name, body = match.groups()
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            pins[pin] = split_nets(nets)
        instances.append((kind, name.lstrip("\\").strip(), pins))
    if not instances:
        raise Failure(f"no instance read from {path}")
    return instances, aliases


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(instances, aliases, cells, patterns):
    sinks = defaultdict(list)      # net -> [(instance index, pin)]
    drivers = {}                   # net -> (instance index, pin)
    for index, (kind, name, pins) in enumerate(instances):
        cell = cells.get(kind)
        for pin, nets in pins.items():
            way = cell["dir"].get(pin) if cell else "input"
            if cell and way is None:
                raise Failure(f"pin {pin} of {kind} ({name}) not in the Liberty files")
            for net in nets:
                if way == "output":
                    drivers[net] = (index, pin)
                else:
                    sinks[net].append((index, pin))
    for source, target in aliases:
        sinks[source].append((None, target))

    def is_register(kind):
        return kind in cells and cells[kind]["seq"]

    sources = [index for index, (kind, name, pins) in enumerate(instances)
               if is_register(kind) and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if not sources:
        raise Failure(f"no register matches {' '.join(patterns)}")

    lines = []
    failures = 0
    for source in sources:
        kind, name, pins = instances[source]
        clock = pins.get("CLK", [None])[0]
        outputs = [net for pin, nets in pins.items()
                   if cells[kind]["dir"].get(pin) == "output" for net in nets]
        # forward through combinational cells; note whether only buffers and
        # inverters lie between the source and each pin reached
        seen = {}
        stack = [(net, True) for net in outputs]
        reached = []
        while stack:
            net, plain = stack.pop()
            if seen.get(net) is not None and (seen[net] or not plain):
                continue
            seen[net] = plain
            for index, pin in sinks.get(net, []):
                if index is None:
                    stack.append((pin, plain))
                    continue
                sink_kind, sink_name, sink_pins = instances[index]
                cell = cells.get(sink_kind)
                if cell is None or cell["seq"]:
                    reached.append((index, pin, plain))
                    continue
                single = len([p for p, w in cell["dir"].items() if w == "input"]) == 1
                for out_pin, way in cell["dir"].items():
                    if way == "output":
                        for out_net in sink_pins.get(out_pin, []):
                            stack.append((out_net, plain and single))
        stages = 0
        block = []
        for index, pin, plain in sorted(set(reached), key=lambda item: instances[item[0]][1]):
            sink_kind, sink_name, sink_pins = instances[index]
            cell = cells.get(sink_kind)
            same_clock = sink_pins.get("CLK", [None])[0] == clock
            if cell is not None and cell["seq"] and pin == "D" and plain and same_clock:
                stages += 1
                block.append(f"  stage  {sink_name} ({sink_kind}) D")
            else:
                failures += 1
                why = []
                if cell is None:
                    why.append("pin of a partition or macro")
                if pin != "D":
                    why.append(f"pin {pin}")
                if not plain:
                    why.append("through logic")
                if cell is not None and not same_clock:
                    why.append("other clock")
                block.append(f"  FAIL   {sink_name} ({sink_kind}) {pin}: {', '.join(why)}")
        lines.append("")
        lines.append(f"source {name}: {stages} register stage(s), "
                     f"{len(block) - stages} other, clock {clock}")
        lines.extend(block)
    return sources, failures, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--source", nargs="+", default=["*reset_sync*.rst_sync_n*"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        cells = read_liberty(args.liberty)
        instances, aliases = read_netlist(args.netlist)
        sources, failures, lines = judge(instances, aliases, cells, args.source)
        verdict = "PASS" if failures == 0 else "FAIL"
        text = [f"check_reset_reach: {verdict}, {len(sources)} synchronizer outputs, "
                f"{failures} register or pin reached other than a register stage",
                f"netlist {args.netlist}"] + lines
    except (Failure, OSError) as error:
        verdict = "FAIL"
        text = [f"check_reset_reach: FAIL, {error}"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text[:40]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
