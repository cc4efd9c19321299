#!/usr/bin/env python3
# ============================================================================
# check_grid.py : supply nets of an ECO against its start
# ============================================================================

import argparse
import sys
from collections import Counter
from pathlib import Path

FILL_SHAPES = {"FILLWIRE", "FILLWIREOPC"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
NET_KEYWORDS = {"USE", "SOURCE", "VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"}
SHOWN = 12


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def read_sections(path, wanted):
    """Lines of each wanted section, with their line numbers, and the units."""
    sections = {}
    units = None
    current = None
    ended = False
    try:
        handle = path.open()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    if len(words) < 4 or not words[3].isdigit():
                        raise DefError(f"{path}:{number}: cannot parse '{line.strip()}'")
                    units = int(words[3])
                elif words[0] in wanted and len(words) >= 2:
                    current = words[0]
                    if current in sections:
                        raise DefError(f"{path}:{number}: second {current} section")
                    sections[current] = []
                continue
            if words[0] == "END" and words[1:2] == [current]:
                current = None
                continue
            sections[current].append((number, line))
    if current is not None:
        raise DefError(f"{path}: {current} section without END")
    if not ended:
        raise DefError(f"{path}: no END DESIGN line, so the file may be cut short")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    return sections, units


def statements(path, lines):
    """Statements from '-' to ';', as lists of (token, line number)."""
    current = []
    for number, line in lines:
        for token in line.replace("(", " ( ").replace(")", " ) ").split():
            if not current and token != "-":
                raise DefError(f"{path}:{number}: cannot parse '{line.strip()}'")
            current.append((token, number))
            if token == ";":
                yield current
                current = []
    if current:
        raise DefError(f"{path}:{current[0][1]}: statement without ';'")


# ----------------------------------------------------------------------------
# Special nets
# ----------------------------------------------------------------------------

class Tokens:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.tokens[position][0] if position < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise DefError(f"{self.path}:{self.tokens[-1][1]}: statement ends early")
        token, number = self.tokens[self.index]
        if expected is not None and token != expected:
            raise DefError(f"{self.path}:{number}: '{token}' where '{expected}' was expected")
        self.index += 1
        return token

    def number(self):
        token, line = self.tokens[min(self.index, len(self.tokens) - 1)]
        try:
            value = int(self.take())
        except ValueError:
            raise DefError(f"{self.path}:{line}: '{token}' is not a number")
        return value

    def fail(self, what):
        token, number = self.tokens[min(self.index, len(self.tokens) - 1)]
        raise DefError(f"{self.path}:{number}: cannot parse {what} at '{token}'")


def read_point(tokens, last):
    tokens.take("(")
    values = []
    for axis in range(2):
        if tokens.peek() == "*":
            if last is None:
                tokens.fail("a '*' coordinate with no point before it")
            tokens.take()
            values.append(last[axis])
        else:
            values.append(tokens.number())
    extension = None
    if tokens.peek() != ")":
        extension = tokens.number()
    tokens.take(")")
    return (values[0], values[1], extension)


def read_path(tokens, net, kind, shapes):
    """One wire path from its layer: segments and vias."""
    layer = tokens.take()
    width = tokens.number()
    shape = ""
    style = ""
    while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE"):
        tokens.take()
        if tokens.take() == "SHAPE":
            shape = tokens.take()
        else:
            style = tokens.take()
    last = None
    mask = ""
    while True:
        token = tokens.peek()
        if token == "(":
            point = read_point(tokens, last)
            if last is not None:
                segment = tuple(sorted([last, point], key=lambda item: (item[0], item[1])))
                shapes.append((net, kind, "wire", layer, width, shape, style, mask) + segment)
            last = point
            mask = ""
        elif token == "MASK":
            tokens.take()
            mask = tokens.take()
        elif token in (None, ";", "+", "NEW"):
            break
        else:
            if last is None:
                tokens.fail("a via with no point before it")
            via = tokens.take()
            orient = ""
            if tokens.peek() in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = tokens.take()
            array = ()
            if tokens.peek() == "DO":
                tokens.take()
                columns = tokens.number()
                tokens.take("BY")
                rows = tokens.number()
                tokens.take("STEP")
                array = (columns, rows, tokens.number(), tokens.number())
            shapes.append((net, kind, "via", via, orient, shape, mask, last[:2], array))
            mask = ""
    if last is None:
        tokens.fail("a wire without points")


def read_net(path, statement):
    """Connections, attributes and shapes of one special net."""
    tokens = Tokens(path, statement)
    tokens.take("-")
    name = tokens.take()
    connections = []
    attributes = []
    shapes = []
    while tokens.peek() == "(":
        tokens.take()
        connection = []
        while tokens.peek() not in (")", None):
            connection.append(tokens.take())
        tokens.take(")")
        connections.append(" ".join(connection))
    while tokens.peek() == "+":
        tokens.take()
        keyword = tokens.peek()
        if keyword not in WIRING | NET_KEYWORDS | {"RECT", "POLYGON", "VIA", "PROPERTY"}:
            tokens.fail("a special net attribute")
        tokens.take()
        if keyword in WIRING:
            kind = keyword
            if keyword == "SHIELD":
                kind += " " + tokens.take()
            read_path(tokens, name, kind, shapes)
            while tokens.peek() == "NEW":
                tokens.take()
                read_path(tokens, name, kind, shapes)
        elif keyword == "RECT":
            layer = tokens.take()
            corners = tuple(read_point(tokens, None) for _ in range(2))
            shapes.append((name, "RECT", "rect", layer) + corners)
        elif keyword == "POLYGON":
            layer = tokens.take()
            points = []
            while tokens.peek() == "(":
                points.append(read_point(tokens, points[-1] if points else None))
            shapes.append((name, "POLYGON", "polygon", layer, tuple(points)))
        elif keyword == "VIA":
            via = tokens.take()
            orient = tokens.take() if tokens.peek() != "(" else ""
            while tokens.peek() == "(":
                shapes.append((name, "VIA", "via", via, orient, "", "", read_point(tokens, None)[:2], ()))
        elif keyword in NET_KEYWORDS:
            value = tokens.take() if keyword not in ("ESTCAP", "FIXEDBUMP") else ""
            attributes.append(f"{keyword} {value}".strip())
        else:
            attributes.append(f"PROPERTY {tokens.take()} {tokens.take()}")
    tokens.take(";")
    return name, connections, attributes, shapes


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_layout(path, nets, macros):
    sections, units = read_sections(path, {"SPECIALNETS", "COMPONENTS", "VIAS"})
    for section in ("SPECIALNETS", "COMPONENTS"):
        if section not in sections:
            raise DefError(f"{path}: no {section} section")

    supplies = {}
    for statement in statements(path, sections["SPECIALNETS"]):
        name, connections, attributes, shapes = read_net(path, statement)
        if name in nets:
            if name in supplies:
                raise DefError(f"{path}: special net {name} given twice")
            supplies[name] = (connections, attributes, shapes)
    missing = [name for name in nets if name not in supplies]
    if missing:
        raise DefError(f"{path}: no special net {', '.join(missing)}")

    vias = {}
    for statement in statements(path, sections.get("VIAS", [])):
        vias[statement[1][0]] = " ".join(token for token, _ in statement[2:])

    placed = {}
    for statement in statements(path, sections["COMPONENTS"]):
        words = [token for token, _ in statement]
        if len(words) < 3:
            raise DefError(f"{path}:{statement[0][1]}: cannot parse a component")
        if words[2] in macros:
            placed[words[1]] = " ".join(words[2:-1])
    return units, supplies, vias, placed


def is_fill(shape):
    return shape[2] in ("wire", "via") and shape[5] in FILL_SHAPES


def counts(shapes):
    table = Counter()
    for shape in shapes:
        if shape[2] == "via":
            table[("via", shape[3])] += 1
        else:
            table[("wire", shape[3])] += 1
    return table


def describe(shape):
    kind, form = shape[1], shape[2]
    if form == "wire":
        ends = " to ".join(f"({point[0]} {point[1]})" for point in shape[8:10])
        return f"{kind} {shape[3]} {shape[5] or 'wire'} {shape[4]} wide, {ends}"
    if form == "via":
        return f"{kind} {shape[5] or 'via'} {shape[3]} {shape[4]} at ({shape[7][0]} {shape[7][1]})".replace("  ", " ")
    return f"{kind} {shape[3]} {shape[4:]}"


def differences(before, after):
    lost = before - after
    added = after - before
    return list(lost.elements()), list(added.elements())


def main():
    parser = argparse.ArgumentParser(description="Compare the supply nets of a final layout with its start.")
    parser.add_argument("start", type=Path, help="DEF of the start layout")
    parser.add_argument("final", type=Path, help="DEF of the ECO's final layout")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--macros", nargs="*", default=[], help="masters of the macros and partitions")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    lines = [f"start  {args.start}", f"final  {args.final}", ""]
    faults = []
    try:
        start = read_layout(args.start, args.nets, set(args.macros))
        final = read_layout(args.final, args.nets, set(args.macros))
    except DefError as error:
        print(f"check_grid: {error}")
        print("check_grid: FAIL")
        return 1

    start_units, start_nets, start_vias, start_placed = start
    final_units, final_nets, final_vias, final_placed = final
    if start_units != final_units:
        faults.append(f"units {start_units} against {final_units}")

    # shapes by net, fill apart
    total = 0
    lines.append(f"{'net':<6} {'kind':<5} {'layer or via':<34} {'start':>8} {'final':>8}")
    for net in args.nets:
        connections, attributes, shapes = start_nets[net]
        final_connections, final_attributes, final_shapes = final_nets[net]
        if connections != final_connections:
            faults.append(f"{net}: connections {' '.join(connections)} against {' '.join(final_connections)}")
        if attributes != final_attributes:
            faults.append(f"{net}: attributes {' '.join(attributes)} against {' '.join(final_attributes)}")
        kept = [shape for shape in shapes if not is_fill(shape)]
        final_kept = [shape for shape in final_shapes if not is_fill(shape)]
        total += len(kept)
        before = counts(kept)
        after = counts(final_kept)
        for key in sorted(before.keys() | after.keys()):
            lines.append(f"{net:<6} {key[0]:<5} {key[1]:<34} {before[key]:>8} {after[key]:>8}")
        lost, added = differences(Counter(kept), Counter(final_kept))
        for shape in lost[:SHOWN]:
            faults.append(f"{net}: only in the start: {describe(shape)}")
        for shape in added[:SHOWN]:
            faults.append(f"{net}: only in the final layout: {describe(shape)}")
        if len(lost) + len(added) > 2 * SHOWN:
            faults.append(f"{net}: {len(lost)} shapes lost and {len(added)} added in all")

        # generated vias of the net, by their definitions
        for name in sorted({shape[3] for shape in kept + final_kept if shape[2] == "via"}):
            if start_vias.get(name) != final_vias.get(name):
                faults.append(f"via {name}: defined as '{start_vias.get(name)}' against '{final_vias.get(name)}'")

    # macros and partitions, whose supply pins the grid reaches
    lines += ["", f"macros and partitions  {len(start_placed)} in the start, {len(final_placed)} in the final layout"]
    for name in sorted(start_placed.keys() | final_placed.keys()):
        if start_placed.get(name) != final_placed.get(name):
            faults.append(f"{name}: '{start_placed.get(name)}' against '{final_placed.get(name)}'")

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    summary = (f"{total} shapes of {' and '.join(args.nets)} and {len(start_placed)} macros and partitions"
               f" against the start")
    lines.append(f"check_grid: {'FAIL' if faults else 'PASS'}, {summary}")
    text = "\n".join(lines) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    if faults:
        print("\n".join(lines[-len(faults) - 1:]))
    else:
        print(lines[-1])
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
