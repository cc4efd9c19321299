#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain order from placed flop locations
# ============================================================================

import argparse
import fnmatch
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings  # noqa: E402

SUB_BAND = 3.0


def read_cells(path):
    """Flops, partition scan pins and scan ports as dumped by the stitch stage."""
    flops, pins, ports = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "flop":
            name, x, y, clock, follower = words[1:6]
            flops[name] = {"x": float(x), "y": float(y), "clock": clock,
                           "follower": None if follower == "-" else follower}
        elif words[0] == "pin":
            instance, master, pin, x, y, clock = words[1:7]
            pins[(instance, pin)] = {"master": master, "x": float(x), "y": float(y), "clock": clock}
        elif words[0] == "port":
            ports[words[1]] = (float(words[2]), float(words[3]))
    return flops, pins, ports


def units_of(flops, names):
    """Flops to be kept together: a synchronizer's first stage and the stage it feeds."""
    followers = {flops[name]["follower"] for name in names if flops[name]["follower"]}
    units = []
    for name in names:
        if name in followers:
            continue
        unit = [name]
        follower = flops[name]["follower"]
        if follower:
            if follower not in names:
                raise SystemExit(f"scan_chains.py: {name} feeds {follower}, which is on another clock")
            unit.append(follower)
        units.append(unit)
    return units


def serpentine(units, flops, low_y, high_y, start_west):
    """Sub-bands across a strip, an even count so that the order ends on the side it starts."""
    bands = max(2, 2 * round((high_y - low_y) / (2 * SUB_BAND)))
    height = (high_y - low_y) / bands or 1.0
    rows = [[] for _ in range(bands)]
    for unit in units:
        y = flops[unit[0]]["y"]
        rows[min(bands - 1, max(0, int((y - low_y) / height)))].append(unit)
    order = []
    for index, row in enumerate(rows):
        eastward = (index % 2 == 0) == start_west
        row.sort(key=lambda unit: flops[unit[0]]["x"], reverse=not eastward)
        order += row
    return order


def nearest_tour(units, flops, start):
    """Greedy tour from a start point through every unit."""
    left = list(units)
    order = []
    x, y = start
    while left:
        best = min(range(len(left)), key=lambda i: (flops[left[i][0]]["x"] - x) ** 2 + (flops[left[i][0]]["y"] - y) ** 2)
        unit = left.pop(best)
        order.append(unit)
        x, y = flops[unit[-1]]["x"], flops[unit[-1]]["y"]
    return order


# ----------------------------------------------------------------------------
# Partitions: strips by share, a serpentine in each
# ----------------------------------------------------------------------------

def plan_partition(values, flops, ports):
    shares = settings.numbers(values["scan_chain_shares"])
    count = len(shares)
    clocks = {flop["clock"] for flop in flops.values()}
    if len(clocks) != 1:
        raise SystemExit(f"scan_chains.py: a partition with flops on {sorted(clocks)}")
    units = units_of(flops, list(flops))
    units.sort(key=lambda unit: (flops[unit[0]]["y"], flops[unit[0]]["x"]))
    total = sum(len(unit) for unit in units)
    middle = (min(f["x"] for f in flops.values()) + max(f["x"] for f in flops.values())) / 2

    # chains from south to north in the order of their scan inputs on the edge
    by_height = sorted(range(count), key=lambda k: ports[f"scan_in[{k}]"][1])
    chains = {}
    position = 0
    taken = 0
    wanted = 0.0
    for rank, chain in enumerate(by_height):
        wanted += total * shares[chain] / sum(shares)
        strip = []
        while position < len(units) and (taken < round(wanted) or rank == count - 1):
            strip.append(units[position])
            taken += len(units[position])
            position += 1
        low_y = flops[strip[0][0]]["y"]
        high_y = flops[strip[-1][0]]["y"] + 0.01
        start_west = ports[f"scan_in[{chain}]"][0] < middle
        chains[chain] = [("flop", name) for unit in serpentine(strip, flops, low_y, high_y, start_west)
                         for name in unit]
    return chains


# ----------------------------------------------------------------------------
# Top: partition chains joined with the top's own flops
# ----------------------------------------------------------------------------

def fill_levels(fixed, count):
    """Room for the top's flops on each chain: every chain starts and ends
    on one of them, and the shortest chains are filled up to one common
    length, which chains longer than that never reach."""
    chains = sorted(fixed, key=fixed.get)
    count -= 2 * len(chains)
    level = 0.0
    for used in range(len(chains), 0, -1):
        level = (count + sum(fixed[chain] for chain in chains[:used])) / used
        if level >= fixed[chains[used - 1]]:
            break
    return {chain: 2 + max(0, math.ceil(level) - fixed[chain]) for chain in chains}


def partition_chains(master):
    record = settings.ROOT / "build" / master / "scan_chains.json"
    return {chain["index"]: chain for chain in json.loads(record.read_text())["chains"]}


