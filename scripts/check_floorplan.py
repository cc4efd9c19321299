#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import settings  # noqa: E402

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_MASTERS = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def statements(path, section):
    """Statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            words += line.split()
            if words and words[-1] == ";":
                yield words
                words = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step, words[5]))
            elif words[0] == "COMPONENTS":
                break
    dbu = design["dbu"]

    for words in statements(path, "COMPONENTS"):
        name, master = words[1].replace("\\", ""), words[2]
        status, location, orient = None, None, None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                status = keyword
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        design["components"][name] = {"master": master, "status": status,
                                      "location": location, "orient": orient}

    for words in statements(path, "PINS"):
        name = words[1].replace("\\", "")
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        location = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                location = (int(words[index + 2]), int(words[index + 3]))
        special = "SPECIAL" in words
        design["pins"][name] = {"layers": layers, "location": location, "special": special}

    for words in statements(path, "NETS"):
        name = words[1].replace("\\", "")
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        layers = {w for i, w in enumerate(words) if i > 0 and words[i - 1] in ("ROUTED", "NEW")}
        design["nets"][name] = {"pins": pins, "layers": layers}
    design["dbu"] = dbu
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (v / dbu for v in component["location"])
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design, values):
    dbu = design["dbu"]
    xs = [p[0] / dbu for p in design["die"]]
    ys = [p[1] / dbu for p in design["die"]]
    margin = float(values.get("core_margin", "0"))
    return (min(xs) + margin, min(ys) + margin, max(xs) - margin, max(ys) - margin)


def core_area(design, values):
    """Die polygon less the core margin: for a rectilinear outline the inset
    area is A - P m + (convex - concave) m^2."""
    dbu = design["dbu"]
    points = [(x / dbu, y / dbu) for x, y in design["die"]]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    margin = float(values.get("core_margin", "0"))
    pairs = list(zip(points, points[1:] + points[:1]))
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in pairs) / 2
    turn = 1 if area > 0 else -1
    perimeter = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in pairs)
    corners = 0
    count = len(points)
    for index in range(count):
        ax, ay = points[index - 1]
        bx, by = points[index]
        cx, cy = points[(index + 1) % count]
        cross = (bx - ax) * (cy - by) - (by - ay) * (cx - bx)
        corners += 1 if cross * turn > 0 else -1
    return abs(area) - perimeter * margin + corners * margin * margin


def check_utilization(design, values, sizes, macros, report, routed=False):
    std = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master in macros or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        std += sizes[master][0] * sizes[master][1]
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for c in design["components"].values() if c["master"] in macros)
    area = core_area(design, values)
    utilization = 100 * (std + macro_area) / area
    start = float(values["utilization"])
    highest = float(values.get("utilization_max", start + 2))
    report.note(f"utilization {utilization:.2f}% (start {start}%, at most {highest}% when placed), "
                f"cells {std:.1f} um2, macros {macro_area:.1f} um2, core {area:.1f} um2")
    if routed:
        return
    if utilization > highest:
        report.fault(f"utilization {utilization:.2f}% is over {highest}%")
    if utilization < start - 2.0:
        report.fault(f"utilization {utilization:.2f}% is more than 2 points under its start {start}%, "
                     "so the outline is larger than the settings derive")


def check_outline(design, values, report):
    frozen = settings.numbers(values.get("core_size", ""))
    if not frozen:
        return
    x0, y0, x1, y1 = core_box(design, values)
    width, height = round(x1 - x0, 3), round(y1 - y0, 3)
    report.note(f"core {width} x {height} um, frozen at {frozen[0]} x {frozen[1]} um")
    if abs(width - frozen[0]) > 0.001 or abs(height - frozen[1]) > 0.001:
        report.fault(f"core {width} x {height} um differs from the frozen {frozen[0]} x {frozen[1]} um")


def check_keepouts(design, values, sizes, macros, report):
    dbu = design["dbu"]
    halo = settings.numbers(values.get("macro_halo", "0 0"))
    blocks = [(name, box_of(c, sizes, dbu)) for name, c in design["components"].items()
              if c["master"] in macros]
    zones = [(name, (b[0] - halo[0], b[1] - halo[1], b[2] + halo[0], b[3] + halo[1])) for name, b in blocks]
    row_height = float(values["row_height"])
    for x0, y0, x1, _ in design["rows"]:
        row = (x0 / dbu, y0 / dbu, x1 / dbu, y0 / dbu + row_height)
        for name, zone in zones:
            if overlaps(row, zone):
                report.fault(f"keep-out: a row at y {row[1]:.3f} reaches into the halo of {name}")
                break
    inside = 0
    for name, component in design["components"].items():
        if component["master"] in macros or component["location"] is None:
            continue
        box = box_of(component, sizes, dbu)
        for macro, zone in zones:
            if overlaps(box, zone):
                inside += 1
                if inside <= 5:
                    report.fault(f"keep-out: {name} lies in the halo of {macro}")
                break
    if inside > 5:
        report.fault(f"keep-out: {inside} cells in all lie in macro halos")
    if blocks:
        report.note(f"keep-out: {len(blocks)} macros with a halo of {halo[0]} x {halo[1]} um, "
                    f"{inside} cells inside")


def edge_of(location, die):
    x, y = location
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    distances = {"west": abs(x - min(xs)), "east": abs(x - max(xs)),
                 "south": abs(y - min(ys)), "north": abs(y - max(ys))}
    return min(distances, key=distances.get)


def check_pins(design, values, report, level):
    sides = settings.split_pairs(values["pin_sides"])
    top_layer = settings.split_list(values["routing_layers"])[-1]
    pin_layer = values.get("pdn_pin_layer", "")
    counts = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            if pin_layer and set(pin["layers"]) != {pin_layer}:
                report.fault(f"supply pin {name} on {sorted(set(pin['layers']))}, not {pin_layer}")
            continue
        port = name.split("[")[0]
        edge = next((e for pattern, e in sides if fnmatch.fnmatchcase(port, pattern)), None)
        if edge is None:
            report.fault(f"pin {name} has no edge in the settings")
            continue
        if pin["location"] is None:
            report.fault(f"pin {name} is not placed")
            continue
        placed = edge_of(pin["location"], design["die"])
        if level == "pgp_top" and edge.startswith("notch"):
            placed = notch_edge(pin["location"], design) or placed
        if placed != edge:
            report.fault(f"pin {name} is on the {placed} edge, planned {edge}")
        for layer in pin["layers"]:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
                report.fault(f"pin {name} on {layer}, above the top routing layer {top_layer}")
        counts[placed] = counts.get(placed, 0) + 1
    report.note("pins: " + ", ".join(f"{n} {e}" for e, n in sorted(counts.items())))


def notch_edge(location, design):
    """Inner edges of an L-shaped die: its reflex corner is the notch's corner."""
    points = design["die"]
    if len(points) < 6:
        return None
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    inner_x, inner_y = xs[1], ys[1]
    x, y = location
    if abs(y - inner_y) < abs(x - inner_x):
        return "notch_south"
    return "notch_west"


