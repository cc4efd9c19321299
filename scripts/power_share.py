#!/usr/bin/env python3
# ============================================================================
# power_share.py : power of hold cells and repair buffers
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import cell_growth

ROOT = Path(__file__).resolve().parent.parent
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CELL_LIBRARIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["RVT", "LVT", "SLVT"]

HOLD = re.compile(r"^hold\d+$")
REPAIR = {"repair", "repeater", "port", "scan_link"}
GROUPS = ["hold", "repair", "rest"]

SESSION = r"""foreach library {{{libraries}}} {{ read_liberty $library }}
read_verilog {netlist}
link_design {level}
read_spef {spef}
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach file {{{sdc}}} {{ source $file }}

# activity
set activity [dict create]
foreach line [split [read [open {activity}]] \n] {{
    lassign [split $line \t] name rate duty
    if {{$name ne ""}} {{ dict set activity $name [list $rate $duty] }}
}}
set skipped [dict create]
foreach name [split [string trim [read [open {skip}]]] \n] {{ dict set skipped $name 1 }}
foreach port [get_ports *] {{
    set key [get_full_name $port]
    if {{[dict exists $activity $key]}} {{
        lassign [dict get $activity $key] rate duty
        set_power_activity -input_ports $port -density [expr {{$rate * 1e-9}}] -duty $duty
    }}
}}
set annotated 0
set missing [open {missing} w]
foreach pin [get_pins -hierarchical *] {{
    set instance [string map {{\\ {{}}}} [get_full_name [$pin instance]]]
    if {{[dict exists $skipped $instance]}} continue
    set key [string map {{\\ {{}} / .}} [get_full_name $pin]]
    if {{[dict exists $activity $key]}} {{
        lassign [dict get $activity $key] rate duty
        sta::set_power_pin_activity $pin $rate $duty
        incr annotated
    }} elseif {{![$pin is_pwr_gnd] && [$pin net] ne "NULL"}} {{
        puts $missing $key
    }}
}}
close $missing
puts "ANNOTATED $annotated"

set unknown 0
foreach pin [get_pins -hierarchical *] {{
    if {{[$pin is_pwr_gnd] || [$pin net] eq "NULL"}} continue
    if {{[lindex [get_property $pin activity] 2] eq "unknown"}} {{ incr unknown }}
}}
puts "UNKNOWN $unknown"

# per instance
set table [open {table} w]
foreach instance [sta::network_leaf_instances] {{
    set name [string map {{\\ {{}}}} [get_full_name $instance]]
    set power [sta::instance_power $instance [sta::cmd_scene]]
    puts $table [join [list $name [get_property $instance ref_name] {{*}}$power] \t]
}}
close $table
report_power
"""


# ----------------------------------------------------------------------------
# Classes of the added cells
# ----------------------------------------------------------------------------

def added_classes(build):
    synthesized = cell_growth.synthesized_cells(build / "1_synth.v")
    final = cell_growth.def_components(build / "6_final.def")
    nets, clocks = cell_growth.def_nets(build / "6_final.def")
    start = {name for name, master in synthesized.items() if not cell_growth.is_macro(master)}
    counted = {name: cell for name, cell in final.items()
               if not cell_growth.NOT_COUNTED.match(cell[0]) and not cell_growth.is_macro(cell[0])}
    added = [name for name in counted if name not in start]
    return cell_growth.classify(added, final, nets, clocks)


def group_of(name, classes):
    if HOLD.match(name):
        return "hold"
    if classes.get(name) in REPAIR:
        return "repair"
    return "rest"


# ----------------------------------------------------------------------------
# Timer session
# ----------------------------------------------------------------------------

