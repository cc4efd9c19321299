#!/usr/bin/env python3
# ============================================================================
# check_targets.py : targets that sign-off does not measure
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_scan_shift import (CheckError, Design, FLOP, PHYSICAL_ONLY,  # noqa: E402
                              read_netlist)

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SRAM_LEF = PLATFORM / "lef/fakeram_256x128.lef"

LEVELS = ("pgp_dim", "pgp_buf", "pgp_top")
PARTITIONS = ("pgp_dim", "pgp_buf")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

SLVT_MAX_PCT       = 28.0
START_UTILIZATION  = {"pgp_dim": 50.0, "pgp_buf": 46.0}
START_TOLERANCE    = 1.0
CHANNEL_MAX_UM     = 12.0
LOGIC_BAND_PCT     = 10.0
LATENCY_MAX        = 9
NOTCH_SHARE        = (0.225, 0.275)
SKEW_BOUND_PS      = 30.0
CHAIN_COUNTS       = {"core_clk": 15, "cfg_clk": 1}
CHAIN_SPREAD_PCT   = 1.0

SLVT = re.compile(r"_ASAP7_75t_SL$")
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUF|INV|HB)")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input {path}")
    return path


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in need(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    """Die outline, rows and placed components of a DEF."""
    design = {"rows": [], "components": []}
    section = None
    pending = ""
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END":
                    section = None
                    continue
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                statement, pending = pending.split(), ""
                if statement[0] != "-":
                    raise CheckError(f"{path}: component line not read: {' '.join(statement)}")
                location, orient = None, None
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        location = (int(statement[at + 2]), int(statement[at + 3]))
                        orient = statement[at + 5]
                design["components"].append((statement[1], statement[2], location, orient))
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "NETS":
                break
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path}: no {key}")
    if not design["components"] or not design["rows"]:
        raise CheckError(f"{path}: no components or rows")
    return design


def netlist_cells(path):
    counts = collections.Counter()
    with open(need(path)) as handle:
        for line in handle:
            words = line.split(None, 2)
            if len(words) > 1 and STD_CELL.search(words[0]) and not PHYSICAL_ONLY.match(words[0]):
                counts[words[0]] += 1
    if not counts:
        raise CheckError(f"{path}: no standard cells")
    return counts


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_slvt(build, results):
    lines = ["Threshold voltage mix of logic cells (fill, tap and decap left out)", "",
             f"{'level':<10} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT %':>8} {'limit %':>8}"]
    own = {}
    for level in LEVELS:
        counts = netlist_cells(build / level / "6_final.v")
        split = collections.Counter()
        for cell, count in counts.items():
            split[cell.rsplit("_", 1)[1]] += count
        own[level] = split
    flat = collections.Counter(own["pgp_top"])
    for _ in range(4):
        flat.update(own["pgp_dim"])
    flat.update(own["pgp_buf"])
    for name, split in list(own.items()) + [("flat top", flat)]:
        cells = sum(split.values())
        share = 100.0 * split["SL"] / cells
        fault = share > SLVT_MAX_PCT
        lines.append(f"{name:<10} {cells:>8} {split['SL']:>7} {split['L']:>7} {split['R']:>7} "
                     f"{share:>8.1f} {SLVT_MAX_PCT:>8.1f}{'   FAIL' if fault else ''}")
        if fault:
            results.append(f"SLVT share of {name} {share:.1f}% over {SLVT_MAX_PCT}%")
    return lines


def utilization(design, sizes):
    dbu = design["dbu"]
    xs = [x for x, _, count, step in design["rows"]] + [x + count * step for x, _, count, step in design["rows"]]
    ys = [y for _, y, _, _ in design["rows"]]
    row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
    core = (max(xs) - min(xs)) / dbu * ((max(ys) - min(ys)) / dbu + row_height)
    std, macros = 0.0, 0.0
    for _, master, _, _ in design["components"]:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        if STD_CELL.search(master):
            std += width * height
        else:
            macros += width * height
    return core, std, macros, 100.0 * (std + macros) / core