def check_srams(design, values, sizes, report):
    dbu = design["dbu"]
    master = values["sram_master"]
    srams = sorted((box_of(c, sizes, dbu), c["orient"], name)
                   for name, c in design["components"].items() if c["master"] == master)
    expected = int(values.get("sram_count", "0"))
    if len(srams) != expected:
        report.fault(f"sram: {len(srams)} SRAMs, planned {expected}")
        return
    if not srams:
        return
    core = core_box(design, values)
    if any(abs(box[1] - core[1]) > 0.01 for box, _, _ in srams):
        report.fault("sram: not every SRAM stands on the south edge of the core")
    channels = []
    for index, (box, orient, name) in enumerate(srams):
        wanted = "FN" if index % 2 == 0 else "N"
        if orient != wanted:
            names = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
            report.fault(f"sram: {name} is {names.get(orient, orient)}, planned {names[wanted]}")
        if index % 2 == 1:
            channels.append(box[0] - srams[index - 1][0][2])
        elif index > 0 and abs(box[0] - srams[index - 1][0][2]) > 0.01:
            report.fault(f"sram: {name} does not abut the SRAM before it back to back")
    width = float(values["channel_width"])
    for index, channel in enumerate(channels):
        if not width - 1.0 <= channel <= width + 4.0:
            report.fault(f"sram: pair {index} has a pin channel of {channel:.3f} um, planned about {width}")
    report.note(f"sram: {len(srams)} in {len(channels)} facing pairs, channels "
                + " ".join(f"{c:.3f}" for c in channels) + " um")


