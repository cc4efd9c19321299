#!/usr/bin/env python3
# ============================================================================
# base_check.py : same cells in the same places, fill included
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|LOCKED|UNPLACED|COVER)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")


def components(def_file):
    """Master, place and orientation of every component of a DEF."""
    cells = {}
    inside = False
    statement = ""
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            place = PLACE.search(statement)
            statement = ""
            if len(words) < 3 or words[0] != "-":
                continue
            cells[words[1]] = (words[2], place.group(2, 3, 4) if place else None)
    if not inside:
        raise ValueError(f"{def_file} has no COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Compare the base layers of two DEFs.")
    parser.add_argument("start", help="DEF of the frozen layout")
    parser.add_argument("final", help="DEF after the metal-only change")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = sorted(set(start) & set(final))
    resized = [name for name in kept if start[name][0] != final[name][0]]
    moved = [name for name in kept if start[name][1] != final[name][1]]
    fill = sum(1 for master, _ in start.values() if master.startswith(("FILLER", "DECAP", "TAPCELL")))

    lines = [f"{'figure':<18} {'cells':>8}",
             f"{'components_start':<18} {len(start):>8}",
             f"{'components_final':<18} {len(final):>8}",
             f"{'fill_and_taps':<18} {fill:>8}",
             f"{'added':<18} {len(added):>8}",
             f"{'removed':<18} {len(removed):>8}",
             f"{'resized':<18} {len(resized):>8}",
             f"{'moved':<18} {len(moved):>8}",
             ""]
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines += [f"{label} {name.replace(chr(92), '')}" for name in names[:50]]
    changed = len(added) + len(removed) + len(resized) + len(moved)
    verdict = "PASS" if changed == 0 else "FAIL"
    lines.append(f"base_layers: {changed} cells differ {verdict}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8] + lines[-1:]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