def plan_top(values, flops, pins, ports):
    plan = {int(chain): settings.split_list(segments)
            for chain, segments in settings.split_pairs(values["scan_chain_plan"])}
    clocks = {int(chain): clock for chain, clock in settings.split_pairs(values.get("scan_chain_clocks", ""))}
    default_clock = values["scan_default_clock"]
    masters = {instance: pin["master"] for (instance, _), pin in pins.items()}
    inner = {master: partition_chains(master) for master in set(masters.values())}

    segments = {}
    fixed = {}
    for chain, words in plan.items():
        segments[chain] = [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]
        fixed[chain] = sum(inner[masters[instance]][index]["length"] for instance, index in segments[chain])
        for instance, index in segments[chain]:
            clock = pins[(instance, f"scan_in[{index}]")]["clock"]
            if clock != clocks.get(chain, default_clock):
                raise SystemExit(f"scan_chains.py: {instance} chain {index} is on {clock}, top chain {chain} "
                                 f"on {clocks.get(chain, default_clock)}")

    # each clock's flops go to that clock's chains; a chain takes the flops
    # nearest to its partition pins and ports until it reaches the target
    chains = {}
    for clock in sorted({flop["clock"] for flop in flops.values()} | set(clocks.values()) | {default_clock}):
        members = [chain for chain in plan if clocks.get(chain, default_clock) == clock]
        names = [name for name, flop in flops.items() if flop["clock"] == clock]
        if names and not members:
            raise SystemExit(f"scan_chains.py: {len(names)} flops on {clock}, and no chain for that clock")
        if not members:
            continue
        units = units_of(flops, names)
        room = fill_levels({chain: fixed[chain] for chain in members}, len(names))
        anchors = {}
        for chain in members:
            points = [ports[f"scan_in[{chain}]"], ports[f"scan_out[{chain}]"]]
            for instance, index in segments[chain]:
                for pin in (f"scan_in[{index}]", f"scan_out[{index}]"):
                    points.append((pins[(instance, pin)]["x"], pins[(instance, pin)]["y"]))
            anchors[chain] = points
        pairs = []
        for number, unit in enumerate(units):
            x, y = flops[unit[0]]["x"], flops[unit[0]]["y"]
            for chain in members:
                distance = min(abs(x - ax) + abs(y - ay) for ax, ay in anchors[chain])
                pairs.append((distance, number, chain))
        pairs.sort()
        owner = {}
        for distance, number, chain in pairs:
            if number in owner or room[chain] < len(units[number]):
                continue
            owner[number] = chain
            room[chain] -= len(units[number])
        if len(owner) != len(units):
            raise SystemExit(f"scan_chains.py: {len(units) - len(owner)} flops on {clock} found no chain")

        # A chain enters the level on the own flop nearest its scan input,
        # so that the port's budget is not spent on the way into a
        # partition. The other own flops are toured back from the scan
        # output, so that the chain leaves from the flop nearest its port.
        for chain in members:
            own = [units[number] for number, chain_of in owner.items() if chain_of == chain]
            in_x, in_y = ports[f"scan_in[{chain}]"]
            head = min(own, key=lambda unit: abs(flops[unit[0]]["x"] - in_x) + abs(flops[unit[0]]["y"] - in_y))
            own.remove(head)
            elements = [("flop", name) for name in head]
            elements += [("segment", instance, index) for instance, index in segments[chain]]
            tour = nearest_tour([unit[::-1] for unit in own], flops, ports[f"scan_out[{chain}]"])
            elements += [("flop", name) for unit in reversed(tour) for name in reversed(unit)]
            chains[chain] = elements
    return chains, inner, masters


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def write_records(level, chains, flops, pins, out_dir, inner=None, masters=None):
    record = {"level": level, "chains": []}
    links = []
    for chain in sorted(chains):
        elements = chains[chain]
        flat = []
        parts = []
        clock = None
        previous = f"port\tscan_in[{chain}]"
        for element in elements:
            if element[0] == "flop":
                name = element[1]
                flat.append(name)
                clock = flops[name]["clock"]
                links.append(f"{previous}\tflop\t{name}")
                previous = f"flop\t{name}"
                if parts and parts[-1].get("instance") is None:
                    parts[-1]["length"] += 1
                else:
                    parts.append({"instance": None, "length": 1})
            else:
                _, instance, index = element
                inside = inner[masters[instance]][index]
                flat += [f"{instance}/{name}" for name in inside["flops"]]
                clock = pins[(instance, f"scan_in[{index}]")]["clock"]
                links.append(f"{previous}\tpin\t{instance}\tscan_in[{index}]")
                previous = f"pin\t{instance}\tscan_out[{index}]"
                parts.append({"instance": instance, "master": masters[instance], "chain": index,
                              "length": inside["length"]})
        links.append(f"{previous}\tport\tscan_out[{chain}]")
        record["chains"].append({
            "index": chain,
            "scan_in": f"scan_in[{chain}]",
            "scan_out": f"scan_out[{chain}]",
            "clock": clock,
            "length": len(flat),
            "inverting": len(flat) % 2 == 1,
            "segments": [{"top_flops": part["length"]} if part["instance"] is None else part for part in parts],
            "flops": flat,
        })
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "scan_chains.json").write_text(json.dumps(record, indent=1) + "\n")
    (out_dir / "scan_links.tsv").write_text("\n".join(links) + "\n")
    return record


