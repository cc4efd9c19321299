#!/usr/bin/env python3
# ============================================================================
# check_handshake.py : file list and verdict of the register handshake check
# ============================================================================
"""The register handshake follows the host's view of reg_ack across core resets.

tb/pgp_handshake_tb.sv drives the top with a register host that takes reg_ack
through 0 to 1.7 ns of board, lets core resets fall at swept times, and in
its split trials forces the port side's register of the core reset to take
the core as running at the edge just after the fall, as inside that
register's capture window. It runs at cfg_clk periods of 4.0 and 10.582 ns.

prepare writes files.f (cell models, RTL, SRAM model, bench) and runs.txt;
with --replace, a file of the RTL list is replaced by another, for the bad
case. judge reads one log for each run and fails unless every run states its
trial count, prints the six error counts and ends with HANDSHAKE PASS.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_scan_shift import CheckError, write_models  # noqa: E402
from check_xreset import rtl_files  # noqa: E402

BENCH = ROOT / "tb/pgp_handshake_tb.sv"
SRAM_MODEL = ROOT / "tb/models/fakeram_256x128.sv"
RUNS = {"cfg_4000": "+cfg_period=4.0", "cfg_10582": "+cfg_period=10.582"}
KINDS = 6
TRIALS = re.compile(r"^handshake: (\d+) trials at cfg_clk ([\d.]+) ns$")
COUNT = re.compile(r"^handshake: +(\d+) (.+)$")


def prepare(work, rtl, replace):
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()
    files = rtl_files(Path(rtl))
    for pair in replace:
        old, new = pair.split("=", 1)
        old, new = (ROOT / old).resolve(), (ROOT / new).resolve()
        if old not in files or not new.is_file():
            raise CheckError(f"cannot replace {old} by {new}")
        files[files.index(old)] = new
    for path in (SRAM_MODEL, BENCH):
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    models = work / "cells.v"
    write_models(files, models)
    files = [models] + files + [SRAM_MODEL, BENCH]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    (work / "runs.txt").write_text("".join(f"{name} {args}\n" for name, args in RUNS.items()))
    print(f"handshake check: {len(files)} files, runs {' '.join(RUNS)} in {work}")


def judge_log(name, log):
    """Verdict of one run and the lines that explain it."""
    if not log.is_file():
        raise CheckError(f"missing input {log}")
    text = log.read_text().splitlines()
    trials = [TRIALS.match(line) for line in text]
    trials = [match for match in trials if match]
    counts = [COUNT.match(line) for line in text]
    counts = [match for match in counts if match and "trials at" not in match.group(2)]
    last = text[-1].strip() if text else ""
    if len(trials) != 1 or len(counts) != KINDS:
        raise CheckError(f"{log}: {len(trials)} trial lines and {len(counts)} error counts, "
                         f"expected 1 and {KINDS}; last line: {last[:70]}")
    errors = sum(int(match.group(1)) for match in counts)
    if last == "HANDSHAKE PASS" and errors == 0:
        ok = True
    elif last.startswith("HANDSHAKE FAIL"):
        ok = False
    else:
        raise CheckError(f"{log}: last line '{last[:70]}' does not agree with {errors} errors")
    lines = [f"{'pass' if ok else 'FAIL'}  {name:10s} {int(trials[0].group(1)):4d} trials at cfg_clk "
             f"{trials[0].group(2)} ns, {errors} errors"]
    lines.extend(f"        {int(match.group(1)):5d} {match.group(2)}" for match in counts)
    lines.extend([f"        {line.strip()[:150]}" for line in text if line.startswith("ERROR")][:5])
    return ok, lines


def judge(work, report):
    lines, failed = [], 0
    for name in RUNS:
        ok, text = judge_log(name, work / f"{name}.log")
        failed += not ok
        lines.extend(text)
    verdict = "PASS" if failed == 0 else "FAIL"
    text = [f"check_handshake: {verdict}, {len(RUNS) - failed} of {len(RUNS)} runs of the "
            f"register handshake bench pass"] + lines
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--rtl", default=str(ROOT / "rtl/files.f"))
    parser.add_argument("--replace", nargs="*", default=[], metavar="OLD=NEW")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args.work, args.rtl, args.replace)
            return 0
        if args.report is None:
            raise CheckError("judge needs --report")
        return 0 if judge(args.work, args.report) else 1
    except (CheckError, OSError) as error:
        print(f"check_handshake: FAIL, {error}")
        if args.report is not None:
            args.report.parent.mkdir(parents=True, exist_ok=True)
            args.report.write_text(f"check_handshake: FAIL, {error}\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
