#!/usr/bin/env python3
# ============================================================================
# pins.py : pin order and positions of each level
# ============================================================================

import argparse
import fnmatch
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings  # noqa: E402

NOTCH_PIN_LENGTH = 0.2
NOTCH_PIN_GAP = 0.1


def side_of(port, sides):
    for pattern, edge in sides:
        if fnmatch.fnmatchcase(port, pattern):
            return edge
    raise SystemExit(f"pins.py: no edge for port {port}")


def bits_of(ports, name):
    for port, _, bits in ports:
        if port == name:
            return bits
    return []


def lanes_interleaved(bits, lanes, width, offsets):
    """Bit b of every lane side by side, for the bit offsets given."""
    return [bits[lane * width + offset] for offset in offsets for lane in range(lanes)]


# ----------------------------------------------------------------------------
# Orders, from the low end of each edge (south or west) to the high end
# ----------------------------------------------------------------------------

def order_pgp_buf(ports):
    control = []
    for name in ("core_clk", "rst_n", "scan_en", "scan_in", "scan_out",
                 "ctl_drain", "sts_draining", "sts_empty", "sts_lost"):
        control += bits_of(ports, name)
    tuple_bits = bits_of(ports, "lane_tuple")
    # row IDs lowest, beside the top's first dimension partition, then key columns 0 to 3
    offsets = list(range(96, 128)) + list(range(0, 96))
    west = (control
            + lanes_interleaved(bits_of(ports, "lane_credit"), 4, 1, [0])
            + lanes_interleaved(bits_of(ports, "lane_valid"), 4, 1, [0])
            + lanes_interleaved(bits_of(ports, "lane_cell"), 4, 8, range(8))
            + lanes_interleaved(tuple_bits, 4, 128, offsets))
    # the handshake and tag sit mid-edge, nearest the line picker's control
    data = bits_of(ports, "line_data")
    north = (data[:256] + bits_of(ports, "line_valid") + bits_of(ports, "line_ready")
             + bits_of(ports, "line_keep") + bits_of(ports, "line_cell") + data[256:])
    return {"west": west, "north": north}


def order_pgp_dim(ports):
    west = []
    east = []
    for name in ("core_clk", "rst_n", "scan_en", "scan_in", "scan_out",
                 "spl_write", "spl_addr", "spl_wdata", "spl_rdata"):
        east += bits_of(ports, name)
    key_in = bits_of(ports, "key_in")
    res_key = bits_of(ports, "res_key")
    res_index = bits_of(ports, "res_index")
    # lane bands from south to north, the same on both edges
    for lane in range(4):
        west += [bits_of(ports, "key_valid")[lane]] + key_in[24 * lane:24 * lane + 24]
        east += ([bits_of(ports, "res_valid")[lane]] + res_index[6 * lane:6 * lane + 6]
                 + res_key[24 * lane:24 * lane + 24])
    return {"west": west, "east": east}


def order_pgp_top(ports):
    data = bits_of(ports, "tin_data")
    west = bits_of(ports, "tin_valid") + bits_of(ports, "tin_ready") + bits_of(ports, "tin_keep")
    west += lanes_interleaved(data, 4, 128, range(96, 128))
    # key column d of every tuple beside u_dim<d>, in the partition's own lane order
    for column in range(4):
        for lane in range(4):
            west += data[128 * lane + 24 * column:128 * lane + 24 * column + 24]
    south = []
    for name in ("core_clk", "core_rst_n", "scan_en", "scan_in", "scan_out",
                 "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata",
                 "cfg_rst_n", "cfg_clk"):
        south += bits_of(ports, name)
    notch_west = (bits_of(ports, "lout_valid") + bits_of(ports, "lout_ready")
                  + bits_of(ports, "lout_keep") + bits_of(ports, "lout_cell"))
    return {"west": west, "south": south, "notch_south": bits_of(ports, "lout_data"),
            "notch_west": notch_west}


