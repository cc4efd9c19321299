#!/usr/bin/env python3
# ============================================================================
# bumps.py : supply feed points of the top on its M9 straps
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings  # noqa: E402

STRIPE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def straps(def_file, layer):
    """Vertical straps of each supply net on one layer: (x, y low, y high) in um."""
    found = {}
    net = None
    inside = False
    for line in Path(def_file).read_text().splitlines():
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            net = words[1]
        match = STRIPE.search(line)
        if match and match.group(1) == layer:
            x0, y0 = int(match.group(3)), int(match.group(4))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            found.setdefault(net, []).append((x0 / 1000, min(y0, y1) / 1000, max(y0, y1) / 1000))
    return found


def main():
    parser = argparse.ArgumentParser(description="Place the top's bumps on its M9 straps.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    values = settings.read("pgp_top")
    pitch = float(values["bump_pitch"])
    layer = values["pdn_pin_layer"]
    found = straps(args.def_file, layer)

    # A checkerboard of VDD and VSS bumps. M9 is thin, so a bump feeds the
    # straps of its net under its whole pad, modelled as points along them.
    size = float(values["bump_size"])
    steps = int(size // 4)
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    columns = int(max(x for lines in found.values() for x, _, _ in lines) // pitch) + 1
    rows = int(max(y for lines in found.values() for _, _, y in lines) // pitch) + 1
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x, y = pitch * (column + 0.5), pitch * (row + 0.5)
            fed = False
            for strap_x, low, high in found.get(net, []):
                if abs(strap_x - x) > size / 2:
                    continue
                for step in range(steps + 1):
                    along = y - size / 2 + step * size / steps
                    if low <= along <= high:
                        points[net].append((strap_x, along))
                        fed = True
            bumps[net] += fed

    lines = [f"# feed points: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps of {size:g} um on a "
             f"{pitch:g} um pitch, on the {layer} straps under each pad"]
    for net, places in points.items():
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in places)
        lines.append(f"sources.{net} = [{entries}]")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