def check_partitions(design, values, sizes, report):
    """Dimension partitions stacked in order with narrow channels, the buffer
    partition east of them under the notch."""
    if "pgp_dim" not in settings.split_list(values.get("block_masters", "")):
        return
    dbu = design["dbu"]
    dims = []
    buffers = []
    for name, component in design["components"].items():
        if component["master"] == "pgp_dim":
            index = int(re.search(r"(\d+)", name).group(1))
            dims.append((index, box_of(component, sizes, dbu), component["orient"]))
        elif component["master"] == "pgp_buf":
            buffers.append(box_of(component, sizes, dbu))
    dims.sort()
    if len(dims) != 4 or len(buffers) != 1:
        report.fault(f"partitions: {len(dims)} dimension and {len(buffers)} buffer partitions, planned 4 and 1")
        return
    channel_max = float(values["dim_channel"])
    channels = []
    for (_, lower, lower_orient), (index, upper, orient) in zip(dims, dims[1:]):
        channels.append(upper[1] - lower[3])
        if upper[0] != lower[0] or orient != lower_orient:
            report.fault(f"partitions: dimension {index} is not stacked on the one below in the same orientation")
        if not 0 < upper[1] - lower[3] <= channel_max:
            report.fault(f"partitions: channel under dimension {index} is {upper[1] - lower[3]:.3f} um, "
                         f"planned at most {channel_max}")
    buffer = buffers[0]
    if buffer[0] <= dims[0][1][2]:
        report.fault("partitions: the buffer partition is not east of the dimension partitions")
    xs = sorted({p[0] / dbu for p in design["die"]})
    ys = sorted({p[1] / dbu for p in design["die"]})
    if len(xs) > 2 and buffer[3] > ys[1]:
        report.fault("partitions: the buffer partition reaches into the notch")
    points = [(x / dbu, y / dbu) for x, y in design["die"]]
    box = (xs[-1] - xs[0]) * (ys[-1] - ys[0])
    outline = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
    share = (box - outline) / box if len(points) > 2 else 0.0
    low, high = settings.numbers(values["notch_share"])
    if not low <= share <= high:
        report.fault(f"partitions: the notch is {100 * share:.1f}% of the bounding box, "
                     f"planned {100 * low:.1f} to {100 * high:.1f}%")
    astray = []
    for name, pin in design["pins"].items():
        match = re.fullmatch(r"tin_data\[(\d+)\]", name)
        if not match or pin["location"] is None or int(match.group(1)) % 128 >= 96:
            continue
        column = int(match.group(1)) % 128 // 24
        y = pin["location"][1] / dbu
        box = dims[column][1]
        if not box[1] <= y <= box[3]:
            astray.append(name)
    if astray:
        report.fault(f"partitions: {len(astray)} key pins lie beside the wrong dimension, such as {astray[:3]}")
    report.note("partitions: channels " + " ".join(f"{c:.3f}" for c in channels)
                + f" um, join band {buffer[0] - dims[0][1][2]:.3f} um, notch {100 * share:.1f}% of the box")