# ----------------------------------------------------------------------------
# Order after the clock tree
# ----------------------------------------------------------------------------

def reorder(values, record, flops):
    """Each run of the level's own flops regrouped by clock leaf, in the order
    in which the run first meets each leaf. A shift path between two flops
    of one leaf sees no skew, so it needs no hold buffer. The first and last
    flop of a run keep their places next to the partition pins and ports."""
    sync_first = settings.split_list(values.get("scan_sync_first", ""))
    chains = {}
    for chain in record["chains"]:
        elements = []
        position = 0
        for part in chain["segments"]:
            if "instance" in part:
                elements.append(("segment", part["instance"], part["chain"]))
                position += part["length"]
                continue
            run = chain["flops"][position:position + part["top_flops"]]
            position += part["top_flops"]
            units = []
            for name in run:
                if units and any(fnmatch.fnmatchcase(units[-1][-1], p) for p in sync_first):
                    units[-1].append(name)
                else:
                    units.append([name])
            middle = units[1:-1]
            groups = {}
            for unit in middle:
                groups.setdefault(flops[unit[0]]["leaf"], []).append(unit)
            order = units[:1]
            for unit in middle:
                leaf = flops[unit[0]]["leaf"]
                if leaf in groups:
                    order += groups.pop(leaf)
            order += units[1:][-1:]
            elements += [("flop", name) for unit in order for name in unit]
        chains[chain["index"]] = elements
    return chains


def read_leaves(path, record):
    leaves = dict(line.split("\t") for line in Path(path).read_text().splitlines())
    flops = {}
    for chain in record["chains"]:
        for name in chain["flops"]:
            if name in leaves:
                flops[name] = {"leaf": leaves[name], "clock": chain["clock"]}
    return flops


def main():
    parser = argparse.ArgumentParser(description="Order a level's scan chains by placement.")
    parser.add_argument("level")
    parser.add_argument("cells", type=Path, help="flops, partition pins and ports from the stitch stage, "
                        "or with --reorder each flop's clock leaf")
    parser.add_argument("--reorder", action="store_true", help="regroup the stitched chains by clock leaf")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    values = settings.read(args.level)
    if args.reorder:
        # the order as stitched at placement, whatever an earlier run of the
        # clock tree stage left in the chain records
        record = json.loads((args.out / "scan_chains_placed.json").read_text())
        stitched = set((args.out / "scan_links_placed.tsv").read_text().splitlines())
        flops = read_leaves(args.cells, record)
        parts = [(chain, part) for chain in record["chains"] for part in chain["segments"] if "instance" in part]
        masters = {part["instance"]: part["master"] for _, part in parts}
        inner = {master: partition_chains(master) for master in set(masters.values())}
        pins = {(part["instance"], f"scan_in[{part['chain']}]"): {"clock": chain["clock"]} for chain, part in parts}
        chains = reorder(values, record, flops)
        record = write_records(args.level, chains, flops, pins, args.out, inner, masters)
        # only links that changed are made again, so that the port buffers
        # and the repairs on the others stay
        links = (args.out / "scan_links.tsv").read_text().splitlines()
        changed = [link for link in links if link not in stitched]
        (args.out / "scan_relinks.tsv").write_text("".join(f"{link}\n" for link in changed))
        print(f"{args.level}: {len(changed)} of {len(links)} scan links changed by clock leaf")
    else:
        flops, pins, ports = read_cells(args.cells)
        if "scan_chain_plan" in values:
            chains, inner, masters = plan_top(values, flops, pins, ports)
            record = write_records(args.level, chains, flops, pins, args.out, inner, masters)
        else:
            chains = plan_partition(values, flops, ports)
            record = write_records(args.level, chains, flops, pins, args.out)
        for name, placed in (("scan_chains.json", "scan_chains_placed.json"),
                             ("scan_links.tsv", "scan_links_placed.tsv")):
            (args.out / placed).write_text((args.out / name).read_text())
    for chain in record["chains"]:
        parts = " + ".join(str(part.get("top_flops", part.get("length"))) for part in chain["segments"])
        print(f"{args.level}: chain {chain['index']:2d} {chain['clock']:9s} {chain['length']:6d} flops ({parts})")


if __name__ == "__main__":
    main()
