#!/usr/bin/env python3
# ============================================================================
# check_reset_edges.py : file list and verdict of the reset edge check
# ============================================================================
"""Resets reach the register handshake only at edges of its clocks.

The top-level bench runs its reset sequences with the checkers of
tb/pgp_reset_edges.sv bound into both halves of the register handshake. A
checker fails the run, through the bench's own error count, when the reset
input that it watches changes between edges of the clock that reads it. This
is the project's own run: the sign-off bench stays at the ports.

prepare writes files.f (cell models, RTL, SRAM model, checkers, bench); with
--replace, a file of the RTL list is replaced by another, for the bad case.
judge reads one log for each test and fails unless every run ends with the
bench's verdict line and no checker fired. Each firing prints a line of its
own, since the bench shows only its first errors. The bench's verdict is
reported; its own checks are judged by sign-off's bench item.
"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_scan_shift import CheckError, write_models  # noqa: E402
from check_xreset import rtl_files  # noqa: E402

BENCH = ROOT / "tb/pgp_tb.sv"
CHECKERS = ROOT / "tb/pgp_reset_edges.sv"
SRAM_MODEL = ROOT / "tb/models/fakeram_256x128.sv"
TESTS = ("core_reset", "port_reset", "min_resets", "reset_sweep")
FIRED = "RESET EDGE at "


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
    for path in (SRAM_MODEL, CHECKERS, BENCH):
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    models = work / "cells.v"
    write_models(files, models)
    files = [models] + files + [SRAM_MODEL, CHECKERS, BENCH]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    (work / "tests.txt").write_text("".join(f"{test}\n" for test in TESTS))
    print(f"reset edge check: {len(files)} files, tests {' '.join(TESTS)} in {work}")


def judge(work, report):
    lines, failed = [], 0
    for test in TESTS:
        log = work / f"{test}.log"
        if not log.is_file():
            raise CheckError(f"missing input {log}")
        text = log.read_text().splitlines()
        fired = [line for line in text if line.startswith(FIRED)]
        last = text[-1] if text else ""
        ended = last.startswith("BENCH PASS") or last.startswith("BENCH FAIL")
        ok = ended and not fired
        failed += not ok
        lines.append(f"{'pass' if ok else 'FAIL'}  {test:12s} {len(fired):4d} changes between edges, "
                     f"{'bench verdict' if ended else 'no bench verdict, last line'}: {last[:70]}")
        lines.extend(f"        {line.strip()[:150]}" for line in fired[:5])
    verdict = "PASS" if failed == 0 else "FAIL"
    text = [f"check_reset_edges: {verdict}, {len(TESTS) - failed} of {len(TESTS)} reset runs pass "
            f"with the edge checkers bound"] + lines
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
        print(f"check_reset_edges: FAIL, {error}")
        if args.report is not None:
            args.report.parent.mkdir(parents=True, exist_ok=True)
            args.report.write_text(f"check_reset_edges: FAIL, {error}\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
