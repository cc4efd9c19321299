#!/usr/bin/env python3
# ============================================================================
# count.py : cells added, removed, moved and resized by an ECO
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(def_file):
    """Master and place of every logic cell; fill and taps left out."""
    cells = {}
    inside = False
    pending = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match:
                pending = [match.group(1), match.group(2), match.group(3)]
            elif pending:
                pending[2] += line
            if pending and ";" in pending[2]:
                name, master, rest = pending
                pending = None
                if PHYSICAL.match(master):
                    continue
                place = PLACE.search(rest)
                cells[name] = (master, place.group(2, 3, 4) if place else None)
    return cells


def vt_free(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO changed.")
    parser.add_argument("start", help="DEF of the frozen layout")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--budget", type=int, default=300)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = set(start) & set(final)
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][1] != final[name][1])
    total = len(added) + len(moved) + len(resized)

    lines = [f"{'figure':<16} {'cells':>8}",
             f"{'cells_added':<16} {len(added):>8}",
             f"{'cells_removed':<16} {len(removed):>8}",
             f"{'cells_moved':<16} {len(moved):>8}",
             f"{'cells_resized':<16} {len(resized):>8}",
             f"{'changed':<16} {total:>8}",
             f"{'budget':<16} {args.budget:>8}",
             ""]
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        lines += [f"{label} {name.replace(chr(92), '')}" for name in names]
    verdict = "PASS" if total <= args.budget else "FAIL"
    lines.append(f"eco_cells: {total} of {args.budget} {verdict}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8] + lines[-1:]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
