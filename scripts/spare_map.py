#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare cell maps and tables of every level
# ============================================================================

import argparse
import collections
import re
import struct
import sys
import textwrap
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_scan_shift import CheckError  # noqa: E402
from check_targets import CELL_LEFS, SRAM_LEF, lef_sizes, read_def  # noqa: E402

LEVELS = ("pgp_dim", "pgp_buf", "pgp_top")
SPARE = re.compile(r"^spare_g(\d{3})_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_g(\d{3})_tie(\d+)$")
KINDS = ("dff", "nand2", "nor2", "inv", "buf", "bufx4", "xor2", "aoi22", "oai22", "tielo", "tiehi")
TIE_FANOUT = 8
REACH_UM = (20.0, 40.0)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# the top's control registers that a late change is expected to touch
REACH_TARGETS = {
    "tuple input control": re.compile(r"^u_tuple_input\.(?!lane_tuple)"),
    "register block": re.compile(r"^u_reg_block\."),
}

PICTURE_WIDTH = 480
COLORS = {
    "background": (255, 255, 255),
    "row": (232, 232, 232),
    "macro": (150, 150, 150),
    "logic": (120, 150, 190),
    "flop": (20, 70, 200),
    "gate": (210, 30, 30),
    "tie": (230, 150, 20),
    "used": (0, 160, 60),
}


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def module_of(name):
    """Instance path up to the first unit instance (u_...), or the top."""
    parts = re.split(r"\.(?![^\[]*\])", plain(name))
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return None


def tie_nets(path):
    """Loads of every spare tie net in the DEF's NETS section."""
    nets = {}
    section = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                section = True
                continue
            if not section:
                continue
            if words[0] == "END":
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            statement, pending = pending.split(), ""
            if statement[0] == "-" and TIE_NET.match(statement[1]):
                connections = " ".join(statement).split(" + ")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                nets[statement[1]] = pins
    return nets


def netlist_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[1].startswith("spare_g"):
                names.add(words[1])
    return names


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def regions_of(design, sizes):
    """Rows cut at every x where a row ends, stacked by x extent, as the
    placement stage forms them."""
    dbu = design["dbu"]
    height = sizes["TAPCELL_ASAP7_75t_R"][1]
    rows = [(x / dbu, x / dbu + count * step / dbu, y / dbu) for x, y, count, step in design["rows"]]
    ends = sorted({round(value, 3) for row in rows for value in row[:2]})
    pieces = []
    for x0, x1, y in rows:
        left = x0
        for end in ends:
            if left + 0.001 < end <= x1 + 0.001:
                pieces.append((left, end, y))
                left = end
    pieces.sort(key=lambda piece: (piece[2], piece[0]))
    regions, open_regions = [], {}
    for x0, x1, y in pieces:
        key = (round(x0, 3), round(x1, 3))
        index = open_regions.get(key)
        if index is not None and abs(regions[index][3] - y) < 0.001:
            regions[index][3] = y + height
            continue
        open_regions[key] = len(regions)
        regions.append([x0, x1, y, y + height])
    return regions