def check_scan(design, values, report):
    twins = dict(settings.split_pairs(values["scan_twins"]))
    keep_plain = settings.split_list(values.get("scan_keep_plain", ""))
    plain = []
    scan = set()
    for name, component in design["components"].items():
        master = component["master"]
        if SCAN_MASTERS.match(master):
            scan.add(name)
        elif master.split("_ASAP7")[0] in twins:
            if not any(fnmatch.fnmatchcase(name, p) for p in keep_plain):
                plain.append(name)
    if plain:
        report.fault(f"scan: {len(plain)} flops are not scan flops, such as {plain[:3]}")

    # the enable may reach its flops through a tree of buffers and inverter
    # pairs; an SE pin counts only at the enable's own polarity
    output_net = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if pin == "Y":
                output_net[inst] = net_name
    enabled = set()
    inverted = set()
    pending = [("scan_en", False)]
    seen = set()
    while pending:
        net_name, flipped = pending.pop()
        if (net_name, flipped) in seen or net_name not in design["nets"]:
            continue
        seen.add((net_name, flipped))
        for inst, pin in design["nets"][net_name]["pins"]:
            if pin == "SE":
                (inverted if flipped else enabled).add(inst)
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "A" and inst in output_net:
                if master.startswith(BUFFERS):
                    pending.append((output_net[inst], flipped))
                elif master.startswith(INVERTERS):
                    pending.append((output_net[inst], not flipped))
    if inverted & scan:
        report.fault(f"scan: {len(inverted & scan)} scan flops see scan_en inverted")
    missing = scan - enabled
    if missing:
        report.fault(f"scan: {len(missing)} scan flops have SE off scan_en, such as {sorted(missing)[:3]}")
    driven = {inst for net in design["nets"].values() for inst, pin in net["pins"] if pin == "SI"}
    stitched = len(scan & driven)
    if values.get("scan_stitched", "0") == "1" and stitched < len(scan):
        report.fault(f"scan: {len(scan) - stitched} scan inputs are open after stitching")
    report.note(f"scan: {len(scan)} scan flops, {len(plain)} plain, {stitched} on a chain")


def clock_domains(design, directions, blocks):
    """Clock of every sequential cell and partition, by the clock ports' nets
    through buffers, inverters and clock gates."""
    loads = {}
    driver = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            master = design["components"].get(inst, {}).get("master")
            if inst != "PIN" and directions.get(master, {}).get(pin) == "OUTPUT":
                driver[(inst, pin)] = net_name
            else:
                loads.setdefault(net_name, []).append((inst, pin))
    domains = {}
    for clock in ("core_clk", "cfg_clk"):
        pending = [clock] if clock in design["nets"] else []
        seen = set()
        while pending:
            net_name = pending.pop()
            if net_name in seen:
                continue
            seen.add(net_name)
            for inst, pin in loads.get(net_name, []):
                if inst == "PIN":
                    continue
                master = design["components"][inst]["master"]
                if master.startswith(("SDF", "DFF", "ASYNC")) or master in blocks:
                    domains[inst] = clock
                elif master.startswith("fakeram"):
                    continue
                else:
                    for output, direction in directions.get(master, {}).items():
                        if direction == "OUTPUT" and (inst, output) in driver:
                            pending.append(driver[(inst, output)])
    return domains