def check_utilization(build, sizes, results):
    lines = ["Utilization of each partition (logic cells and SRAMs over the core)", "",
             f"{'level':<8} {'stage':<10} {'core um2':>10} {'cells um2':>10} {'macros um2':>11} "
             f"{'util %':>7} {'start %':>8}"]
    for level in PARTITIONS:
        start = START_UTILIZATION[level]
        cores = {}
        for stage in ("2_floorplan", "6_final"):
            core, std, macros, share = utilization(read_def(build / level / f"{stage}.def"), sizes)
            cores[stage] = core
            note = ""
            if stage == "2_floorplan" and abs(share - start) > START_TOLERANCE:
                note = "   FAIL"
                results.append(f"{level} starts at {share:.2f}%, not {start}% within {START_TOLERANCE}")
            lines.append(f"{level:<8} {stage:<10} {core:>10.1f} {std:>10.1f} {macros:>11.1f} "
                         f"{share:>7.2f} {start:>8.1f}{note}")
        if abs(cores["6_final"] - cores["2_floorplan"]) > 0.01:
            results.append(f"{level} core grew from {cores['2_floorplan']:.1f} to {cores['6_final']:.1f} um2")
            lines.append(f"{level:<8} core changed after the floorplan   FAIL")
    return lines


def boxes_of(design, sizes, names):
    dbu = design["dbu"]
    boxes = {}
    for name, master, location, orient in design["components"]:
        if master in names:
            if location is None:
                raise CheckError(f"{name} is not placed")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = location[0] / dbu, location[1] / dbu
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_channels(build, sizes, results):
    design = read_def(build / "pgp_top/6_final.def")
    blocks = boxes_of(design, sizes, PARTITIONS)
    if len(blocks) != 5:
        raise CheckError(f"pgp_top: {len(blocks)} partitions placed, 5 expected")
    cells = boxes_of(design, sizes, {master for _, master, _, _ in design["components"]
                                     if STD_CELL.search(master) and not PHYSICAL_ONLY.match(master)})
    masters = {name: master for name, master, _, _ in design["components"]}

    lines = ["Channels between facing partitions of the top", "",
             f"{'between':<16} {'side':<6} {'width um':>9} {'length um':>10} {'logic %':>8}  kind"]
    names = sorted(blocks)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = blocks[names[first]], blocks[names[second]]
            if overlap(a[1], a[3], b[1], b[3]) > 0:
                side, low, high = "x", min(a[2], b[2]), max(a[0], b[0])
                span = (max(a[1], b[1]), min(a[3], b[3]))
                channel = (low, span[0], high, span[1])
            elif overlap(a[0], a[2], b[0], b[2]) > 0:
                side, low, high = "y", min(a[3], b[3]), max(a[1], b[1])
                span = (max(a[0], b[0]), min(a[2], b[2]))
                channel = (span[0], low, span[1], high)
            else:
                continue
            width = high - low
            if width <= 0:
                continue
            blocked = any(overlap(box[0], box[2], channel[0], channel[2]) > 0
                          and overlap(box[1], box[3], channel[1], channel[3]) > 0
                          for name, box in blocks.items() if name not in (names[first], names[second]))
            if blocked:
                continue
            area = (channel[2] - channel[0]) * (channel[3] - channel[1])
            logic = 0.0
            for name, box in cells.items():
                if REPEATER.match(masters[name]):
                    continue
                dx = overlap(box[0], box[2], channel[0], channel[2])
                dy = overlap(box[1], box[3], channel[1], channel[3])
                if dx > 0 and dy > 0:
                    logic += dx * dy
            share = 100.0 * logic / area
            kind = "logic band" if share >= LOGIC_BAND_PCT else "plain"
            fault = kind == "plain" and width > CHANNEL_MAX_UM + 1e-6
            if fault:
                results.append(f"plain channel {names[first]}-{names[second]} is {width:.3f} um")
            lines.append(f"{names[first] + '-' + names[second]:<16} {side:<6} {width:>9.3f} "
                         f"{span[1] - span[0]:>10.3f} {share:>8.1f}  {kind}{'   FAIL' if fault else ''}")
    lines += ["", f"A gap whose logic cells other than repeaters fill {LOGIC_BAND_PCT:.0f}% or more is a "
                  f"band of the top's own logic, and plain channels are held to {CHANNEL_MAX_UM} um."]
    return lines