def region_name(level, region, macros):
    x0, x1, y0, y1 = region
    if level == "pgp_dim":
        return "core"
    boxes = sorted(macros.values())
    if level == "pgp_buf":
        banks = {int(re.search(r"g_bank\\?\[(\d+)", name).group(1)): box for name, box in macros.items()}
        sram_top = max(box[3] for box in banks.values())
        if y0 < sram_top:
            if x0 >= max(box[2] for box in banks.values()) - 0.01:
                return "east of the SRAM row"
            left = max((box[2], bank) for bank, box in banks.items() if box[2] <= x0 + 2.5)[1]
            right = min((box[0], bank) for bank, box in banks.items() if box[0] >= x1 - 2.5)[1]
            return f"pin channel of banks {left} and {right}, and above"
        under = sorted(bank for bank, box in banks.items() if box[0] < x1 - 2.5 and box[2] > x0 + 2.5)
        return ("above bank " if len(under) == 1 else "above banks ") + " and ".join(str(bank) for bank in under)
    dims = [box for name, box in macros.items() if name.startswith("u_dim")]
    buf = macros["u_buf"]
    if x1 <= min(box[0] for box in dims) + 0.01:
        return "input column"
    if y0 >= buf[3] - 0.01 and x0 >= buf[0] - 1.0:
        return "line band"
    if x0 >= max(box[2] for box in dims) - 0.01:
        return "join band"
    under = sorted((box for box in dims if box[3] <= y0 + 0.01), key=lambda box: box[1])
    if not under:
        return "south channel"
    return "channel above " + [name for name, box in macros.items() if box == under[-1]][0]


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def write_png(path, width, height, pixels, text):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(pixels[row]) for row in range(height))
    data = (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"tEXt", b"Comment\x00" + text.encode())
            + chunk(b"IDAT", zlib.compress(raw, 9))
            + chunk(b"IEND", b""))
    path.write_bytes(data)


