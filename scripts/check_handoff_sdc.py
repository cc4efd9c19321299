#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py : hand-off constraints against the project's own
# ============================================================================

import argparse
import re
import sys

TOLERANCE_PS = 0.5
HELPER_WORDS = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff")


def read_figures(path):
    figures = {"wns": {}, "unconstrained_endpoint": [], "untimed_port": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "wns" and len(words) == 4:
                figures["wns"][(words[1], words[2])] = float(words[3])
            elif words[0] in ("unconstrained_endpoint", "untimed_port") and len(words) == 2:
                figures[words[0]].append(words[1])
            elif words[0] in ("endpoints", "checked_endpoints", "open_outputs", "timed_ports") and len(words) == 2:
                figures[words[0]] = int(words[1])
            else:
                raise ValueError(f"{path}: line not read: {line.rstrip()}")
    for name in ("endpoints", "checked_endpoints", "open_outputs", "timed_ports"):
        if name not in figures:
            raise ValueError(f"{path}: no {name}")
    if not figures["wns"]:
        raise ValueError(f"{path}: no slack")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="hand-off constraints")
    parser.add_argument("--reference", required=True, help="figures under the project's constraints")
    parser.add_argument("--handoff", required=True, help="figures under the hand-off constraints")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    lines = [f"hand-off constraints {args.sdc}", ""]

    # ------------------------------------------------------------------------
    # Stand-alone text
    # ------------------------------------------------------------------------

    with open(args.sdc) as handle:
        for number, line in enumerate(handle, 1):
            if HELPER_WORDS.search(line.split("#", 1)[0]):
                faults.append(f"line {number} needs the sign-off helper: {line.strip()[:80]}")

    # ------------------------------------------------------------------------
    # Timing
    # ------------------------------------------------------------------------

    try:
        reference = read_figures(args.reference)
        handoff = read_figures(args.handoff)
    except (OSError, ValueError) as error:
        faults.append(str(error))
        reference = handoff = None

    if reference and handoff:
        lines.append(f"{'figure':<26} {'project':>10} {'hand-off':>10}")
        for name in ("endpoints", "checked_endpoints", "open_outputs", "timed_ports"):
            lines.append(f"{name:<26} {reference[name]:>10} {handoff[name]:>10}")
            if reference[name] != handoff[name]:
                faults.append(f"{name} {handoff[name]} against {reference[name]}")
        for key in sorted(reference["wns"]):
            label = f"wns {key[0]} {key[1]}, ps"
            if key not in handoff["wns"]:
                faults.append(f"no {label} under the hand-off constraints")
                continue
            ours, theirs = reference["wns"][key], handoff["wns"][key]
            lines.append(f"{label:<26} {ours:>10.1f} {theirs:>10.1f}")
            if abs(ours - theirs) > TOLERANCE_PS:
                faults.append(f"{label} {theirs:.1f} against {ours:.1f}")
        for name in handoff["unconstrained_endpoint"]:
            faults.append(f"unconstrained endpoint {name}")
        for name in sorted(set(handoff["untimed_port"]) - set(reference["untimed_port"])):
            faults.append(f"port {name} is timed by the project's constraints only")
        for name in sorted(set(reference["untimed_port"]) - set(handoff["untimed_port"])):
            faults.append(f"port {name} is timed by the hand-off constraints only")
        if reference["untimed_port"]:
            lines.append(f"untimed in both: {' '.join(reference['untimed_port'])}")

    lines.append("")
    lines.extend(f"fault: {fault}" for fault in faults[:20])
    if len(faults) > 20:
        lines.append(f"fault: {len(faults) - 20} more")
    lines.append(f"check_handoff_sdc: {'FAIL' if faults else 'PASS'}")

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
