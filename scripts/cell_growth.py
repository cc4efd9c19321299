#!/usr/bin/env python3
# ============================================================================
# cell_growth.py : cells added between synthesis and routing
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

STAGES = [
    ("4_place_global", "global placement"),
    ("5_place", "port buffers and repair"),
    ("5_1_cts", "clock tree and repair"),
    ("5_2_grt", "global route and repair"),
    ("6_final", "detailed route and fill"),
]

CLASSES = [
    ("clock", "clock tree buffers"),
    ("port", "port buffers"),
    ("repeater", "repeaters on macro wires"),
    ("repair", "repair buffers, own logic"),
    ("hold_port", "hold buffers, input ports"),
    ("hold_macro", "hold buffers, macro pins"),
    ("hold", "hold buffers, own logic"),
    ("scan_hold", "scan, hold on shift paths"),
    ("scan_link", "scan, repair on shift paths"),
    ("scan_enable", "scan, enable tree"),
    ("tie", "tie cells"),
    ("logic", "rebuilt logic"),
    ("removed", "removed synthesized cells"),
    ("other", "other"),
]

TRANSPARENT = re.compile(r"^(BUF|HB|INV|CKINV)")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SCAN_PINS = {"SI", "SE"}
SCAN_MACRO_PINS = re.compile(r"^(scan_in|scan_en)")
ENABLE_PINS = re.compile(r"^(SE|scan_en)$")
SCAN_PORTS = re.compile(r"^scan_out")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def synthesized_cells(path):
    """Instance name to master of a flat gate-level netlist."""
    cells = {}
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                cells[plain(match.group(2))] = match.group(1)
    return cells


def def_components(path):
    """Instance name to (master, x, y) of a DEF."""
    cells = {}
    inside = False
    location = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) > 2 and words[0] == "-":
                match = location.search(line)
                x, y = (int(match.group(1)), int(match.group(2))) if match else (None, None)
                cells[plain(words[1])] = (words[2], x, y)
    return cells