def targets_pgp_top(plan, orders):
    """Wanted places along the west edge: each key pin level with its partition pin."""
    dim_pins = json.loads((settings.ROOT / "build" / "pgp_dim" / "pins.json").read_text())
    dims = {index: (x, y) for master, index, x, y, _ in plan["macro_slots"] if master == "pgp_dim"}
    wanted = {}
    for bit in orders["west"]:
        if not bit.startswith("tin_data"):
            continue
        index = int(bit.split("[")[1].rstrip("]"))
        lane, offset = divmod(index, 128)
        if offset >= 96:
            continue
        column, key_bit = divmod(offset, 24)
        wanted[bit] = dims[column][1] + dim_pins[f"key_in[{24 * lane + key_bit}]"][3]
    return {"west": wanted}


ORDERS = {"pgp_buf": order_pgp_buf, "pgp_dim": order_pgp_dim, "pgp_top": order_pgp_top}
TARGETS = {"pgp_top": targets_pgp_top}


# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

def edges_of(plan):
    """Edge name: fixed coordinate, low and high end along it, and whether it runs east-west."""
    die = plan["die_area"]
    edges = {"west": (die[0], die[1], die[3], False), "east": (die[2], die[1], die[3], False),
             "south": (die[1], die[0], die[2], True), "north": (die[3], die[0], die[2], True)}
    if "notch" in plan:
        notch_x, notch_y, width, height = plan["notch"]
        xs = [p[0] for p in plan["die_polygon"]]
        ys = [p[1] for p in plan["die_polygon"]]
        edges = {"west": (min(xs), min(ys), max(ys), False), "south": (min(ys), min(xs), max(xs), True),
                 "notch_south": (notch_y, notch_x, width, True), "notch_west": (notch_x, notch_y, height, False)}
    return edges


def open_spans(edge, plan, sizes, halo, corner):
    """Stretches of an edge, in um along it, that no macro lines."""
    fixed, low, high, horizontal = edges_of(plan)[edge]
    blocked = []
    for master, _, x, y, _ in plan["macro_slots"]:
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        if horizontal:
            near = min(abs(box[1] - fixed), abs(fixed - box[3]))
            span = (box[0] - halo[0], box[2] + halo[0])
        else:
            near = min(abs(box[0] - fixed), abs(fixed - box[2]))
            span = (box[1] - halo[1], box[3] + halo[1])
        if near < 2.5:
            blocked.append(span)
    spans = [(low + corner, high - corner)]
    for block_low, block_high in sorted(blocked):
        next_spans = []
        for a, b in spans:
            if block_high <= a or block_low >= b:
                next_spans.append((a, b))
                continue
            if block_low > a:
                next_spans.append((a, block_low))
            if block_high < b:
                next_spans.append((block_high, b))
        spans = next_spans
    return [(a, b) for a, b in spans if b - a > 1.0]


def spread(count, spans):
    """Evenly spaced points over several stretches, in order."""
    total = sum(b - a for a, b in spans)
    step = total / count
    points = []
    for index in range(count):
        along = (index + 0.5) * step
        for a, b in spans:
            if along <= b - a:
                points.append(a + along)
                break
            along -= b - a
    return points


def legalize(wanted, spans, layers, tracks, horizontal, spacing):
    """Each pin to the free slot nearest its wanted place, in edge order."""
    slots = []
    for layer in layers:
        offset, pitch = tracks[layer][0:2] if horizontal else tracks[layer][2:4]
        step = pitch * spacing
        for a, b in spans:
            value = offset + math.ceil((a - offset) / step) * step
            while value <= b:
                slots.append((round(value, 3), layer))
                value += step
    slots.sort()
    taken = [False] * len(slots)
    result = []
    cursor = 0
    for along in wanted:
        best = None
        index = cursor
        while index < len(slots):
            if not taken[index]:
                if best is None or abs(slots[index][0] - along) < abs(slots[best][0] - along):
                    best = index
                elif slots[index][0] > along:
                    break
            index += 1
        if best is None:
            raise SystemExit("pins.py: more pins than places on an edge")
        taken[best] = True
        cursor = best + 1
        result.append(slots[best])
    return result