def libraries(macros, out):
    found = []
    for kind in CELL_LIBRARIES:
        for flavour in FLAVOURS:
            found += sorted(LIBERTY.glob(f"asap7sc7p5t_{kind}_{flavour}_TT_nldm_*.lib*"))[:1]

    # The timer drops the activity annotated behind a clock-to-output arc of a
    # macro, so each macro is read from a copy whose arcs are combinational.
    for path in map(Path, macros):
        copy = out / path.name
        copy.write_text(path.read_text().replace("timing_type : rising_edge", "timing_type : combinational"))
        found.append(copy)
    return [str(path) for path in found]


def activity_table(source, target):
    """Rate (per second) and duty of each pin from the sign-off activity."""
    # Only the table is taken. The file ends with a loop that sets every pin by
    # name, which would give an added cell of another layout the wrong rate.
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    count = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            match = entry.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                out.write(f"{name}\t{match.group(2)}\t{match.group(3)}\n")
                count += 1
    if not count:
        sys.exit(f"power_share: no activity in {source}")


def run_session(args, build, out, skip):
    activity = out / "activity.tsv"
    activity_table(args.activity, activity)
    table = out / "instances.tsv"
    script = out / "power.tcl"
    skip_file = out / "unannotated_instances.txt"
    skip_file.write_text("".join(f"{name}\n" for name in sorted(skip)))
    script.write_text(SESSION.format(
        libraries=" ".join(libraries(args.liberty, out)),
        netlist=build / "6_final.v",
        level=args.level,
        spef=args.spef or build / "6_final.spef",
        sdc=" ".join(str(path) for path in args.sdc),
        activity=activity,
        skip=skip_file,
        missing=out / "unannotated_pins.txt",
        table=table))
    with open(out / "power.log", "w") as log:
        subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                       stdout=log, stderr=subprocess.STDOUT, check=True)
    unknown = re.search(r"^UNKNOWN (\d+)$", (out / "power.log").read_text(), re.M)
    if not unknown or int(unknown.group(1)):
        sys.exit(f"power_share: pins without activity, see {out / 'power.log'}")
    return table


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of hold cells and repair buffers at one level.")
    parser.add_argument("level")
    parser.add_argument("--build", type=Path, help="level build folder (default build/LEVEL)")
    parser.add_argument("--activity", type=Path, required=True, help="sign-off activity (activity.tcl)")
    parser.add_argument("--sdc", type=Path, nargs="*", default=[], help="port loads and drivers")
    parser.add_argument("--spef", type=Path, help="parasitics (default 6_final.spef)")
    parser.add_argument("--liberty", nargs="*", default=[], help="macro Liberty files")
    parser.add_argument("--macro-mw", nargs="*", default=[], metavar="CELL=MW",
                        help="power added for each instance of a macro")
    parser.add_argument("--without-macros", action="store_true",
                        help="leave macros and hardened blocks out of the total")
    parser.add_argument("--synthesized-only", action="store_true",
                        help="annotate synthesized cells and ports only, propagate through added cells")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    build = args.build or ROOT / "build" / args.level
    args.out.mkdir(parents=True, exist_ok=True)

    classes = added_classes(build)
    skip = set(classes) if args.synthesized_only else set()
    table = run_session(args, build, args.out, skip)

    macro_mw = {cell: float(mw) for cell, mw in (item.split("=") for item in args.macro_mw)}
    power = defaultdict(float)
    count = defaultdict(int)
    macros = 0.0
    with open(table) as handle:
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            if cell_growth.is_macro(cell):
                macros += float(total) * 1e3 + macro_mw.get(cell, 0.0)
                continue
            group = group_of(name, classes)
            power[group] += float(total) * 1e3
            count[group] += 1

    cells = sum(power.values())
    if args.without_macros:
        macros = 0.0
    print(f"{args.level}: cells {cells:.3f} mW, macros {macros:.3f} mW, total {cells + macros:.3f} mW")
    for group in GROUPS:
        share = 100 * power[group] / (cells + macros)
        print(f"  {group:<8} {count[group]:>7} cells {power[group]:>10.3f} mW {share:>6.2f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
