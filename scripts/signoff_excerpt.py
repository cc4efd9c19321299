#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py : short excerpt of a sign-off report
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FIGURES = [
    ("setup_slack_ns", "setup slack, worst mode and corner", "ns"),
    ("hold_slack_ns", "hold slack, worst mode and corner", "ns"),
    ("clock_skew_ns", "clock skew", "ns"),
    ("power_mw", "power", "mW"),
    ("ir_drop_pct", "static IR drop, worst net", "%"),
    ("drc_violations", "DRC violations judged", ""),
    ("router_violations", "router violations", ""),
    ("lines_percent", "RTL lines covered", "%"),
    ("branches_percent", "RTL branches covered", "%"),
    ("mutants_percent", "mutants caught", "%"),
    ("control_mutants_percent", "control mutants caught", "%"),
    ("bench_tuples_per_cycle", "bench tuples a cycle", ""),
    ("synth_cells", "synthesized cells", ""),
    ("placed_cells", "placed cells", ""),
    ("utilisation_pct", "utilization, routed", "%"),
    ("die_area_um2", "die area", "um2"),
]


WORST_COUNT = 3
PATH_CHECKS = (("setup", "SS"), ("hold", "FF"))
PORT_CELLS = ("in", "out", "inout")
ROUNDING_NS = 0.00006

# Written into the checkout by the sign-off runs and their excerpts
RUN_RECORD = "runs/signoff.csv"
RUN_FOLDERS = ("runs/signoff/", "runs/checks/")

PIN_LINE = re.compile(r"^\s*(?:-?[\d.]+\s+){3,5}[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack\s+\((?:MET|VIOLATED)\)\s*$")
SLACK_FIGURE = re.compile(r"^setup_slack_(.+)_SS_ns$")


class ReportError(Exception):
    pass


def instance_of(pin, cell):
    if cell in PORT_CELLS or "/" not in pin:
        return None
    return pin.rsplit("/", 1)[0]


def read_path(block, where):
    lines = block.splitlines()
    start = lines[0].split()[0] if lines and lines[0].split() else None
    end = next((line.split()[1] for line in lines
                if line.startswith("Endpoint: ") and len(line.split()) > 1), None)
    arrival = next((index for index, line in enumerate(lines)
                    if line.strip().endswith("data arrival time")), None)
    slack = next((float(match.group(1)) for match in map(SLACK_LINE.match, lines) if match), None)
    if None in (start, end, arrival, slack):
        raise ReportError(f"{where} is cut short: no endpoint, arrival time or slack line")

    # The end point is the last pin before the arrival time, and the data
    # path leaves the start point at its last line before that.
    pins = []
    for line in lines[:arrival]:
        match = PIN_LINE.match(line)
        if match:
            pin, cell = match.groups()
            pins.append((pin, instance_of(pin, cell)))
    if not pins or end not in pins[-1]:
        raise ReportError(f"{where} does not end at its end point {end}")
    launch = [index for index, names in enumerate(pins[:-1]) if start in names]
    if not launch:
        raise ReportError(f"{where} never passes its start point {start}")
    depth = sum(1 for _, instance in pins[launch[-1] + 1:-1] if instance is not None)
    return slack, depth, start, end


def read_paths(report):
    try:
        text = report.read_text()
    except OSError as error:
        raise ReportError(f"cannot read {report}: {error.strerror}")
    blocks = text.split("\nStartpoint: ")[1:]
    if text.startswith("Startpoint: "):
        blocks.insert(0, text[len("Startpoint: "):])
    paths = [read_path(block, f"{report}, path {number}") for number, block in enumerate(blocks, 1)]
    if len(paths) < WORST_COUNT:
        raise ReportError(f"{report} holds {len(paths)} paths, fewer than {WORST_COUNT}")
    return sorted(paths)[:WORST_COUNT]


