#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py : short excerpt of a sign-off report
# ============================================================================

import argparse
import json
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


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                               check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description="Write the key lines of a sign-off report.")
    parser.add_argument("report", type=Path, help="report.json of a sign-off run")
    parser.add_argument("excerpt", type=Path)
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
        f"from {args.report.name} of a run by signoff {report.get('version', '?')}; "
        f"the checkout was at {commit()} when it was written.",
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