def check_clocks(build, results):
    lines = ["Clock skew and insertion delay at the registers", "",
             f"{'level':<8} {'clock':<9} {'corner':<6} {'registers':>9} {'min ps':>8} {'mean ps':>8} "
             f"{'max ps':>8} {'skew ps':>8} {'limit':>6}"]
    for level in LEVELS:
        for corner in ("slow", "fast"):
            limit = SKEW_BOUND_PS if corner == "slow" else None
            path = need(build / level / "reports" / f"clock_{corner}.json")
            try:
                entries = json.loads(path.read_text())
            except json.JSONDecodeError as error:
                raise CheckError(f"{path}: {error}")
            if not entries:
                raise CheckError(f"{path}: no clocks")
            for entry in entries:
                keys = ("clock", "corner", "registers", "min_ps", "mean_ps", "max_ps", "skew_ps")
                if any(key not in entry for key in keys):
                    raise CheckError(f"{path}: entry without {keys}")
                if entry["registers"] <= 0:
                    raise CheckError(f"{path}: no registers on {entry['clock']}")
                fault = limit is not None and entry["skew_ps"] > limit
                if fault:
                    results.append(f"{level} {entry['clock']} skew {entry['skew_ps']} ps at {corner} over {limit} ps")
                lines.append(f"{level:<8} {entry['clock']:<9} {corner:<6} {entry['registers']:>9} "
                             f"{entry['min_ps']:>8.1f} {entry['mean_ps']:>8.1f} {entry['max_ps']:>8.1f} "
                             f"{entry['skew_ps']:>8.1f} {limit if limit is not None else '-':>6}"
                             f"{'   FAIL' if fault else ''}")
    lines += ["", f"Each level's skew bound is {SKEW_BOUND_PS:.0f} ps at SS, the top's over the whole "
                  "hierarchy. Skew at FF and insertion delay have no target and are reported only."]
    return lines


def check_chain_balance(build, results):
    path = need(build / "pgp_top" / "scan_chains.json")
    try:
        chains = json.loads(path.read_text())["chains"]
    except (json.JSONDecodeError, KeyError) as error:
        raise CheckError(f"{path}: {error}")
    lines = ["Scan chains of the top by clock", "",
             f"{'clock':<9} {'chains':>6} {'planned':>7} {'min':>6} {'mean':>8} {'max':>6} {'spread %':>9} {'limit %':>8}"]
    by_clock = collections.defaultdict(list)
    for chain in chains:
        if chain.get("length", 0) <= 0:
            raise CheckError(f"{path}: chain {chain.get('index')} without flops")
        by_clock[chain["clock"]].append(chain["length"])
    if set(by_clock) != set(CHAIN_COUNTS):
        results.append(f"chains on {sorted(by_clock)}, planned on {sorted(CHAIN_COUNTS)}")
    for clock, planned in sorted(CHAIN_COUNTS.items()):
        lengths = by_clock.get(clock, [])
        if len(lengths) != planned:
            results.append(f"{len(lengths)} {clock} chains, {planned} planned")
        if not lengths:
            continue
        mean = sum(lengths) / len(lengths)
        spread = 100.0 * (max(lengths) - min(lengths)) / mean
        fault = spread > CHAIN_SPREAD_PCT
        if fault:
            results.append(f"{clock} chains hold {min(lengths)} to {max(lengths)} flops, "
                           f"{spread:.1f}% apart, over {CHAIN_SPREAD_PCT}%")
        lines.append(f"{clock:<9} {len(lengths):>6} {planned:>7} {min(lengths):>6} {mean:>8.1f} {max(lengths):>6} "
                     f"{spread:>9.2f} {CHAIN_SPREAD_PCT:>8.1f}{'   FAIL' if fault else ''}")
    lines += ["", "The spread is the longest chain less the shortest, over the mean of the clock's chains."]
    return lines


def register_depths(design, sources, targets):
    """Fewest registers on any path from the source ports to each target port bit."""
    name = design.top
    module = design.modules[name]
    design.index(name)
    loads = design.loads[name]
    distance = {}
    queue = collections.deque()
    for port in sources:
        for bit in module.bits(port):
            distance[module.root(bit)] = 0
            queue.append(module.root(bit))
    while queue:
        net = queue.popleft()
        for instance, pin in loads.get(net, []):
            cell, pins = module.instances[instance]
            if FLOP.match(cell):
                if pin != "D":
                    continue
                cost = 1
            else:
                cost = 0
            for other, bits in pins.items():
                if not design.is_output(cell, other):
                    continue
                for bit in bits:
                    if bit not in distance or distance[net] + cost < distance[bit]:
                        distance[bit] = distance[net] + cost
                        if cost:
                            queue.append(bit)
                        else:
                            queue.appendleft(bit)
    depths = {}
    for port in targets:
        for bit in module.bits(port):
            depths[bit] = distance.get(module.root(bit))
    return depths