def worst_paths(run, figures):
    modes = sorted(match.group(1) for match in map(SLACK_FIGURE.match, figures) if match)
    if not modes:
        raise ReportError(f"{run / 'report.json'} records no setup slack at SS for any mode")
    rows = []
    for mode in modes:
        for check, corner in PATH_CHECKS:
            report = run / "timing" / mode / corner / f"{check}.rpt"
            paths = read_paths(report)

            # A report cut short between two paths still parses, so it must
            # hold the worst slack that the run recorded, within the 0.1 ps
            # to which the report rounds.
            key = f"{check}_slack_{mode}_{corner}_ns"
            recorded = figures.get(key)
            if not isinstance(recorded, (int, float)):
                raise ReportError(f"{run / 'report.json'} records no figure {key}")
            if paths[0][0] > recorded + ROUNDING_NS:
                raise ReportError(f"{report}: worst slack {paths[0][0]:.4f} ns, "
                                  f"but the run recorded {recorded} ns")
            rows += [(mode, check, corner) + path for path in paths]

    width = max(len(row[5]) for row in rows)
    lines = ["", f"worst paths, {WORST_COUNT} of each mode and check (timing/MODE/SS/setup.rpt, "
                 "timing/MODE/FF/hold.rpt), depth in cells on the data path",
             f"{'mode':<6} {'check':<6} {'corner':<6} {'slack ns':>9} {'depth':>5}  "
             f"{'start point':<{width}}  end point"]
    for mode, check, corner, slack, depth, start, end in rows:
        lines.append(f"{mode:<6} {check:<6} {corner:<6} {slack:>9.4f} {depth:>5}  {start:<{width}}  {end}")
    return lines


def changed_files():
    listing = subprocess.run(["git", "status", "--porcelain", "-z", "--untracked-files=all"], cwd=ROOT,
                             check=True, capture_output=True, text=True).stdout.split("\0")
    changed = []
    entries = iter(listing)
    for entry in entries:
        if not entry:
            continue
        state, path = entry[:2], entry[3:]
        source = next(entries, "") if "R" in state or "C" in state else ""
        changed.append((state, path, source))
    return changed


def provenance():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout.strip()
        changed = changed_files()
    except (OSError, subprocess.CalledProcessError):
        return ["The commit of the checkout is unknown (no git repository was found)."]

    outputs = []
    others = []
    for state, path, source in changed:
        line = f"    {state} {path}" + (f" (from {source})" if source else "")
        if path == RUN_RECORD or path.startswith(RUN_FOLDERS):
            outputs.append(line)
        else:
            others.append(line)
    if not changed:
        return [f"When it was written, the checkout was at {head} with no uncommitted changes."]
    if not others:
        return [f"When it was written, the checkout was at {head} with no uncommitted changes",
                "other than the files this run writes (git status --porcelain):", *outputs]
    lines = [f"When it was written, the checkout was at {head} with uncommitted changes",
             "in these files (git status --porcelain):", *others]
    if outputs:
        lines += ["and in the files this run writes:", *outputs]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the key lines of a sign-off report.")
    parser.add_argument("report", type=Path, help="report.json of a sign-off run")
    parser.add_argument("excerpt", type=Path)
    parser.add_argument("--no-paths", action="store_true",
                        help="a run of the function checks alone, which times no path")
    args = parser.parse_args()

    try:
        report = json.loads(args.report.read_text())
        checks = report["checks"]
        figures = report["figures"]
        verdict = report["verdict"]
        name = report["name"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_excerpt: cannot read {args.report}: {error}")
        return 1

    lines = [
        f"Excerpt of the sign-off report of {name}, written by scripts/signoff_excerpt.py",
        f"from {args.report.name} of a run by signoff {report.get('version', '?')}.",
        *provenance(),
        "",
        f"verdict  {verdict}",
        "",
        f"{'check':<12} {'status':<8} items",
    ]
    for check, result in checks.items():
        items = result.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{check:<12} {result.get('status', '?'):<8} {passed} of {len(items)}")
        for item in items:
            if item.get("status") == "fail":
                lines.append(f"    fail {item.get('name')}: {item.get('text', '')}")
    lines += ["", f"{'figure':<36} {'value':>12}"]
    for key, label, unit in FIGURES:
        if key in figures:
            value = figures[key]
            if isinstance(value, float):
                text = f"{value:,.1f}" if abs(value) >= 1000 else f"{value:.4g}"
            else:
                text = f"{value:,}" if isinstance(value, int) else str(value)
            lines.append(f"{label:<36} {text:>12} {unit}".rstrip())
    if args.no_paths:
        lines += ["", "no worst paths: a run of the function checks alone"]
    else:
        try:
            lines += worst_paths(args.report.parent, figures)
        except ReportError as error:
            print(f"signoff_excerpt: {error}")
            return 1
    lines += ["", "inputs"]
    for path, digest in report.get("inputs", {}).items():
        if path.endswith((".gds", ".def", "1_synth.v")):
            lines.append(f"  {digest[:16]}  {path}")

    args.excerpt.parent.mkdir(parents=True, exist_ok=True)
    args.excerpt.write_text("\n".join(lines) + "\n")
    print(f"signoff_excerpt: {args.excerpt}: {name} {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