def picture(path, design, regions, macros, logic, spares, source):
    dbu = design["dbu"]
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    die_w, die_h = (max(xs) - min(xs)) / dbu, (max(ys) - min(ys)) / dbu
    scale = PICTURE_WIDTH / die_w
    width, height = PICTURE_WIDTH, max(1, round(die_h * scale))
    pixels = [bytearray(COLORS["background"] * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, color):
        left, right = max(0, int(x0 * scale)), min(width, max(int(x0 * scale) + 1, int(x1 * scale)))
        top, bottom = max(0, int((die_h - y1) * scale)), min(height, max(int((die_h - y1) * scale) + 1,
                                                                          int((die_h - y0) * scale)))
        for row in range(top, bottom):
            pixels[row][3 * left:3 * right] = bytes(color) * (right - left)

    for x0, x1, y0, y1 in regions:
        fill(x0, y0, x1, y1, COLORS["row"])
    for x0, y0, x1, y1 in macros.values():
        fill(x0, y0, x1, y1, COLORS["macro"])
    density = collections.Counter((int(x * scale), int((die_h - y) * scale)) for x, y in logic)
    peak = max(density.values()) if density else 1
    for (column, row), count in density.items():
        if 0 <= column < width and 0 <= row < height:
            share = min(1.0, count / peak * 1.5)
            base = COLORS["row"]
            color = [round(base[k] + (COLORS["logic"][k] - base[k]) * share) for k in range(3)]
            pixels[row][3 * column:3 * column + 3] = bytes(color)
    mark = max(1.5, 3.0 / scale)
    for spare in sorted(spares, key=lambda spare: spare.get("used", False)):
        color = COLORS["flop" if spare["kind"] == "dff" else "tie" if spare["kind"].startswith("tie") else "gate"]
        size = mark
        if spare.get("used"):
            color, size = COLORS["used"], mark * 1.6
        fill(spare["x"] - size / 2, spare["y"] - size / 2, spare["x"] + size / 2, spare["y"] + size / 2, color)
    write_png(path, width, height, pixels,
              f"Generated by scripts/spare_map.py from {source}. "
              "Blue: spare flops, red: spare gates, orange: tie cells, green: used spares, grey: macros.")


# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

def read_level(level, build, sizes, faults):
    final = read_def(build / level / "6_final.def")
    placed = read_def(build / level / "5_place.def")
    dbu = final["dbu"]

    def spares_of(design):
        found = {}
        for name, master, location, orient in design["components"]:
            if name.startswith("spare_"):
                found[name] = (master, location, orient)
        return found

    before, after = spares_of(placed), spares_of(final)
    if not before:
        faults.append(f"{level}: no spare cells in 5_place.def")
    for name, (master, location, orient) in before.items():
        if name not in after:
            faults.append(f"{level}: {name} is missing from 6_final.def")
        elif after[name] != (master, location, orient):
            faults.append(f"{level}: {name} changed from {master} at {location} to "
                          f"{after[name][0]} at {after[name][1]}")
    netlist = netlist_names(build / level / "6_final.v")
    for name in before:
        if name not in netlist:
            faults.append(f"{level}: {name} is missing from 6_final.v")
    for name in after:
        if not SPARE.match(name) or SPARE.match(name).group(2) not in KINDS:
            faults.append(f"{level}: {name} does not follow the spare naming")

    for net, pins in tie_nets(build / level / "6_final.def").items():
        loads = [pin for pin in pins if not SPARE.match(pin[0]) or not SPARE.match(pin[0]).group(2).startswith("tie")]
        if len(loads) > TIE_FANOUT:
            faults.append(f"{level}: {net} has {len(loads)} loads, over {TIE_FANOUT}")
        if any(not SPARE.match(instance) for instance, _ in pins):
            faults.append(f"{level}: {net} reaches a cell that is not a spare")

    macros, logic, registers = {}, [], []
    for name, master, location, orient in final["components"]:
        if location is None or name.startswith("spare_") or PHYSICAL.match(master):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        x, y = location[0] / dbu, location[1] / dbu
        if master in ("pgp_dim", "pgp_buf", "fakeram_256x128"):
            macros[name] = (x, y, x + width, y + height)
            continue
        logic.append((x + width / 2, y + height / 2))
        module = module_of(name)
        if module:
            registers.append((x + width / 2, y + height / 2, module, plain(name)))

    spares = []
    for name, (master, location, orient) in after.items():
        match = SPARE.match(name)
        width, height = sizes[master]
        spares.append({"name": name, "group": int(match.group(1)), "kind": match.group(2),
                       "x": location[0] / dbu + width / 2, "y": location[1] / dbu + height / 2})
    return final, sizes, macros, logic, registers, spares


def nearest_module(spare, registers):
    best = min(registers, key=lambda register: abs(register[0] - spare["x"]) + abs(register[1] - spare["y"]))
    return best[2]


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = textwrap.wrap(title, 78) + ["", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def level_section(level, build, sizes, faults, image_dir):
    design, sizes, macros, logic, registers, spares = read_level(level, build, sizes, faults)
    regions = regions_of(design, sizes)
    if not spares:
        return []
    groups = collections.defaultdict(list)
    for spare in spares:
        groups[spare["group"]].append(spare)

    # group spread and region
    spans = []
    by_region = collections.defaultdict(collections.Counter)
    for group, members in groups.items():
        xs = [spare["x"] for spare in members]
        ys = [spare["y"] for spare in members]
        spans.append(max(max(xs) - min(xs), max(ys) - min(ys)))
        x, y = sum(xs) / len(xs), sum(ys) / len(ys)
        name = "outside the rows"
        for region in regions:
            if region[0] - 0.5 <= x <= region[1] + 0.5 and region[2] - 0.5 <= y <= region[3] + 0.5:
                name = region_name(level, region, macros)
                break
        by_region[name]["groups"] += 1
        by_region[name]["cells"] += len(members)
    region_area = collections.Counter()
    for region in regions:
        region_area[region_name(level, region, macros)] += (region[1] - region[0]) * (region[3] - region[2])

    by_module = collections.defaultdict(collections.Counter)
    for group, members in groups.items():
        module = nearest_module(members[0], registers)
        by_module[module]["groups"] += 1
        by_module[module]["cells"] += len(members)

    image = image_dir / f"{level}_spares.png"
    picture(image, design, regions, macros, logic, spares, f"build/{level}/6_final.def")

    kinds = collections.Counter(spare["kind"] for spare in spares)
    lines = [level, "=" * len(level), ""]
    lines += textwrap.wrap(f"The level holds {len(groups)} groups of {len(spares):,} cells in all "
                           f"({', '.join(f'{kinds[kind]} {kind}' for kind in KINDS if kinds[kind])}). "
                           f"The cells of a group lie within {max(spans):.1f} um of each other.", 78) + [""]
    lines += [f".. image:: img/{image.name}", f"   :alt: spare cells of {level}", ""]
    rows = [(name, f"{region_area[name]:,.0f}", counts["groups"], counts["cells"])
            for name, counts in sorted(by_region.items(), key=lambda item: -item[1]["groups"])]
    if level == "pgp_top":
        points = [(x, y) for x, y, module, name in registers if module == "u_reg_block"]
        x0, x1 = min(x for x, _ in points), max(x for x, _ in points)
        y0, y1 = min(y for _, y in points), max(y for _, y in points)
        inside = [members for members in groups.values()
                  if x0 <= sum(spare["x"] for spare in members) / len(members) <= x1
                  and y0 <= sum(spare["y"] for spare in members) / len(members) <= y1]
        rows.append((f"register block area ({x1 - x0:.0f} x {y1 - y0:.0f} um, within the join band)",
                     f"{(x1 - x0) * (y1 - y0):,.0f}", len(inside), sum(len(members) for members in inside)))
    lines += table("The spares by region are given in the table below.",
                   ("Region", "Row area, um2", "Groups", "Cells"), rows)
    rows = [(module, counts["groups"], counts["cells"])
            for module, counts in sorted(by_module.items(), key=lambda item: (-item[1]["groups"], item[0]))]
    lines += table("The spares by the module of the nearest register are given in the table below.",
                   ("Module", "Groups", "Cells"), rows)

    if level == "pgp_top":
        targets = {label: [(x, y) for x, y, module, name in registers if pattern.match(name)]
                   for label, pattern in REACH_TARGETS.items()}
        for label, points in targets.items():
            if not points:
                faults.append(f"{level}: no registers of the {label}")
        header = ["Kind"] + [f"{label}, {reach:.0f} um" for label in targets for reach in REACH_UM]
        rows = []
        totals = [0] * (len(header) - 1)
        for kind in KINDS:
            row = [kind]
            column = 0
            for label, points in targets.items():
                for reach in REACH_UM:
                    count = sum(1 for spare in spares if spare["kind"] == kind and points and
                                min(abs(spare["x"] - x) + abs(spare["y"] - y) for x, y in points) <= reach)
                    row.append(count)
                    totals[column] += count
                    column += 1
            rows.append(row)
        rows.append(["all"] + totals)
        lines += table("The spares within reach of the tuple input's control registers (every register of "
                       "``u_tuple_input`` but ``lane_tuple``) and of the register block, counted by kind at a "
                       "Manhattan distance from the nearest such register, are given in the table below.",
                       header, rows)
    return lines


def used_spares(base_def, eco_def):
    """Spares whose input left its tie net between the base and an ECO."""
    before = tie_nets(base_def)
    after = tie_nets(eco_def)
    tied_before = {instance for pins in before.values() for instance, _ in pins}
    tied_after = {(instance, pin) for pins in after.values() for instance, pin in pins}
    used = set()
    for pins in before.values():
        for instance, pin in pins:
            match = SPARE.match(instance)
            if match and not match.group(2).startswith("tie") and (instance, pin) not in tied_after:
                used.add(instance)
    return used, tied_before


def revision_section(build, eco_def, sizes, faults, image_dir):
    level = "pgp_top"
    design, sizes, macros, logic, registers, spares = read_level(level, build, sizes, faults)
    regions = regions_of(design, sizes)
    used, _ = used_spares(build / level / "6_final.def", eco_def)
    eco = read_def(eco_def)
    places = {name: (master, location) for name, master, location, orient in eco["components"]
              if name.startswith("spare_")}
    for spare in spares:
        spare["used"] = spare["name"] in used
        if places.get(spare["name"], (None, None))[1] is None:
            faults.append(f"revision A1: {spare['name']} is missing or unplaced")
    if not used:
        faults.append(f"revision A1: no spare of {eco_def} is wired")
    image = image_dir / "pgp_top-reva1_spares.png"
    picture(image, design, regions, macros, logic, spares, str(eco_def.relative_to(ROOT)) if
            eco_def.is_absolute() and ROOT in eco_def.parents else str(eco_def))

    targets = {label: [(x, y) for x, y, module, name in registers if pattern.match(name)]
               for label, pattern in REACH_TARGETS.items()}
    header = ["Kind", "Base", "Used", "Left"] + [f"left, {label}, {REACH_UM[0]:.0f} um" for label in targets]
    rows = []
    totals = [0] * (len(header) - 1)
    for kind in KINDS:
        members = [spare for spare in spares if spare["kind"] == kind]
        if not members:
            continue
        left = [spare for spare in members if not spare["used"]]
        row = [kind, len(members), len(members) - len(left), len(left)]
        for label, points in targets.items():
            row.append(sum(1 for spare in left if min(abs(spare["x"] - x) + abs(spare["y"] - y)
                                                      for x, y in points) <= REACH_UM[0]))
        rows.append(row)
        totals = [total + value for total, value in zip(totals, row[1:])]
    rows.append(["all"] + totals)

    title = "pgp_top at revision A1"
    lines = [title, "=" * len(title), ""]
    lines += textwrap.wrap(f"Revision A1 wires {len(used)} spare cells of the top into the stall status in "
                           "metal alone. They are marked green on the layout below, over the spares "
                           "that remain for later changes.", 78) + [""]
    lines += [f".. image:: img/{image.name}", "   :alt: spare cells of pgp_top at revision A1", ""]
    lines += table("The spares of the top by kind, used by revision A1 and left, with those left within "
                   f"{REACH_UM[0]:.0f} um of the tuple input's control registers and of the register block, "
                   "are given in the table below.", header, rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "spare_map.rst")
    parser.add_argument("--images", type=Path, default=ROOT / "doc" / "img")
    parser.add_argument("--revision-a1", type=Path, required=True,
                        help="final DEF of the top at revision A1")
    args = parser.parse_args()

    sizes = lef_sizes(CELL_LEFS + [SRAM_LEF])
    for level in ("pgp_dim", "pgp_buf"):
        sizes.update(lef_sizes([args.build / level / f"{level}.lef"]))
    faults = []
    rule = ".. " + "=" * 76
    lines = [rule, ".. spare_map.rst : spare cells of every level, generated", rule, "",
             ".. Generated by scripts/spare_map.py from the routed layouts. Do not edit.", "",
             "=====================================",
             "Positano-GP slice: spare cell map",
             "=====================================", "",
             ".. sectnum::", "",
             "This map is generated from the routed layout of each level. Each spare cell is",
             "marked on the layout, blue for flops, red for gates and orange for tie cells,",
             "over the placed logic in blue-grey. A group counts in the region that holds its",
             "centre, and in the module of the register nearest to it. The script fails",
             "when a spare of the placement is missing from the routed layout or its",
             "netlist, has moved or changed its cell, or when a tie net has more than",
             f"{TIE_FANOUT} loads or reaches a cell that is not a spare.", ""]
    try:
        for level in LEVELS:
            lines += level_section(level, args.build, sizes, faults, args.images)
        lines += revision_section(args.build, args.revision_a1, sizes, faults, args.images)
    except CheckError as error:
        print(f"spare_map.py: {error}")
        return 1
    if faults:
        for fault in faults[:20]:
            print(f"spare_map.py: {fault}")
        print(f"spare_map.py: {len(faults)} faults")
        return 1
    args.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"spare_map.py: {args.out} and {len(LEVELS) + 1} pictures in {args.images}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