def check_chains(design, values, level, report, routed=False):
    """Each scan input through its chain to the scan output of the same
    number, every scan flop on one chain, one clock a chain, lengths even."""
    if values.get("scan_stitched", "0") != "1":
        return
    lefs = settings.split_list(values["cell_lefs"]) + [values["sram_lef"]]
    blocks = settings.split_list(values.get("block_masters", ""))
    lefs += [str(ROOT / "build" / block / f"{block}.lef") for block in blocks]
    directions = settings.lef_directions(lefs)
    domains = clock_domains(design, directions, blocks)
    inner = {}
    for block in blocks:
        record = ROOT / "build" / block / "scan_chains.json"
        if record.exists():
            inner[block] = {c["index"]: c["length"] for c in json.loads(record.read_text())["chains"]}

    net_of = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = net_name

    def chain_sinks(net_name):
        """Scan inputs, partition scan inputs and scan outputs that a net
        reaches through buffers and inverters, each with the inverters on
        the way."""
        found = []
        pending = [(net_name, 0)]
        seen = set()
        while pending:
            name, inverted = pending.pop()
            if name in seen or name not in design["nets"]:
                continue
            seen.add(name)
            for inst, pin in design["nets"][name]["pins"]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((("port", pin), inverted))
                    continue
                master = design["components"][inst]["master"]
                if pin == "SI" and SCAN_MASTERS.match(master):
                    found.append((("flop", inst), inverted))
                elif master in blocks and pin.startswith("scan_in"):
                    found.append((("pin", inst, pin), inverted))
                elif master.startswith(BUFFERS + INVERTERS) and pin == "A" and (inst, "Y") in net_of:
                    pending.append((net_of[(inst, "Y")], inverted + master.startswith(INVERTERS)))
        return found

    sync_first = settings.split_list(values.get("scan_sync_first", ""))
    scan = {name for name, c in design["components"].items() if SCAN_MASTERS.match(c["master"])}
    visited = set()
    lengths = {}
    clocks_of = {}
    ports = sorted((p for p in design["pins"] if p.startswith("scan_in")),
                   key=lambda p: int(re.search(r"\[(\d+)\]", p).group(1)))
    planned = len(settings.numbers(values.get("scan_chain_shares", ""))) \
        or len(settings.split_pairs(values.get("scan_chain_plan", "")))
    if len(ports) != planned:
        report.fault(f"chains: {len(ports)} scan inputs, {planned} chains planned")
    # the chains are regrouped after the clock tree, so a placement is held
    # to the order as stitched
    record = ROOT / "build" / level / ("scan_chains.json" if routed else "scan_chains_placed.json")
    planned_inversion = {}
    planned_order = {}
    if record.exists():
        for chain in json.loads(record.read_text())["chains"]:
            planned_inversion[str(chain["index"])] = chain["inverting"]
            planned_order[str(chain["index"])] = [name for name in chain["flops"] if "/" not in name]
    for port in ports:
        index = port[port.index("[") + 1:-1]
        length = 0
        inversions = 0
        order = []
        clocks = set()
        last = None
        ending = None
        step = chain_sinks(port)
        while True:
            if len(step) != 1:
                report.fault(f"chains: chain {index} forks or stops after {length} flops "
                             f"({len(step)} scan inputs follow)")
                break
            sink, inverted = step[0]
            inversions += inverted
            if sink[0] == "port":
                ending = sink[1]
                break
            if sink[0] == "pin":
                instance, pin = sink[1], sink[2]
                master = design["components"][instance]["master"]
                chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                length += inner.get(master, {}).get(chain, 0)
                inversions += inner.get(master, {}).get(chain, 0)
                clocks.add(domains.get(instance))
                last = None
                step = chain_sinks(net_of.get((instance, f"scan_out[{chain}]"), ""))
                continue
            flop = sink[1]
            if flop in visited:
                report.fault(f"chains: chain {index} comes back to {flop}")
                break
            visited.add(flop)
            order.append(flop)
            length += 1
            inversions += 1
            clocks.add(domains.get(flop))
            last = flop
            step = chain_sinks(net_of.get((flop, "QN"), ""))
        if ending != f"scan_out[{index}]":
            report.fault(f"chains: {port} ends at {ending or 'no scan output'}")
        elif index in planned_inversion and (inversions % 2 == 1) != planned_inversion[index]:
            report.fault(f"chains: chain {index} inverts {inversions} times, against its chain record")
        if index in planned_order and order != planned_order[index] and sorted(order) == sorted(planned_order[index]):
            first = next(n for n, (a, b) in enumerate(zip(order, planned_order[index])) if a != b)
            report.fault(f"chains: chain {index} leaves its chain record's order at flop {first} ({order[first]})")
        if len(clocks) > 1:
            report.fault(f"chains: chain {index} mixes {sorted(str(c) for c in clocks)}")
        if last and any(fnmatch.fnmatchcase(last, p) for p in sync_first):
            report.fault(f"chains: chain {index} ends on the synchronizer stage {last}")
        lengths[index] = length
        clocks_of[index] = next(iter(clocks)) if len(clocks) == 1 else None
    missing = scan - visited
    if missing:
        report.fault(f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")

    # a chain is held to the mean of its clock's chains, or to the longest
    # partition chain where that is longer
    shares = settings.numbers(values.get("scan_chain_shares", ""))
    longest_inner = max((n for chains in inner.values() for n in chains.values()), default=0)
    for clock in {c for c in clocks_of.values() if c}:
        members = [i for i, c in clocks_of.items() if c == clock]
        total = sum(lengths[i] for i in members)
        for i in members:
            if shares:
                wanted = total * shares[int(i)] / sum(shares)
            else:
                wanted = max(total / len(members), longest_inner)
            if lengths[i] > wanted * 1.01 + 2:
                report.fault(f"chains: chain {i} holds {lengths[i]} flops, over {wanted:.0f}")
    report.note("chains: " + " ".join(f"{i}:{n}" for i, n in sorted(lengths.items(), key=lambda x: int(x[0])))
                + f", {len(visited)} of the level's own flops on them")


def check_layers(design, values, level, report):
    top_layer = settings.split_list(values["routing_layers"])[-1]
    limits = ROOT / "signoff" / f"{level}.limits.toml"
    if limits.exists():
        routing = tomllib.loads(limits.read_text()).get("routing", {})
        allowed = routing.get("top_layer")
        if allowed and LAYER_ORDER.index(top_layer) > LAYER_ORDER.index(allowed):
            report.fault(f"layers: the settings route up to {top_layer}, the limit is {allowed}")
        supply = routing.get("top_supply_layer")
        pin_layer = values.get("pdn_pin_layer")
        if supply and pin_layer and LAYER_ORDER.index(pin_layer) > LAYER_ORDER.index(supply):
            report.fault(f"layers: supply pins on {pin_layer}, the limit is {supply}")
        if allowed and LAYER_ORDER.index(allowed) < LAYER_ORDER.index(top_layer):
            top_layer = allowed
    high = sorted({layer for net in design["nets"].values() for layer in net["layers"]
                   if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)})
    if high:
        report.fault(f"layers: signal wires on {high}, above {top_layer}")
    report.note(f"layers: signals up to {top_layer}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to its floorplan and scan targets.")
    parser.add_argument("level")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, help="settings file in place of flow/LEVEL.tcl")
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout, whose clock tree and repairs add to the placed utilization")
    args = parser.parse_args()

    extra = [args.settings] if args.settings else []
    values = settings.read(args.level, extra)
    macros = {values["sram_master"], *settings.split_list(values.get("block_masters", ""))}
    lefs = settings.split_list(values["cell_lefs"]) + [values["sram_lef"]]
    for block in settings.split_list(values.get("block_masters", "")):
        lefs.append(str(ROOT / "build" / block / f"{block}.lef"))
    sizes = settings.lef_sizes(lefs)
    design = read_def(args.def_file)

    report = Report()
    check_utilization(design, values, sizes, macros, report, args.routed)
    check_outline(design, values, report)
    check_keepouts(design, values, sizes, macros, report)
    check_pins(design, values, report, args.level)
    check_srams(design, values, sizes, report)
    check_partitions(design, values, sizes, report)
    check_scan(design, values, report)
    check_chains(design, values, args.level, report, args.routed)
    check_layers(design, values, args.level, report)

    for note in report.notes:
        print(f"{args.level}: {note}")
    for fault in report.faults:
        print(f"{args.level}: FAULT {fault}")
    verdict = "FAIL" if report.faults else "PASS"
    print(f"check_floorplan: {args.level} {args.def_file}: {verdict}, {len(report.faults)} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