def snap_track(value, offset, pitch):
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def place(level, netlist, plan_file, out_dir):
    values = settings.read(level)
    plan = json.loads(Path(plan_file).read_text())
    ports = settings.read_netlist(netlist)[level]["ports"]
    sides = settings.split_pairs(values["pin_sides"])
    halo = settings.numbers(values.get("macro_halo", "0 0"))
    corner = float(values.get("pin_corner_space", "4.0"))
    tracks = {}
    items = settings.split_list(values["track_grid"])
    for i in range(0, len(items), 5):
        tracks[items[i]] = [float(v) for v in items[i + 1:i + 5]]
    sizes = {master: tuple(info["size"]) for master, info in plan["figures"]["macros"].items()}
    widths = {layer: float(width) for layer, width in settings.split_pairs(values["pin_widths"])}

    orders = ORDERS[level](ports)
    placed = set()
    for edge, bits in orders.items():
        for bit in bits:
            port = bit.split("[")[0]
            if side_of(port, sides) != edge:
                raise SystemExit(f"pins.py: {bit} ordered on {edge}, settings say {side_of(port, sides)}")
            placed.add(bit)
    missing = [bit for _, _, bits in ports for bit in bits if bit not in placed]
    if missing:
        raise SystemExit(f"pins.py: no place for {len(missing)} pins, such as {missing[:4]}")
    targets = TARGETS[level](plan, orders) if level in TARGETS else {}

    lines = []
    record = {}
    for edge, bits in orders.items():
        fixed, _, _, horizontal = edges_of(plan)[edge]
        layers = settings.split_list(values["pin_layers_vertical" if horizontal else "pin_layers_horizontal"])
        spans = open_spans(edge, plan, sizes, halo, corner)
        even = spread(len(bits), spans)
        wanted = [targets.get(edge, {}).get(bit, even[index]) for index, bit in enumerate(bits)]
        if edge in targets:
            # pins with no partition pin to meet keep their even place, in order
            order = sorted(range(len(bits)), key=lambda i: wanted[i])
            chosen = legalize([wanted[i] for i in order], spans, layers, tracks, horizontal, 2)
            places = [None] * len(bits)
            for i, slot in zip(order, chosen):
                places[i] = slot
        else:
            places = [(snap_track(along, *(tracks[layers[i % len(layers)]][0:2] if horizontal
                                            else tracks[layers[i % len(layers)]][2:4])),
                       layers[i % len(layers)]) for i, along in enumerate(even)]
        for bit, (along, layer) in zip(bits, places):
            x, y = (along, fixed) if horizontal else (fixed, along)
            record[bit] = [edge, layer, x, y]
            if not edge.startswith("notch"):
                lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                             f"-force_to_die_boundary")
                continue
            # A pin on an inner edge is not moved to the bounding box: it is
            # given its size and set just inside the edge. The router takes
            # the notch for an obstruction, so the pin keeps an end-of-line
            # gap from it.
            width = widths[layer]
            setback = NOTCH_PIN_LENGTH / 2 + NOTCH_PIN_GAP
            if horizontal:
                size, y = (width, NOTCH_PIN_LENGTH), y - setback
            else:
                size, x = (NOTCH_PIN_LENGTH, width), x - setback
            lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")

    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "pins.tcl").write_text("\n".join(lines) + "\n")
    (out_dir / "pins.json").write_text(json.dumps(record, indent=1) + "\n")
    return record


def main():
    parser = argparse.ArgumentParser(description="Order and place a level's pins.")
    parser.add_argument("level")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    build = settings.ROOT / "build" / args.level
    out = args.out or build
    record = place(args.level, args.netlist or build / "1_synth.v", out / "floorplan.json", out)
    counts = {}
    for edge, *_ in record.values():
        counts[edge] = counts.get(edge, 0) + 1
    print(f"{args.level}: " + ", ".join(f"{count} pins {edge}" for edge, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