def def_units(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
    return 1000


def def_nets(path):
    """Net name to its (instance, pin) pairs and whether it is a clock."""
    nets = {}
    clocks = set()
    inside = False
    name = None
    collecting = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                nets[name] = []
                stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                collecting = True
            if name is None:
                continue
            if "USE CLOCK" in stripped:
                clocks.add(name)
            if collecting:
                head, plus, _ = stripped.partition("+")
                head = head.split(";")[0]
                nets[name] += [(plain(a), b) for a, b in pair.findall(head)]
                if plus or ";" in stripped:
                    collecting = False
    return nets, clocks


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def is_macro(master):
    return "_ASAP7_75t_" not in master


def classify(added, final, nets, clocks):
    """Class of every added instance, from its name, master and nets."""
    pins_of = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[instance].append((pin, net))

    def net_at(instance, pin):
        for name, net in pins_of[instance]:
            if name == pin:
                return net
        return None

    transparent = {name for name in added if TRANSPARENT.match(final[name][0])}

    # sinks of an added buffer, followed through the buffers added after it
    sink_memo = {}

    def sinks(instance, seen=None):
        if instance in sink_memo:
            return sink_memo[instance]
        seen = seen or set()
        seen.add(instance)
        found = set()
        net = net_at(instance, "Y")
        for name, pin in nets.get(net, []):
            if name == instance:
                continue
            if name in transparent and pin == "A":
                if name not in seen:
                    found |= sinks(name, seen)
            else:
                found.add((name, pin))
        sink_memo[instance] = found
        return found

    # first cell ahead of an added buffer that the repair did not add
    def origin(instance):
        seen = set()
        while instance in transparent and instance not in seen:
            seen.add(instance)
            net = net_at(instance, "A")
            pins = nets.get(net, [])
            driver = next(((name, pin) for name, pin in pins
                           if name != "PIN" and name in final and pin in OUTPUT_PINS
                           and not is_macro(final[name][0])), None)
            if driver is None:
                return next(((name, pin) for name, pin in pins if name == "PIN"),
                            next(iter(pins), (None, None)))
            instance = driver[0]
        return instance, None

    # terminals of the net as it was before the repair, all buffers joined
    parent = {}

    def root(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for name in transparent:
        a, y = net_at(name, "A"), net_at(name, "Y")
        if a and y:
            parent[root(a)] = root(y)
    group_terms = defaultdict(set)
    for net, pins in nets.items():
        for name, pin in pins:
            if name not in transparent:
                group_terms[root(net)].add((name, pin))

    def scan_sink(name, pin):
        if name == "PIN":
            return bool(SCAN_PORTS.match(pin))
        master = final.get(name, ("",))[0]
        if is_macro(master):
            return bool(SCAN_MACRO_PINS.match(pin))
        return pin in SCAN_PINS

    def macro_pin(name, pin):
        return name != "PIN" and name in final and is_macro(final[name][0])

    classes = {}
    for name in added:
        master = final[name][0]
        output = net_at(name, "Y")
        if master.startswith("TIE"):
            kind = "tie"
        elif re.match(r"^(clkbuf|clkload|sram_clock_buffer)", name) or output in clocks:
            kind = "clock"
        elif re.match(r"^(input|output)\d+$", name):
            kind = "port"
        elif name not in transparent or re.match(r"^(remap|clone)", name):
            kind = "logic"
        else:
            downstream = sinks(name)
            scan_only = bool(downstream) and all(scan_sink(*term) for term in downstream)
            enable = any(ENABLE_PINS.match(pin) for _, pin in downstream)
            if name.startswith("hold"):
                source = origin(name)
                if scan_only:
                    kind = "scan_hold"
                elif source[0] == "PIN":
                    kind = "hold_port"
                elif macro_pin(*source) or any(macro_pin(*term) for term in downstream):
                    kind = "hold_macro"
                else:
                    kind = "hold"
            elif scan_only:
                kind = "scan_enable" if enable else "scan_link"
            elif output and any(macro_pin(*term) for term in group_terms[root(output)]):
                kind = "repeater"
            elif re.match(r"^(rebuffer|load_slew|max_length|split|wire|fanout|buffer)", name):
                kind = "repair"
            else:
                kind = "other"
        classes[name] = kind
    return classes


def first_stage(name, present):
    """First stage from which the instance stays until the end."""
    stage = STAGES[-1][0]
    for key, _ in reversed(STAGES[:-1]):
        if key not in present:
            continue
        if name not in present[key]:
            break
        stage = key
    return stage


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cells added between synthesis and routing, by cause.")
    parser.add_argument("level")
    parser.add_argument("--build", type=Path, help="level build folder (default build/LEVEL)")
    parser.add_argument("--instances", type=Path, help="write every added cell with its class")
    args = parser.parse_args()
    build = args.build or ROOT / "build" / args.level

    synthesized = synthesized_cells(build / "1_synth.v")
    final = def_components(build / "6_final.def")
    nets, clocks = def_nets(build / "6_final.def")

    counted = {name: cell for name, cell in final.items()
               if not NOT_COUNTED.match(cell[0]) and not is_macro(cell[0])}
    start = {name for name, master in synthesized.items() if not is_macro(master)}
    added = [name for name in counted if name not in start]
    removed = [name for name in start if name not in counted]

    classes = classify(added, final, nets, clocks)

    present = {}
    for key, _ in STAGES[:-1]:
        path = build / f"{key}.def"
        if path.exists():
            present[key] = set(def_components(path))
    stage_of = {name: first_stage(name, present) for name in added}
    for name in removed:
        classes[name] = "removed"
        stage_of[name] = next((key for key, _ in STAGES[:-1]
                               if key in present and name not in present[key]), STAGES[-1][0])

    table = Counter((classes[name], stage_of[name]) for name in classes)
    stages = [key for key, _ in STAGES if key in present or key == STAGES[-1][0]]

    print(f"{args.level}: {len(start):,} cells at synthesis, {len(counted):,} routed "
          f"(taps, fill and macros excluded), {len(counted) - len(start):+,}")
    print()
    width = max(len(label) for _, label in CLASSES)
    header = f"{'class':<{width}} " + " ".join(f"{key:>15}" for key in stages) + f" {'total':>8}"
    print(header)
    print("-" * len(header))
    totals = Counter()
    for kind, label in CLASSES:
        row = [table[(kind, key)] for key in stages]
        if not any(row):
            continue
        sign = -1 if kind == "removed" else 1
        for key, count in zip(stages, row):
            totals[key] += sign * count
        print(f"{label:<{width}} " + " ".join(f"{sign * count:>15,}" for count in row)
              + f" {sign * sum(row):>8,}")
    print("-" * len(header))
    print(f"{'net growth':<{width}} " + " ".join(f"{totals[key]:>15,}" for key in stages)
          + f" {sum(totals.values()):>8,}")

    if sum(totals.values()) != len(counted) - len(start):
        print("cell_growth: classes do not add up to the growth", file=sys.stderr)
        return 1

    if args.instances:
        dbu = def_units(build / "6_final.def")
        with open(args.instances, "w") as handle:
            handle.write("instance\tmaster\tclass\tstage\tx_um\ty_um\n")
            for name in added:
                master, x, y = counted[name]
                handle.write(f"{name}\t{master}\t{classes[name]}\t{stage_of[name]}\t"
                             f"{x / dbu:.3f}\t{y / dbu:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
