#!/usr/bin/env python3
# ============================================================================
# check_xreset.py : file lists and verdict of the reset X check
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_scan_shift import CheckError, write_models, write_netlist_copy  # noqa: E402

BENCH = ROOT / "tb/pgp_xreset_tb.sv"
SRAM_MODEL = ROOT / "tb/models/fakeram_256x128.sv"
LEVELS = ("pgp_top", "pgp_dim", "pgp_buf")
SUMMARY = re.compile(r"^XRESET samples core (\d+) cfg (\d+), lines (\d+), acknowledges (\d+), unknowns (\d+)$")


def rtl_files(file_list):
    files = []
    for line in file_list.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            path = ROOT / line
            if not path.is_file():
                raise CheckError(f"missing input {path}")
            files.append(path)
    return files


def prepare(view, build, work, rtl):
    work.mkdir(parents=True, exist_ok=True)
    if view == "rtl":
        files = [work / "cells.v"] + rtl_files(Path(rtl))
        write_models(files[1:], files[0])
    else:
        netlists = [build / level / "6_final.v" for level in LEVELS]
        for path in netlists:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        files = [work / "cells.v"]
        write_models(netlists, files[0])
        for path in netlists:
            copy = work / f"{path.parent.name}.v"
            write_netlist_copy(path, copy)
            files.append(copy)
    files += [SRAM_MODEL, BENCH]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    print(f"reset X bench on the {view}: {len(files)} files in {work}")


def judge(view, work):
    log = work / "sim.log"
    if not log.is_file():
        raise CheckError(f"missing input {log}")
    summary, verdict, unknowns = None, None, []
    for line in log.read_text().splitlines():
        if line.startswith("XRESET UNKNOWN"):
            unknowns.append(line[len("XRESET "):])
        elif line.startswith("XRESET samples"):
            summary = SUMMARY.match(line)
            if not summary:
                raise CheckError(f"{log}: line not read: {line}")
        elif line.startswith("XRESET PASS") or line.startswith("XRESET FAIL"):
            verdict = line.split()[1]
        elif line.startswith("XRESET"):
            raise CheckError(f"{log}: line not read: {line}")
    if verdict is None:
        raise CheckError(f"{log}: the run did not end")
    if summary is None:
        return [f"reset X check on the {view}", "", "error: the bench's watchdog ended the run", ""] + unknowns, True
    core, cfg, lines, acknowledges, count = (int(value) for value in summary.groups())
    text = [f"reset X check on the {view}",
            "",
            f"core_clk samples   {core}",
            f"cfg_clk samples    {cfg}",
            f"lines seen         {lines}",
            f"acknowledges seen  {acknowledges}",
            f"unknown samples    {count}",
            ""] + unknowns
    faults = verdict != "PASS" or count > 0 or lines == 0 or acknowledges == 0
    return text, faults


def main():
    parser = argparse.ArgumentParser(description="Reset X check of the top, RTL or final netlist")
    parser.add_argument("command", choices=["prepare", "judge"])
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl/files.f"), help="RTL file list")
    parser.add_argument("--work", help="simulation folder")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    build = Path(args.build)
    work = Path(args.work or build / "scratch/checks" / f"xreset_{args.view}").resolve()
    report = Path(args.report or build / "pgp_top/reports" / f"check_xreset_{args.view}.txt")
    try:
        if args.command == "prepare":
            prepare(args.view, build, work, args.rtl)
            return 0
        text, failed = judge(args.view, work)
    except (CheckError, OSError) as error:
        text, failed = [f"reset X check on the {args.view}", "", f"error: {error}"], True

    text.append(f"check_xreset: {args.view} {'FAIL' if failed else 'PASS'}")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
