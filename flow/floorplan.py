#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline and macro slots from synthesized area
# ============================================================================

import argparse
import fnmatch
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings  # noqa: E402


def snap_up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 4)


def scan_twin(master, twins):
    for plain, scan in twins:
        for suffix in ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"):
            if master == plain + suffix:
                return scan + suffix
    return None


def measure(level, values, netlist, extra_lefs=()):
    """Cell area of the netlist as placed: plain flops counted as their scan twins."""
    lefs = settings.split_list(values["cell_lefs"]) + [values["sram_lef"], *extra_lefs]
    sizes = settings.lef_sizes(lefs)
    modules = settings.read_netlist(netlist)
    twins = settings.split_pairs(values["scan_twins"])
    keep_plain = settings.split_list(values.get("scan_keep_plain", ""))
    blocks = set(settings.split_list(values.get("block_masters", ""))) | {values["sram_master"]}

    figures = {"cells": 0, "flops": 0, "scan_flops": 0, "plain_flops": 0,
               "std_area_synth": 0.0, "std_area": 0.0, "macro_area": 0.0, "macros": {}}
    for master, name in settings.cell_counts(modules, level):
        if master not in sizes:
            raise SystemExit(f"floorplan.py: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master in blocks:
            figures["macros"].setdefault(master, {"count": 0, "size": [width, height]})
            figures["macros"][master]["count"] += 1
            figures["macro_area"] += width * height
            continue
        figures["cells"] += 1
        figures["std_area_synth"] += width * height
        twin = scan_twin(master, twins)
        if master.startswith(("SDFH", "SDFL")):
            figures["flops"] += 1
            figures["scan_flops"] += 1
        elif twin and not any(fnmatch.fnmatchcase(name, p) for p in keep_plain):
            figures["flops"] += 1
            figures["scan_flops"] += 1
            width = sizes[twin][0]
        elif twin or master.startswith(("DFF", "ASYNC_DFF")):
            figures["flops"] += 1
            figures["plain_flops"] += 1
        figures["std_area"] += width * height
    ports = modules[level]["ports"]
    figures["ports"] = sum(len(bits) for _, _, bits in ports)
    return figures


def buffer_outline(values, figures):
    """Width from the settings, wider than the SRAM row; height from utilization."""
    sram_w = figures["macros"][values["sram_master"]]["size"][0]
    count = int(values["sram_count"])
    channel = float(values["channel_width"])
    row = count * sram_w + count // 2 * channel
    width = snap_up(float(values["core_width"]), 2 * float(values["site_width"]))
    if width < row:
        raise SystemExit(f"floorplan.py: core width {width} um is under the SRAM row of {row:.3f} um")
    area = (figures["std_area"] + figures["macro_area"]) / (float(values["utilization"]) / 100)
    height = snap_up(area / width, 2 * float(values["row_height"]))
    return width, height, channel


def square_outline(values, figures):
    area = (figures["std_area"] + figures["macro_area"]) / (float(values["utilization"]) / 100)
    side = math.sqrt(area)
    return snap_up(side, 2 * float(values["site_width"])), snap_up(side, 2 * float(values["row_height"]))


def sram_slots(values, figures, origin, channel):
    """Pairs MY then R0, pins facing across the pair's channel, backs abutting."""
    sram_w = figures["macros"][values["sram_master"]]["size"][0]
    slots = []
    x = origin[0]
    for _ in range(int(values["sram_count"]) // 2):
        slots.append([round(x, 3), origin[1], "MY"])
        slots.append([round(x + sram_w + channel, 3), origin[1], "R0"])
        x += 2 * sram_w + channel
    return slots


def block_lefs(values):
    return [str(settings.ROOT / "build" / block / f"{block}.lef")
            for block in settings.split_list(values.get("block_masters", ""))]


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def top_plan(values, figures):
    """Partitions around the data flow: an L whose notch takes the memory writer."""
    margin = float(values["core_margin"])
    grid = float(values["block_grid"])
    row = float(values["row_height"])
    site_pair = 2 * float(values["site_width"])
    dim_w, dim_h = figures["macros"]["pgp_dim"]["size"]
    buf_w, buf_h = figures["macros"]["pgp_buf"]["size"]

    x_dim = snap_up(margin + float(values["input_column"]), grid)
    x_buf = snap_up(x_dim + dim_w + float(values["join_band"]), grid)
    y_buf = snap_up(margin, grid)
    dim_pitch = snap_down(dim_h + float(values["dim_channel"]), grid)
    y_dim0 = snap_up(margin + float(values["south_channel"]), grid)
    slots = [["pgp_dim", k, x_dim, round(y_dim0 + k * dim_pitch, 3), "R0"] for k in range(4)]
    slots.append(["pgp_buf", 0, x_buf, y_buf, "R0"])

    core_x1 = margin + snap_up(x_buf + buf_w - margin, site_pair)
    core_y1 = margin + snap_up(slots[3][3] + dim_h - margin, row)
    notch_y = margin + snap_up(y_buf + buf_h + float(values["line_band"]) - margin, row)
    notch_x = x_buf
    width, height = core_x1 + margin, core_y1 + margin
    die = [(0.0, 0.0), (width, 0.0), (width, notch_y + margin), (notch_x + margin, notch_y + margin),
           (notch_x + margin, height), (0.0, height)]
    core = [(margin, margin), (core_x1, margin), (core_x1, notch_y), (notch_x, notch_y),
            (notch_x, core_y1), (margin, core_y1)]
    return {
        "die_polygon": [[round(x, 3), round(y, 3)] for x, y in die],
        "core_polygon": [[round(x, 3), round(y, 3)] for x, y in core],
        "notch": [round(notch_x + margin, 3), round(notch_y + margin, 3), round(width, 3), round(height, 3)],
        "notch_share": round((width - notch_x - margin) * (height - notch_y - margin) / (width * height), 4),
        "dim_channel": round(dim_pitch - dim_h, 3),
        "macro_slots": slots,
    }


def plan(level, netlist, out_dir):
    values = settings.read(level)
    figures = measure(level, values, netlist, block_lefs(values))
    margin = float(values["core_margin"])
    frozen = settings.numbers(values.get("core_size", ""))
    channel = None

    top = None
    if level == "pgp_buf":
        width, height, channel = buffer_outline(values, figures)
    elif level == "pgp_top":
        top = top_plan(values, figures)
        xs = [p[0] for p in top["core_polygon"]]
        ys = [p[1] for p in top["core_polygon"]]
        width, height = max(xs) - min(xs), max(ys) - min(ys)
    else:
        width, height = square_outline(values, figures)
    if frozen:
        width, height = frozen

    core = [margin, margin, round(margin + width, 3), round(margin + height, 3)]
    die = [0.0, 0.0, round(width + 2 * margin, 3), round(height + 2 * margin, 3)]
    core_area = width * height
    if top:
        core_area = polygon_area(top["core_polygon"])
    result = {
        "level": level,
        "netlist": str(netlist),
        "figures": figures,
        "core_area": core,
        "die_area": die,
        "core_width": round(width, 3),
        "core_height": round(height, 3),
        "core_area_um2": round(core_area, 1),
        "utilization_pct": round(100 * (figures["std_area"] + figures["macro_area"]) / core_area, 2),
        "frozen": bool(frozen),
        "macro_slots": [],
    }
    if level == "pgp_buf":
        result["channel_width"] = round(channel, 3)
        result["macro_slots"] = [[values["sram_master"], index, x, y, orient] for index, (x, y, orient)
                                 in enumerate(sram_slots(values, figures, core[:2], channel))]
    if top:
        result.update(top)

    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "floorplan.json").write_text(json.dumps(result, indent=2) + "\n")
    if top:
        die = [v for point in top["die_polygon"] for v in point]
        core = [v for point in top["core_polygon"] for v in point]
    lines = [
        f"set die_area   {{{' '.join(f'{v:.3f}' for v in die)}}}",
        f"set core_area  {{{' '.join(f'{v:.3f}' for v in core)}}}",
        f"set core_area_um2 {core_area:.1f}",
        "set macro_slots {",
        *[f"  {{{master} {index} {x:.3f} {y:.3f} {orient}}}" for master, index, x, y, orient in result["macro_slots"]],
        "}",
    ]
    (out_dir / "floorplan.tcl").write_text("\n".join(lines) + "\n")
    return result


def main():
    parser = argparse.ArgumentParser(description="Derive a level's outline from its netlist.")
    parser.add_argument("level")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    build = settings.ROOT / "build" / args.level
    result = plan(args.level, args.netlist or build / "1_synth.v", args.out or build)
    figures = result["figures"]
    print(f"{args.level}: {figures['cells']} cells, {figures['flops']} flops, "
          f"std {figures['std_area']:.1f} um2 after scan swap ({figures['std_area_synth']:.1f} before), "
          f"macros {figures['macro_area']:.1f} um2")
    print(f"{args.level}: core {result['core_width']} x {result['core_height']} um, "
          f"utilization {result['utilization_pct']}%"
          + (f", channel {result['channel_width']} um" if "channel_width" in result else ""))
    if "notch" in result:
        notch_x, notch_y, width, height = result["notch"]
        print(f"{args.level}: bounding box {width} x {height} um, notch {width - notch_x:.3f} x "
              f"{height - notch_y:.3f} um, {100 * result['notch_share']:.1f}% of the box")


if __name__ == "__main__":
    main()
