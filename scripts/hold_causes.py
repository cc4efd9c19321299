#!/usr/bin/env python3
# ============================================================================
# hold_causes.py : hold cells of a level by group, pass and need
# ============================================================================

import argparse
import gzip
import hashlib
import json
import math
import os
import re
import statistics
import subprocess
import sys
from bisect import bisect_left
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import cell_growth  # noqa: E402

BLOCKS = {"pgp_top": ["pgp_dim", "pgp_buf"]}
REPAIR_STAGES = ["5_1_cts", "5_2_grt"]
HOLD_NAME = re.compile(r"^hold(\d+)$")

# cell and net derates of the constraints, early and late
EARLY = 0.95
LATE = 1.05

# the top's endpoint groups, by the first unit of the endpoint or its port
TOP_GROUPS = [
    ("tuple input", re.compile(r"^(u_tuple_input\.|tin_)")),
    ("join from dims", re.compile(r"^u_cell_join\.")),
    ("line output", re.compile(r"^(u_line_output\.|lout_)")),
    ("register block", re.compile(r"^(u_reg_block\.|u_ctrl_|reg_)")),
]

# buffers and the kit's hold cells, all in the RVT buffer library
CANDIDATE_CELLS = ["BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R",
                   "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]


# ----------------------------------------------------------------------------
# Hold margin of the build
# ----------------------------------------------------------------------------

def flow_margin(level, build):
    """Hold margin set in flow/LEVEL.tcl. A build made from other settings
    than the checkout's must be given its margin."""
    settings = ROOT / "flow" / f"{level}.tcl"
    match = re.search(r"^\s*set\s+hold_margin\s+(-?[\d.]+)", settings.read_text(), re.M)
    if not match:
        raise SystemExit(f"hold_causes: no hold_margin in {settings}")
    stamp = build / "5_2_grt.stamp"
    digest = hashlib.sha256(settings.read_bytes()).hexdigest()
    if stamp.exists() and f"{digest}  flow/{level}.tcl" not in stamp.read_text():
        raise SystemExit(f"hold_causes: {build} was not routed with this flow/{level}.tcl, give its --margin")
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Passes in the stage logs
# ----------------------------------------------------------------------------

def log_passes(path, stage):
    """Hold passes of one stage log, in order, each with the repair call it
    ran in: inside the setup repair, then the hold repair, then the input
    hold repair. A hold repair that finds no violation is kept as a pass of
    no cells, so that the calls after it keep their names."""
    found = re.compile(r"RSZ-0046\] Found (\d+) endpoints with hold violations")
    clean = re.compile(r"RSZ-0033\]")
    inserted = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
    resized = re.compile(r"RSZ-0132\] Resized (\d+) instances")
    setup_start = re.compile(r"RSZ-(0094|0099)\]")
    setup_end = re.compile(r"RSZ-(0051|0098)\]")
    row = re.compile(r"^\s*(0|final)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*\d+\s*\|\s*\S+\s*\|\s*(-?[\d.]+)\s*\|"
                     r"\s*(-?[\d.]+)\s*\|\s*(\S+)")
    passes = []
    current = None
    in_setup = False
    inner = 0
    after_setup = 0
    with open(path) as handle:
        for line in handle:
            setup_row = line.count("|") > 8 and line.split("|")[0].strip()
            if setup_start.search(line) or setup_row == "0":
                in_setup = True
            elif setup_end.search(line) or setup_row == "final":
                in_setup = False
            match = found.search(line) or (clean.search(line) if not in_setup else None)
            if match:
                if in_setup:
                    inner += 1
                    kind = f"inside setup repair, {inner}"
                else:
                    after_setup += 1
                    kind = {1: "hold repair", 2: "input hold repair"}.get(after_setup, "later hold repair")
                endpoints = int(match.group(1)) if match.re is found else 0
                current = {"stage": stage, "kind": kind, "endpoints": endpoints,
                           "inserted": 0, "resized": 0, "id": f"{stage}.{len(passes) + 1}"}
                passes.append(current)
                continue
            if current is None:
                continue
            match = row.match(line)
            if match:
                key = "before" if match.group(1) == "0" else "after"
                current[key] = (float(match.group(4)), float(match.group(5)), match.group(6))
                continue
            match = inserted.search(line)
            if match:
                current["inserted"] = int(match.group(1))
                continue
            match = resized.search(line)
            if match:
                current["resized"] = int(match.group(1))
    return passes


# ----------------------------------------------------------------------------
# Buffers, classes and passes
# ----------------------------------------------------------------------------

def inventory(build):
    """Every hold cell (buffer or the kit's HB) with its master, class and
    first stage."""
    synthesized = cell_growth.synthesized_cells(build / "1_synth.v")
    final = cell_growth.def_components(build / "6_final.def")
    nets, clocks = cell_growth.def_nets(build / "6_final.def")
    counted = {name: cell for name, cell in final.items()
               if not cell_growth.NOT_COUNTED.match(cell[0]) and not cell_growth.is_macro(cell[0])}
    start = {name for name, master in synthesized.items() if not cell_growth.is_macro(master)}
    added = [name for name in counted if name not in start]
    classes = cell_growth.classify(added, final, nets, clocks)
    present = {}
    for key, _ in cell_growth.STAGES[:-1]:
        path = build / f"{key}.def"
        if path.exists():
            present[key] = set(cell_growth.def_components(path))
    buffers = {}
    for name in added:
        if HOLD_NAME.match(name):
            buffers[name] = {"master": final[name][0], "class": classes[name],
                             "stage": cell_growth.first_stage(name, present)}
    return buffers


def attribute(buffers, passes):
    """Pass of every buffer: the counter runs on within a stage, so the k-th
    buffer of a stage belongs to the pass that inserted its k-th buffer."""
    problems = []
    for stage in REPAIR_STAGES:
        names = sorted((name for name, record in buffers.items() if record["stage"] == stage),
                       key=lambda name: int(HOLD_NAME.match(name).group(1)))
        stage_passes = [record for record in passes if record["stage"] == stage and record["inserted"]]
        logged = sum(record["inserted"] for record in stage_passes)
        if logged != len(names):
            problems.append(f"{stage}: {len(names)} hold cells in the DEF, {logged} in the log")
        position = 0
        for record in stage_passes:
            for name in names[position:position + record["inserted"]]:
                buffers[name]["pass"] = record["id"]
            position += record["inserted"]
        for name in names[position:]:
            buffers[name]["pass"] = f"{stage}.?"
    late = Counter(record["stage"] for record in buffers.values() if record["stage"] not in REPAIR_STAGES)
    for stage, count in late.items():
        problems.append(f"{stage}: {count} hold cells added after the repair stages")
    for name, record in buffers.items():
        record.setdefault("pass", f"{record['stage']}.?")
    return problems


# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------

def run_session(level, build, out, buffers, order, sdc, threads):
    out.mkdir(parents=True, exist_ok=True)
    listing = out / "buffers.tsv"
    with open(listing, "w") as handle:
        for pass_id in order:
            for name in sorted(buffers):
                if buffers[name]["pass"] == pass_id:
                    handle.write(f"{name}\t{pass_id}\n")
    environment = dict(os.environ,
                       HOLD_LEVEL=level, HOLD_BUILD=str(build), HOLD_OUT=str(out),
                       HOLD_BLOCKS=" ".join(BLOCKS.get(level, [])),
                       HOLD_SDC=str(sdc),
                       HOLD_LIST=str(listing), HOLD_THREADS=str(threads))
    with open(out / "session.log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                                 str(ROOT / "scripts" / "hold_causes.tcl")],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    text = (out / "session.log").read_text()
    if result.returncode != 0 or "hold_causes: error" in text or "hold_causes:" not in text:
        raise SystemExit(f"hold_causes: timing session failed, see {out / 'session.log'}")


def read_checks(path):
    launch_path = path.with_name(path.stem + "_launch.tsv")
    for needed in (path, launch_path):
        if not needed.exists():
            raise SystemExit(f"hold_causes: missing {needed}")
    if path.stat().st_size == 0:
        return {}
    with open(path) as handle:
        data = json.load(handle)
    checks = {check["endpoint"]: check for check in data["checks"]}
    for line in launch_path.read_text().splitlines():
        end, clock_pin, launch = line.split("\t")
        if end in checks:
            checks[end]["launch_pin"] = clock_pin
            checks[end]["launch"] = None if launch == "-" else float(launch)
    return checks


def ps(value):
    return value * 1e12


def decompose(check, references):
    """Clock, data and check terms of one min path, in ps."""
    source = check["source_path"]
    start = check["startpoint"]
    capture = ps(check["target_clock_path"][-1]["arrival"]) if check.get("target_clock_path") else 0.0
    crpr = abs(ps(check.get("crpr", 0.0)))
    margin = ps(check["margin"])
    required = ps(check["required_time"])
    arrival = ps(check["data_arrival_time"])
    record = {"slack": ps(check["slack"]), "capture": capture, "crpr": crpr, "hold": margin,
              "start": start}

    clock_pin = check.get("launch_pin", "")
    if not clock_pin:
        reference = references[check["source_clock"]]
        launch = reference[0]
        record["start_kind"] = "port"
    else:
        launch = ps(check["launch"])
        pin = clock_pin.rsplit("/", 1)[1]
        record["start_kind"] = {"CLK": "register", "clk": "sram"}.get(pin, "macro")
        if record["start_kind"] == "macro":
            record["view_arc"] = ps(source[0]["arrival"]) - launch
    nominal_launch = launch / EARLY
    record["launch"] = launch
    record["data"] = arrival - launch
    record["uncertainty"] = required - capture + crpr - margin
    record["skew"] = capture - launch - crpr
    record["nominal_skew"] = capture / LATE - nominal_launch
    record["derate"] = record["skew"] - record["nominal_skew"]

    buffers = []
    for previous, point in zip(source, source[1:]):
        instance = point.get("instance", "")
        if HOLD_NAME.match(instance) and point["pin"].endswith("/Y") and previous.get("instance") == instance:
            buffers.append((instance, ps(point["arrival"] - previous["arrival"]),
                            ps(previous.get("slew", 0.0)), point.get("capacitance", 0.0) * 1e15))
    record["buffers"] = buffers
    return record


def read_references(path):
    references = {}
    for line in path.read_text().splitlines():
        clock, pin, early, late = line.split("\t")
        references[clock] = (float(early), float(late), pin)
    return references


# ----------------------------------------------------------------------------
# Groups of endpoints
# ----------------------------------------------------------------------------

def endpoint_group(level, end, start_kind, macro_pins):
    pin = end.split("/")[-1] if "/" in end else ""
    instance = end.rsplit("/", 1)[0] if "/" in end else ""
    if pin == "SI":
        return "shift path (SI)"
    if level == "pgp_top":
        if instance in macro_pins:
            return f"{instance} pins"
        for label, pattern in TOP_GROUPS:
            if pattern.match(end):
                return label
        return "other"
    if "/" not in end:
        return "output ports"
    if instance in macro_pins:
        return "SRAM pins"
    if start_kind == "port":
        return "input ports"
    return "own logic"


# ----------------------------------------------------------------------------
# Cell delays from the kit
# ----------------------------------------------------------------------------

def liberty_tables(path, cells):
    """cell -> {arc: (slews, loads, values)} for the A to Y arcs."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    tables = {}
    for cell in cells:
        at = text.find(f"cell ({cell})")
        if at < 0:
            continue
        end = text.find("\n  cell (", at + 1)
        body = text[at:end if end > 0 else len(text)]
        tables[cell] = {}
        for arc in ("cell_rise", "cell_fall"):
            match = re.search(arc + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                              r"\s*values\s*\(([^;]+)\);", body)
            if not match:
                raise SystemExit(f"hold_causes: no {arc} table of {cell} in {path}")
            slews = [float(value) for value in match.group(1).split(",")]
            loads = [float(value) for value in match.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
            tables[cell][arc] = (slews, loads, rows)
    return tables


def interpolate(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        index = min(max(bisect_left(axis, value), 1), len(axis) - 1)
        return index - 1, index

    i0, i1 = bracket(slews, slew)
    j0, j1 = bracket(loads, load)
    ts = (slew - slews[i0]) / (slews[i1] - slews[i0])
    tl = (load - loads[j0]) / (loads[j1] - loads[j0])
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * tl
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * tl
    return low + (high - low) * ts


def cell_delays(slew_ff, load_ff, slew_ss):
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    rows = []
    tables = {corner: liberty_tables(lib_dir / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
                                     CANDIDATE_CELLS) for corner in ("FF", "SS")}
    for cell in CANDIDATE_CELLS:
        delays = {}
        for corner, slew in (("FF", slew_ff), ("SS", slew_ss)):
            arcs = tables[corner].get(cell)
            if not arcs:
                raise SystemExit(f"hold_causes: {cell} not in the {corner} library")
            delays[corner] = statistics.mean(interpolate(arcs[arc], slew, load_ff)
                                             for arc in ("cell_rise", "cell_fall"))
        rows.append((cell, delays["FF"], delays["SS"]))
    return rows


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def spread(values):
    if not values:
        return "-", "-", "-"
    ordered = sorted(values)
    p90 = ordered[min(len(ordered) - 1, int(round(0.9 * (len(ordered) - 1))))]
    return f"{statistics.median(ordered):.1f}", f"{p90:.1f}", f"{ordered[-1]:.1f}"


def split_share(members):
    """Share of register-launched paths whose launch and capture part well
    above the leaves: the credited common path, CRPR over the derate spread,
    covers under nine tenths of the capture latency."""
    launched = [e["bare"] for e in members if e["bare"]["start_kind"] == "register"]
    if not launched:
        return "-"
    split = sum(1 for b in launched if b["crpr"] / (LATE - EARLY) < 0.9 * b["capture"] / LATE)
    return f"{100.0 * split / len(launched):.0f} %"


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Hold cells of a level by group, pass and need at FF.")
    parser.add_argument("level")
    parser.add_argument("--build", type=Path, help="level build folder (default build/LEVEL)")
    parser.add_argument("--out", type=Path, help="folder of the timing session's files")
    parser.add_argument("--reuse", action="store_true", help="read the session's files from --out")
    parser.add_argument("--margin", type=float, help="hold margin of the build, ps (default flow/LEVEL.tcl)")
    parser.add_argument("--sdc", type=Path, help="functional constraints (default the build's 1_synth.sdc)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rst", type=Path, help="append the level's tables to this file")
    parser.add_argument("--label", default="", help="build named in the table captions")
    args = parser.parse_args()
    build = (args.build or ROOT / "build" / args.level).resolve()
    out = args.out or build / "reports" / "hold_causes"
    margin = args.margin if args.margin is not None else flow_margin(args.level, build)
    sdc = (args.sdc or build / "1_synth.sdc").resolve()

    # passes and buffers
    passes = []
    for stage in REPAIR_STAGES:
        passes += log_passes(build / "logs" / f"{stage}.log", stage)
    buffers = inventory(build)
    problems = attribute(buffers, passes)
    order = [record["id"] for record in passes if record["inserted"]]

    if not args.reuse:
        run_session(args.level, build, out, buffers, order, sdc, args.threads)
    references = read_references(out / "reference.tsv")
    final = read_checks(out / "final.json")
    bare = read_checks(out / "bare.json")
    before = {pass_id: read_checks(out / f"before_{pass_id}.json") for pass_id in order}

    # endpoint of each buffer
    for line in (out / "through.tsv").read_text().splitlines():
        name, _, end, _ = line.split("\t")
        buffers[name]["end"] = end
    unplaced = [name for name in buffers if "end" not in buffers[name] or buffers[name]["end"] == "-"]

    macro_pins = set()
    components = cell_growth.def_components(build / "6_final.def")
    for name, (master, _, _) in components.items():
        if cell_growth.is_macro(master) and not cell_growth.NOT_COUNTED.match(master):
            macro_pins.add(name)

    ends = defaultdict(list)
    for name, record in buffers.items():
        if record.get("end", "-") != "-":
            ends[record["end"]].append(name)

    endpoints = {}
    for end, names in ends.items():
        if end not in bare or end not in final:
            problems.append(f"{end}: no hold path reported")
            continue
        now = decompose(final[end], references)
        then = decompose(bare[end], references)
        group = endpoint_group(args.level, end, then["start_kind"], macro_pins)
        endpoints[end] = {"group": group, "final": now, "bare": then, "buffers": names,
                          "passes": Counter(buffers[name]["pass"] for name in names),
                          "classes": Counter(buffers[name]["class"] for name in names)}
    for name, record in buffers.items():
        end = record.get("end", "-")
        record["group"] = endpoints[end]["group"] if end in endpoints else "unassigned"

    # ------------------------------------------------------------------------
    # Text report
    # ------------------------------------------------------------------------

    label = args.label or str(build)
    lines = [f"{args.level}: {len(buffers):,} hold cells, {len(endpoints):,} endpoints, "
             f"margin {margin:g} ps ({label})"]
    masters = Counter(record["master"] for record in buffers.values())
    lines.append("  " + ", ".join(f"{master} {count:,}" for master, count in masters.most_common()))
    for problem in problems:
        lines.append(f"  warning: {problem}")
    if unplaced:
        lines.append(f"  warning: {len(unplaced)} hold cells on no timed hold path")
    print("\n".join(lines))

    # passes
    pass_rows = []
    for record in passes:
        count = sum(1 for b in buffers.values() if b["pass"] == record["id"])
        before_wns = record.get("before", (None, None, ""))
        after_wns = record.get("after", (None, None, ""))
        pass_rows.append([record["id"], record["kind"], record["endpoints"], record["inserted"], count,
                          record["resized"],
                          f"{before_wns[0]:.1f}" if before_wns[0] is not None else "-",
                          f"{before_wns[1]:.1f}" if before_wns[1] is not None else "-",
                          f"{after_wns[0]:.1f}" if after_wns[0] is not None else "-"])
    pass_header = ["pass", "repair call", "endpoints found", "cells logged", "cells in 6_final",
                   "cells resized", "WNS before (ps)", "TNS before (ps)", "WNS after (ps)"]
    print()
    print(rst_table(pass_header, pass_rows))

    # class by pass
    groups = sorted({record["group"] for record in buffers.values()})
    group_rows = []
    for group in groups:
        row = [group]
        for pass_id in order:
            row.append(sum(1 for b in buffers.values() if b["group"] == group and b["pass"] == pass_id))
        row.append(sum(1 for b in buffers.values() if b["group"] == group))
        group_rows.append(row)
    group_rows.append(["all"] + [sum(1 for b in buffers.values() if b["pass"] == pass_id) for pass_id in order]
                      + [len(buffers)])
    group_header = ["endpoint group"] + order + ["all"]
    print()
    print(rst_table(group_header, group_rows))

    class_rows = []
    for kind, text in cell_growth.CLASSES:
        row = [text] + [sum(1 for b in buffers.values() if b["class"] == kind and b["pass"] == pass_id)
                        for pass_id in order]
        total = sum(1 for b in buffers.values() if b["class"] == kind)
        if total:
            class_rows.append(row + [total])
    class_header = ["class (cell_growth.py)"] + order + ["all"]
    print()
    print(rst_table(class_header, class_rows))

    # need by group
    need_rows = []
    cause_rows = []
    for group in groups + ["all"]:
        members = [e for e in endpoints.values() if group in ("all", e["group"])]
        if not members:
            continue
        needs = [-e["bare"]["slack"] for e in members]
        counts = [len(e["buffers"]) for e in members]
        delays = [sum(b[1] for b in e["final"]["buffers"]) for e in members]
        finals = [e["final"]["slack"] for e in members]
        median_need, p90_need, max_need = spread(needs)
        need_rows.append([group, len(members), sum(counts), f"{sum(counts) / len(members):.1f}",
                          max(counts), median_need, p90_need, max_need,
                          sum(1 for value in needs if value > -margin), median(delays), median(finals)])
        cause_rows.append([group, len(members),
                           median([e["bare"]["skew"] for e in members]),
                           median([e["bare"]["nominal_skew"] for e in members]),
                           median([e["bare"]["derate"] for e in members]),
                           median([e["bare"]["crpr"] for e in members]),
                           median([e["bare"]["hold"] for e in members]),
                           median([e["bare"]["uncertainty"] for e in members]),
                           median([e["bare"]["data"] for e in members]),
                           median([e["bare"]["view_arc"] for e in members if "view_arc" in e["bare"]]),
                           split_share(members),
                           Counter(e["bare"]["start_kind"] for e in members).most_common(1)[0][0]])
    need_header = ["endpoint group", "endpoints", "cells", "cells per endpoint", "most on one",
                   "need median (ps)", "need p90 (ps)", "need max (ps)", f"short of {margin:.0f} ps",
                   "hold cell delay on path (ps)", "final slack (ps)"]
    cause_header = ["endpoint group", "endpoints", "clock term (ps)", "of which skew (ps)",
                    "of which derate (ps)", "CRPR credit (ps)", "library hold (ps)", "uncertainty (ps)",
                    "data delay (ps)", "view clock to output (ps)", "split branches", "start kind"]
    print()
    print(rst_table(need_header, need_rows))
    print()
    print(rst_table(cause_header, cause_rows))

    # passes taken back
    back_rows = []
    for record in passes:
        if not record["inserted"]:
            continue
        checks = before[record["id"]]
        pass_ends = sorted({b["end"] for b in buffers.values() if b["pass"] == record["id"] and b.get("end", "-") != "-"})
        slacks = [ps(checks[end]["slack"]) for end in pass_ends if end in checks]
        count = sum(1 for b in buffers.values() if b["pass"] == record["id"])
        by_group = Counter(endpoints[end]["group"] for end in pass_ends if end in endpoints)
        per_end = Counter(b["end"] for b in buffers.values() if b["pass"] == record["id"] and b.get("end", "-") != "-")
        pass_delays = []
        for end in pass_ends:
            if end in endpoints:
                pass_delays += [b[1] for b in endpoints[end]["final"]["buffers"]
                                if buffers.get(b[0], {}).get("pass") == record["id"]]
        median_slack, _, _ = spread(slacks)
        back_rows.append([record["id"], len(pass_ends), count, f"{count / max(len(pass_ends), 1):.1f}",
                          max(per_end.values()) if per_end else 0,
                          f"{min(slacks):.1f}" if slacks else "-", median_slack,
                          sum(1 for value in slacks if value < 0), sum(1 for value in slacks if value < margin),
                          median(pass_delays),
                          ", ".join(f"{group} {n}" for group, n in by_group.most_common())])
    back_header = ["pass", "endpoints", "cells", "per endpoint", "most on one", "worst slack before (ps)",
                   "median slack before (ps)", "below 0", f"below {margin:.0f} ps", "delay per cell (ps)",
                   "groups"]
    print()
    print(rst_table(back_header, back_rows))

    # cells
    slews = [b[2] for e in endpoints.values() for b in e["final"]["buffers"]]
    loads = [b[3] for e in endpoints.values() for b in e["final"]["buffers"]]
    used = defaultdict(list)
    for e in endpoints.values():
        for name, delay, _, _ in e["final"]["buffers"]:
            used[buffers[name]["master"]].append(delay)
    slew_ff = statistics.median(slews) if slews else 10.0
    load_ff = statistics.median(loads) if loads else 1.0
    cell_rows = []
    for cell, delay_ff, delay_ss in cell_delays(slew_ff, load_ff, 4 * slew_ff):
        cell_rows.append([cell, f"{delay_ff:.1f}", f"{delay_ss:.1f}", median(used.get(cell, [])),
                          len(used.get(cell, []))])
    cell_header = ["cell", "FF (ps)", "SS (ps)", "FF as used, median (ps)", "on reported paths"]
    print()
    print(f"typical load {load_ff:.2f} fF, input slew {slew_ff:.1f} ps at FF and {4 * slew_ff:.1f} ps at SS")
    print(rst_table(cell_header, cell_rows))

    # cells that each group would need to reach the margin, one kind of cell at a time
    count_rows = []
    for group in groups + ["all"]:
        members = [e for e in endpoints.values() if group in ("all", e["group"])]
        if not members:
            continue
        row = [group, len(members), sum(len(e["buffers"]) for e in members)]
        for cell, delay_ff, _, _, _ in cell_rows:
            row.append(sum(math.ceil(max(0.0, margin - e["bare"]["slack"]) / float(delay_ff)) for e in members))
        count_rows.append(row)
    count_header = ["endpoint group", "endpoints", "cells placed"] + [row[0].split("_")[0] for row in cell_rows]
    print()
    print(rst_table(count_header, count_rows))

    # per endpoint listing
    with open(out / "endpoints.tsv", "w") as handle:
        handle.write("endpoint\tgroup\tcells\tpasses\tfinal_slack\tbare_slack\tclock_term\tskew\tderate\t"
                     "crpr\thold\tdata\tview_arc\tlaunch\tcapture\tstart\tstart_kind\n")
        for end, e in sorted(endpoints.items()):
            b = e["bare"]
            handle.write(f"{end}\t{e['group']}\t{len(e['buffers'])}\t"
                         f"{' '.join(f'{k}:{v}' for k, v in sorted(e['passes'].items()))}\t"
                         f"{e['final']['slack']:.2f}\t{b['slack']:.2f}\t{b['skew']:.2f}\t{b['nominal_skew']:.2f}\t"
                         f"{b['derate']:.2f}\t{b['crpr']:.2f}\t{b['hold']:.2f}\t{b['data']:.2f}\t"
                         f"{b.get('view_arc', 0.0):.2f}\t{b['launch']:.2f}\t{b['capture']:.2f}\t{b['start']}\t"
                         f"{b['start_kind']}\n")
    with open(out / "buffers_by_pass.tsv", "w") as handle:
        handle.write("cell\tmaster\tclass\tstage\tpass\tendpoint\tgroup\n")
        for name, record in sorted(buffers.items(), key=lambda item: int(HOLD_NAME.match(item[0]).group(1))):
            handle.write(f"{name}\t{record['master']}\t{record['class']}\t{record['stage']}\t{record['pass']}\t"
                         f"{record.get('end', '-')}\t{record['group']}\n")

    if args.rst:
        with open(args.rst, "a") as handle:
            handle.write(f"\n{args.level}\n{'-' * len(args.level)}\n\n")
            for caption, header, rows in (
                    ("Hold passes in the stage logs", pass_header, pass_rows),
                    ("Hold cells by endpoint group and pass", group_header, group_rows),
                    ("Hold cells by class and pass", class_header, class_rows),
                    ("Hold need at FF by endpoint group", need_header, need_rows),
                    ("Terms of the need at FF by endpoint group", cause_header, cause_rows),
                    ("Passes taken back", back_header, back_rows),
                    ("Cell delay", cell_header, cell_rows),
                    (f"Cells needed to reach {margin:.0f} ps", count_header, count_rows)):
                handle.write(f"{caption} ({label}).\n\n{rst_table(header, rows)}\n\n")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
