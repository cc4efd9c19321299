#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order table of a level from its DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

SIDE_ORDER = ["west", "south", "east", "north", "notch west", "notch south", "notch east", "notch north"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    vertices = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(vertices) == 2:
        (x0, y0), (x1, y1) = vertices
        vertices = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\w+)", entry)
        pins.append({
            "name": name.group(1),
            "direction": DIRECTIONS.get(direction.group(1) if direction else "", "?"),
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
            "place": place,
        })
    return units, vertices, pins


# ----------------------------------------------------------------------------
# Sides of the outline
# ----------------------------------------------------------------------------

def inside(vertices, x, y):
    crossings = 0
    for (xa, ya), (xb, yb) in zip(vertices, vertices[1:] + vertices[:1]):
        if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
            crossings += 1
    return crossings % 2 == 1


def edges(vertices):
    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    box = (min(xs), min(ys), max(xs), max(ys))
    found = []
    for (xa, ya), (xb, yb) in zip(vertices, vertices[1:] + vertices[:1]):
        middle_x, middle_y = (xa + xb) / 2, (ya + yb) / 2
        if xa == xb:
            outward = "west" if inside(vertices, middle_x + 1, middle_y) else "east"
            on_box = xa in (box[0], box[2])
        else:
            outward = "south" if inside(vertices, middle_x, middle_y + 1) else "north"
            on_box = ya in (box[1], box[3])
        if on_box:
            side = outward
        else:
            # an inner edge is named by the side of the notch that it forms
            side = "notch " + {"west": "east", "east": "west", "south": "north", "north": "south"}[outward]
        found.append((side, (xa, ya), (xb, yb)))
    return found


def nearest_side(outline, x, y):
    best = None
    for side, (xa, ya), (xb, yb) in outline:
        px = min(max(x, min(xa, xb)), max(xa, xb))
        py = min(max(y, min(ya, yb)), max(ya, yb))
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, side)
    return best[1]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, vertices, pins = read_def(args.def_file)
    outline = edges(vertices)

    sides = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if not pin["place"] or not pin["shapes"]:
            print(f"pin_order: {pin['name']} is not placed", file=sys.stderr)
            return 1
        x, y = int(pin["place"].group(1)), int(pin["place"].group(2))
        layer, xa, ya, xb, yb = pin["shapes"][0]
        center_x = x + (int(xa) + int(xb)) / 2
        center_y = y + (int(ya) + int(yb)) / 2
        side = nearest_side(outline, center_x, center_y)
        along = center_x if side.split()[-1] in ("south", "north") else center_y
        sides[side].append((along, pin["name"], pin["direction"], layer, center_x / units, center_y / units))

    level = args.level
    banner = "=" * 76
    title = f"{level}: pin order"
    lines = [f".. {banner}", f".. {level}.rst : pin order of {level}, generated", f".. {banner}", "",
             "=" * len(title), title, "=" * len(title), "",
             f"This table is written by ``scripts/pin_order.py`` from the routed DEF of",
             f"``{level}`` (``make pin-tables``) and is not edited by hand. Positions are",
             "the centres of the pin shapes in um from the lower left corner of the die.",
             "Pins on the south and north edges are counted from west to east, and pins",
             "on the west and east edges from south to north, starting at 1.", ""]

    ordered = [side for side in SIDE_ORDER if side in sides]
    lines += ["Sides", "=====", "", "The signal pins of each side are summarized in the table below.", ""]
    rows = []
    for side in ordered:
        entries = sorted(sides[side])
        layers = Counter(entry[3] for entry in entries)
        rows.append((side, len(entries), ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())),
                     entries[0][1], entries[-1][1]))
    lines += table(("Side", "Pins", "Layers", "First", "Last"), rows) + [""]

    if supplies:
        lines += ["The supply pins are listed in the table below.", ""]
        rows = []
        for pin in supplies:
            layers = Counter(shape[0] for shape in pin["shapes"])
            rows.append((pin["name"], pin["use"].lower(), ", ".join(sorted(layers)), sum(layers.values())))
        lines += table(("Pin", "Use", "Layers", "Shapes"), rows) + [""]

    for side in ordered:
        heading = f"{side.capitalize()} side"
        lines += [heading, "=" * len(heading), "",
                  f"The pins of the {side} side are listed in the table below,",
                  "in their order along it.", ""]
        rows = [(order, name, direction, layer, f"{x:.3f}", f"{y:.3f}")
                for order, (_, name, direction, layer, x, y) in enumerate(sorted(sides[side]), 1)]
        lines += table(("Order", "Pin", "Dir", "Layer", "x, um", "y, um"), rows) + [""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    total = sum(len(entries) for entries in sides.values())
    print(f"pin_order: {args.out}, {total} signal pins on {len(ordered)} sides, {len(supplies)} supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