def check_latency(build, package, results):
    text = need(package).read_text()
    match = re.search(r"localparam\s+int\s+DIM_LATENCY\s*=\s*(\d+)\s*;", text)
    if not match:
        raise CheckError(f"{package}: DIM_LATENCY not found")
    latency = int(match.group(1))
    lines = ["Key-in to index-out latency of the dimension partition, counted in its final netlist", "",
             f"DIM_LATENCY in the package  {latency}  (limit {LATENCY_MAX})", "",
             f"{'from':<10} {'to':<10} {'bits':>5} {'fewest':>7} {'most':>5}"]
    if latency > LATENCY_MAX:
        results.append(f"DIM_LATENCY {latency} over {LATENCY_MAX}")
    modules = read_netlist(need(build / "pgp_dim/6_final.v"))
    design = Design(modules, "pgp_dim")
    for source, target in (("key_in", "res_index"), ("key_in", "res_key"), ("key_valid", "res_valid")):
        depths = register_depths(design, [source], [target])
        missing = [bit for bit, depth in depths.items() if depth is None]
        found = [depth for depth in depths.values() if depth is not None]
        if missing:
            results.append(f"{target}: {len(missing)} bits not reached from {source}, first {missing[0]}")
        low, high = (min(found), max(found)) if found else (None, None)
        if found and (low != latency or high != latency):
            results.append(f"{source} to {target} takes {low} to {high} registers, not {latency}")
        lines.append(f"{source:<10} {target:<10} {len(depths):>5} {str(low):>7} {str(high):>5}"
                     f"{'   FAIL' if missing or low != latency or high != latency else ''}")
    return lines


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def check_notch(build, results):
    design = read_def(build / "pgp_top/6_final.def")
    dbu = design["dbu"]
    points = [(x / dbu, y / dbu) for x, y in design["die"]]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    box = (max(xs) - min(xs)) * (max(ys) - min(ys))
    share = 1.0 - polygon_area(points) / box
    fault = not NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1]
    if fault:
        results.append(f"notch is {100 * share:.1f}% of the box, outside {NOTCH_SHARE}")
    return ["Notch of the top outline", "",
            f"bounding box   {max(xs) - min(xs):.3f} x {max(ys) - min(ys):.3f} um, {box:.1f} um2",
            f"outline        {polygon_area(points):.1f} um2, {len(points)} corners",
            f"notch share    {100 * share:.2f}%  (accepted {100 * NOTCH_SHARE[0]:.1f}% to "
            f"{100 * NOTCH_SHARE[1]:.1f}%){'   FAIL' if fault else ''}",
            "",
            "The tolerance is a tenth of the quarter. The notch follows from the buffer partition's "
            "width and the dimension column, both set in whole placement rows and pin pitches, "
            "so the share cannot be met exactly."]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Targets of every level that sign-off does not measure")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--package", default=str(ROOT / "rtl/pgp_pkg.sv"))
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()
    build = Path(args.build)
    report = Path(args.report or build / "pgp_top/reports/check_targets.txt")

    results, sections = [], []
    steps = [("slvt", lambda: check_slvt(build, results)),
             ("utilization", lambda: check_utilization(build, sizes, results)),
             ("channels", lambda: check_channels(build, sizes, results)),
             ("clocks", lambda: check_clocks(build, results)),
             ("chains", lambda: check_chain_balance(build, results)),
             ("latency", lambda: check_latency(build, args.package, results)),
             ("notch", lambda: check_notch(build, results))]
    try:
        sizes = lef_sizes(CELL_LEFS + [SRAM_LEF] + [build / level / f"{level}.lef" for level in PARTITIONS])
    except (CheckError, OSError, ValueError, IndexError) as error:
        sizes = {}
        results.append(f"error: {error}")
    for name, step in steps:
        try:
            sections.append("\n".join(step()))
        except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
            results.append(f"error in {name}: {error}")

    verdict = "FAIL" if results else "PASS"
    text = "\n\n".join(sections) + "\n\n" + "\n".join(results + [f"check_targets: {verdict}"]) + "\n"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")
    return 1 if results else 0


if __name__ == "__main__":
    sys.exit(main())
