#!/usr/bin/env python3
# ============================================================================
# spares.py : patch logic mapped and wired onto spare cells
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "layout"))
import netlist as nl  # noqa: E402
import patch as search  # noqa: E402
import placement  # noqa: E402
import prove  # noqa: E402

SPARE = re.compile(r"^spare_(\w+?)_(dff|nand2|nor2|inv|bufx4|buf|xor2|aoi22|oai22|tielo|tiehi)_?(\d+)$")
LOGIC_KINDS = ("nand2", "nor2", "inv", "xor2", "aoi22", "oai22")
TAP_KINDS = ("buf", "bufx4")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

def read_pins(def_file):
    """Place of every placed port of a DEF, in microns."""
    pins = {}
    scale = 1000.0
    inside = False
    name = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = PIN.match(line)
                if match:
                    name = match.group(2)
                place = PIN_PLACE.search(line)
                if place and name:
                    pins[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
                    name = None
    return pins


class Spare:
    __slots__ = ("name", "group", "kind", "master", "place", "pins")

    def __init__(self, instance, kind, group, place):
        self.name = instance.name
        self.group = group
        self.kind = kind
        self.master = instance.master
        self.place = np.array(place)
        self.pins = dict(instance.pins)


def inventory(old, places):
    """Spares of the base by kind; one whose output drives a load or whose
    data input left its tie net is taken as used."""
    spares = {}
    for name in sorted(old.instances):
        match = SPARE.match(name)
        if not match or name not in places:
            continue
        instance = old.instances[name]
        group, kind = match.group(1), match.group(2)
        if kind in ("tielo", "tiehi"):
            continue
        if kind == "dff":
            if not instance.pins.get("D", "").startswith("spare_"):
                continue
        elif any(old.loads.get(net) for pin, net in instance.pins.items() if pin == "Y"):
            continue
        spares.setdefault(kind, []).append(Spare(instance, kind, group, places[name]))
    return spares


# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------

def expression(function, nets):
    """Liberty function in Verilog, pins replaced by nets."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: nets.get(match.group(1), match.group(1)), text)


def write_logic(args):
    cells = nl.read_liberty(args.liberty)
    found = search.Patch(args, cells)
    _, wrong = found.find_rewires(args.trials, [])
    if wrong:
        print(f"spares: {len(wrong)} endpoints still differ, first {sorted(wrong)[:5]}")
        return 1
    found.build_cone(args.prefix)

    # outputs of the logic: flop data inputs, then rewired drivers
    outputs = {}
    for index, name in enumerate(found.added_registers):
        instance = found.new.instances[name]
        if nl.kit_cell(cells, instance.master).outputs != ["QN"]:
            raise ValueError(f"{name} ({instance.master}) has no QN output alone, unlike a spare flop")
        outputs[f"d_{index}"] = {"net": found.realize(instance.pins["D"]), "register": nl.register_key(name),
                                 "qn": found.added_nets[instance.pins["QN"]]}
    for index, rewire in enumerate(found.rewires):
        outputs[f"r_{index}"] = {"net": found.realize(rewire["new"]), "old": rewire["old"],
                                 "inverted": rewire["inverted"]}

    made = {net for copy in found.copies.values() for pin, net in copy["pins"].items()
            if pin in nl.kit_cell(cells, copy["master"]).outputs}
    used = sorted({net for copy in found.copies.values() for pin, net in copy["pins"].items()
                   if pin in nl.kit_cell(cells, copy["master"]).inputs and not net.startswith("const")}
                  | {item["net"] for item in outputs.values()})
    inputs = {f"in_{index}": net for index, net in enumerate(net for net in used if net not in made)}
    port_of = {net: port for port, net in inputs.items()}
    flop_of = {outputs[key]["qn"]: key for key in outputs if key.startswith("d_")}

    # behavioural logic for the mapping, kit cells for the proof
    # an output that an old net or a flop already carries is wired from it
    mapped_outputs = []
    for port, item in outputs.items():
        if item["net"] in port_of:
            item["source"] = port_of[item["net"]]
        else:
            mapped_outputs.append(port)
    header = [f"module {args.prefix}_logic ({', '.join(list(inputs) + mapped_outputs)});"]
    header += [f"  input {port};" for port in inputs] + [f"  output {port};" for port in mapped_outputs]
    behaviour = list(header)
    structure = list(header)
    behaviour += [f"  wire {net};" for net in sorted(made)]
    structure += [f"  wire {net};" for net in sorted(made)]
    for name in found.order:
        copy = found.copies[name]
        cell = nl.kit_cell(cells, copy["master"])
        names = {pin: port_of.get(net, net) for pin, net in copy["pins"].items()}
        for pin in cell.outputs:
            if pin in names:
                behaviour.append(f"  assign {names[pin]} = {expression(cell.function[pin], names)};")
        connections = ", ".join(f".{pin}({value})" for pin, value in sorted(names.items()))
        structure.append(f"  {copy['master']} {name} ({connections});")
    for port in mapped_outputs:
        item = outputs[port]
        source = item["net"]
        inverted = item.get("inverted", False)
        behaviour.append(f"  assign {port} = {'~' if inverted else ''}{source};")
        master = "INVx1_ASAP7_75t_R" if inverted else "BUFx2_ASAP7_75t_R"
        structure.append(f"  {master} {port}_driver (.A({source}), .Y({port}));")
    behaviour.append("endmodule")
    structure.append("endmodule")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "logic.v").write_text("\n".join(behaviour) + "\n")
    (out / "logic_cells.v").write_text("\n".join(structure) + "\n")

    # spare masters of the logic kinds, as the base holds them; the mapping
    # needs a buffer, which it uses only where an output must be driven twice
    old = found.old
    places = placement.read_places(args.def_file)
    spares = inventory(old, places)
    masters = {kind: sorted({spare.master for spare in spares.get(kind, [])}) for kind in spares}
    missing = [kind for kind in LOGIC_KINDS + ("dff",) if not masters.get(kind)]
    if missing:
        raise ValueError(f"the base has no free spare of kind {' '.join(missing)}")
    (out / "spare_cells.txt").write_text("\n".join(master for kind in LOGIC_KINDS + ("buf",)
                                                   for master in masters.get(kind, [])) + "\n")

    record = {"prefix": args.prefix, "inputs": inputs, "outputs": outputs, "masters": masters,
              "flops": flop_of, "rewires": found.rewires, "copied_cells": len(found.copies),
              "copied_from": {name: copy["source"] for name, copy in found.copies.items()}}
    (out / "logic.json").write_text(json.dumps(record, indent=1) + "\n")
    taps = sorted(net for net in inputs.values() if net not in flop_of)
    (out / "tap_nets.txt").write_text("\n".join(taps) + "\n")
    print(f"spares: {len(found.added_registers)} flops, {len(found.copies)} copied cells, "
          f"{len(found.rewires)} rewired nets, {len(inputs)} inputs, in {out / 'logic.v'}")
    return 0


# ----------------------------------------------------------------------------
# Proof of the mapping
# ----------------------------------------------------------------------------

def prove_mapping(record, logic_file, mapped_file, cells):
    """Every output of the mapped logic proved equal to the patch logic."""
    sides = {}
    for side, path in (("logic", logic_file), ("mapped", mapped_file)):
        netlist = nl.Netlist(path)
        netlist.connect(cells)
        sides[side] = nl.Simulator(netlist, cells)
    prover = prove.Prover(sides, cells)
    ports = [port for port, item in record["outputs"].items() if "source" not in item]
    failed = [port for port in ports if prover.equal(("logic", port), ("mapped", port)) is not True]
    if failed:
        raise ValueError(f"mapped logic not proved equal at {' '.join(failed)}")
    return sides["mapped"].netlist, len(ports)


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

def hungarian(cost):
    """Rows to columns of least total cost, rows no more than columns."""
    rows, columns = cost.shape
    infinity = float("inf")
    u = np.zeros(rows + 1)
    v = np.zeros(columns + 1)
    match = np.zeros(columns + 1, dtype=int)
    way = np.zeros(columns + 1, dtype=int)
    for row in range(1, rows + 1):
        match[0] = row
        column = 0
        least = np.full(columns + 1, infinity)
        used = np.zeros(columns + 1, dtype=bool)
        while True:
            used[column] = True
            current = match[column]
            delta = infinity
            best = 0
            for other in range(1, columns + 1):
                if used[other]:
                    continue
                value = cost[current - 1, other - 1] - u[current] - v[other]
                if value < least[other]:
                    least[other] = value
                    way[other] = column
                if least[other] < delta:
                    delta = least[other]
                    best = other
            for other in range(columns + 1):
                if used[other]:
                    u[match[other]] += delta
                    v[other] -= delta
                else:
                    least[other] -= delta
            column = best
            if match[column] == 0:
                break
        while column:
            previous = way[column]
            match[column] = match[previous]
            column = previous
    result = [0] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


def distance(first, second):
    return float(np.abs(np.asarray(first) - np.asarray(second)).sum())


class Assignment:
    def __init__(self, args):
        self.args = args
        self.cells = nl.read_liberty(args.liberty)
        self.record = json.loads(Path(args.logic, "logic.json").read_text())
        self.prefix = self.record["prefix"]
        self.mapped, self.proved = prove_mapping(self.record, Path(args.logic, "logic_cells.v"),
                                                 args.mapped, self.cells)
        self.old = nl.Netlist(args.routed)
        self.old.connect(self.cells)
        self.places = placement.read_places(args.def_file)
        self.pins = read_pins(args.def_file)
        self.spares = inventory(self.old, self.places)
        self.kind_of = {master: kind for kind, masters in self.record["masters"].items() for master in masters}
        self.slack = {}
        for line in Path(args.slack).read_text().splitlines():
            words = line.split()
            if len(words) == 3 and words[0] != "net":
                self.slack[words[0]] = float(words[1])
        self.build()

    # ------------------------------------------------------------------------
    # Cells to place
    # ------------------------------------------------------------------------

    def net_key(self, net):
        """Net of the mapped logic as an old net, a flop output or a new net."""
        if net in self.record["inputs"]:
            source = self.record["inputs"][net]
            if source in self.record["flops"]:
                return ("flop", self.record["flops"][source])
            return ("old", source)
        return ("new", net)

    def build(self):
        self.items = []
        drivers = {}
        for name in sorted(self.mapped.instances):
            instance = self.mapped.instances[name]
            kind = self.kind_of.get(instance.master)
            if kind is None:
                raise ValueError(f"mapped cell {name} is a {instance.master}, which is no spare kind")
            cell = nl.kit_cell(self.cells, instance.master)
            pins = {pin: self.net_key(net) for pin, net in instance.pins.items()}
            item = {"name": name, "kind": kind, "pins": pins, "inputs": cell.inputs, "outputs": cell.outputs}
            self.items.append(item)
            for pin in cell.outputs:
                drivers[pins[pin]] = item

        # outputs of the logic that the mapping passed straight from an input
        self.port_net = {}
        for port, output in self.record["outputs"].items():
            self.port_net[port] = self.net_key(output["source"]) if "source" in output else ("new", port)

        for port, output in sorted(self.record["outputs"].items()):
            if port.startswith("d_"):
                item = {"name": output["register"], "kind": "dff", "register": output["register"],
                        "pins": {"D": self.port_net[port], "QN": ("flop", port)},
                        "inputs": ["D"], "outputs": ["QN"]}
                self.items.append(item)
                drivers[("flop", port)] = item

        # loads of each net among the items, and the old loads that move
        self.loads = {}
        for item in self.items:
            for pin in item["inputs"]:
                self.loads.setdefault(item["pins"][pin], []).append(item)
        self.moved = {}
        for port, output in self.record["outputs"].items():
            if port.startswith("r_"):
                self.moved.setdefault(self.port_net[port], []).extend(
                    load for load in self.old.loads.get(output["old"], []))
        self.drivers = drivers

        # taps: old nets with little setup slack that gain loads
        self.taps = {}
        for key in sorted(self.loads):
            if key[0] != "old":
                continue
            slack = self.slack.get(key[1])
            if slack is None:
                raise ValueError(f"no slack of {key[1]} in {self.args.slack}")
            if slack < self.args.tap_slack:
                tap = {"name": f"tap {key[1]}", "kind": "buf", "net": key[1], "slack": slack,
                       "pins": {"A": key, "Y": ("new", f"tap_{len(self.taps)}")},
                       "inputs": ["A"], "outputs": ["Y"]}
                for load in self.loads[key]:
                    for pin in load["inputs"]:
                        if load["pins"][pin] == key:
                            load["pins"][pin] = tap["pins"]["Y"]
                self.loads[tap["pins"]["Y"]] = self.loads.pop(key)
                self.loads[key] = [tap]
                self.drivers[tap["pins"]["Y"]] = tap
                self.taps[key[1]] = tap
                self.items.append(tap)

        self.old_points = {}
        for key in self.loads:
            if key[0] == "old":
                self.old_points[key[1]] = self.points_of(key[1])

        # A tap may take any net of the buffer chain behind the old net, which
        # carries the same value, so the branch leaves the chain where it
        # passes nearest the loads and not at a weak driver such as a port.
        self.chain_points = {}
        for net in self.taps:
            points = []
            labels = []
            for member in self.buffer_chain(net):
                found = self.points_of(member)
                points.append(found)
                labels += [member] * len(found)
            self.chain_points[net] = (np.concatenate(points), labels)

    def buffer_chain(self, net):
        chain = [net]
        for member in chain:
            for name, pin in self.old.loads.get(member, []):
                instance = self.old.instances.get(name)
                if instance is None or not BUFFER.match(instance.master):
                    continue
                output = instance.pins.get("Y")
                if output and output not in chain and len(chain) < 16:
                    chain.append(output)
        return chain

    def points_of(self, net):
        points = []
        driver = self.old.drivers.get(net)
        if driver:
            if driver[0] == "port":
                if net in self.pins:
                    points.append(self.pins[net])
            elif driver[0] in self.places:
                points.append(self.places[driver[0]])
        points += [self.places[name] for name, _ in self.old.loads.get(net, []) if name in self.places]
        if not points:
            raise ValueError(f"old net {net} has no placed pin")
        return np.array(points)

    # ------------------------------------------------------------------------
    # Cost and assignment
    # ------------------------------------------------------------------------

    def tap_point(self, net, position):
        points = self.old_points[net]
        return points[np.argmin(np.abs(points - position).sum(axis=1))]

    def cost(self, item, place, where):
        """Wire from a place to the fan-in and fan-out of an item, with the
        other items where they stand."""
        total = 0.0
        for pin in item["inputs"]:
            key = item["pins"][pin]
            if key[0] == "old":
                total += distance(self.tap_point(key[1], place), place)
            elif key in self.drivers:
                total += distance(where[id(self.drivers[key])], place)
        for pin in item["outputs"]:
            key = item["pins"][pin]
            total += sum(distance(where[id(load)], place) for load in self.loads.get(key, []))
            total += sum(distance(self.places[name], place) for name, _ in self.moved.get(key, [])
                         if name in self.places)
        return total

    def tap_at(self, item, where):
        """Old pin of the chain nearest the loads of a tap, and its net."""
        loads = [where[id(load)] for load in self.loads[item["pins"]["Y"]]]
        points, labels = self.chain_points[item["net"]]
        index = int(np.argmin(np.abs(points - np.mean(loads, axis=0)).sum(axis=1)))
        return points[index], labels[index]

    def tap_cost(self, item, place, where):
        """A tap buffer stands at the old pin nearest its loads."""
        return distance(self.tap_at(item, where)[0], place)

    def assign(self):
        fixed = [point for points in self.old_points.values() for point in points[:1]]
        anchor = np.mean(fixed, axis=0)
        where = {}
        for item in self.items:
            points = [self.old_points[key[1]].mean(axis=0) for key in item["pins"].values() if key[0] == "old"]
            where[id(item)] = np.mean(points, axis=0) if points else anchor

        pools = {kind: self.spares.get(kind, []) for kind in LOGIC_KINDS + ("dff",)}
        pools["buf"] = self.spares.get("buf", []) + self.spares.get("bufx4", [])
        groups = {}
        for item in self.items:
            groups.setdefault(item["kind"], []).append(item)
        for kind, items in groups.items():
            if len(items) > len(pools[kind]):
                raise ValueError(f"{len(items)} cells of kind {kind} and {len(pools[kind])} free spares")

        # Each round places every kind against the others as they stand. The
        # rounds can swap a pair back and forth, so the best round is kept.
        chosen = {}
        best = None
        for round_index in range(self.args.rounds):
            changed = False
            for kind in sorted(groups):
                items = groups[kind]
                pool = pools[kind]
                places = np.array([spare.place for spare in pool])
                cost = np.zeros((len(items), len(pool)))
                for row, item in enumerate(items):
                    price = self.tap_cost if item in self.taps.values() else self.cost
                    near = np.argsort(np.abs(places - where[id(item)]).sum(axis=1))[:self.args.candidates]
                    cost[row, :] = 1e9
                    for column in near:
                        cost[row, column] = price(item, places[column], where)
                for row, column in enumerate(hungarian(cost)):
                    spare = pool[column]
                    if chosen.get(id(items[row])) is not spare:
                        changed = True
                    chosen[id(items[row])] = spare
                    where[id(items[row])] = spare.place
            total = sum(self.cost(item, where[id(item)], where) for item in self.items)
            if best is None or total < best[0] - 1e-6:
                best = (total, dict(chosen), dict(where), round_index + 1)
            if not changed:
                break
        _, self.chosen, self.where, self.rounds = best

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def net_name(self, key):
        if key[0] == "old":
            return key[1]
        if key[0] == "flop":
            for item in self.items:
                if item["pins"].get("QN") == key:
                    return self.chosen[id(item)].pins["QN"]
        return f"{self.prefix}_{key[1]}"

    def tcl(self, net):
        if net.startswith(self.prefix + "_"):
            return "{" + net + "}"
        return nl.tcl_name(self.old, net)

    def write(self, out):
        out = Path(out)
        lines = ["# " + "=" * 76, f"# patch.tcl : {self.prefix} on spare cells", "# " + "=" * 76, ""]
        new_nets = sorted({self.net_name(key) for item in self.items for key in item["pins"].values()
                           if key[0] == "new"})
        lines.append("# added nets")
        lines += [f"make_net {{{net}}}" for net in new_nets]

        touched = set(new_nets)
        used = []
        lines += ["", "# spare inputs and outputs"]
        for item in sorted(self.items, key=lambda item: self.chosen[id(item)].name):
            spare = self.chosen[id(item)]
            used.append(spare.name)
            for pin in item["inputs"]:
                tie = spare.pins.get(pin)
                net = self.net_name(item["pins"][pin])
                if "net" in item:
                    net = self.tap_at(item, self.where)[1]
                if tie:
                    lines.append(f"disconnect_pin {self.tcl(tie)} {spare.name}/{pin}")
                    touched.add(tie)
                lines.append(f"connect_pin {self.tcl(net)} {spare.name}/{pin}")
                touched.add(net)
            for pin in item["outputs"]:
                net = self.net_name(item["pins"][pin])
                if item["kind"] != "dff":
                    lines.append(f"connect_pin {self.tcl(net)} {spare.name}/{pin}")
                touched.add(net)

        lines += ["", "# rewired loads"]
        for port, output in sorted(self.record["outputs"].items()):
            if not port.startswith("r_"):
                continue
            driver = self.net_name(self.port_net[port])
            touched.update((output["old"], driver))
            for load, pin in self.old.loads.get(output["old"], []):
                if load == "port":
                    raise ValueError(f"{output['old']} drives a port")
                instance = nl.tcl_name(self.old, load)
                lines.append(f"disconnect_pin {self.tcl(output['old'])} {instance[:-1]}/{pin}}}")
                lines.append(f"connect_pin {self.tcl(driver)} {instance[:-1]}/{pin}}}")

        lines += ["", "# nets whose wires are routed again", "set patch_nets {"]
        lines += [f"  {self.tcl(net)}" for net in sorted(touched)]
        lines += ["}", f"set patch_cells {{{' '.join(sorted(used))}}}"]
        (out / "patch.tcl").write_text("\n".join(lines) + "\n")
        self.touched = touched
        self.new_nets = new_nets
        self.report(out)

    def report(self, out):
        rows = []
        for item in sorted(self.items, key=lambda item: (item["kind"], self.chosen[id(item)].name)):
            spare = self.chosen[id(item)]
            place = spare.place
            fan_in = []
            if "net" in item:
                point, tapped = self.tap_at(item, self.where)
                fan_in.append(distance(point, place))
            for pin in item["inputs"] if "net" not in item else []:
                key = item["pins"][pin]
                if key[0] == "old":
                    fan_in.append(distance(self.tap_point(key[1], place), place))
                elif key in self.drivers:
                    fan_in.append(distance(self.chosen[id(self.drivers[key])].place, place))
            fan_out = []
            for pin in item["outputs"]:
                key = item["pins"][pin]
                fan_out += [distance(self.chosen[id(load)].place, place) for load in self.loads.get(key, [])]
                fan_out += [distance(self.places[name], place) for name, _ in self.moved.get(key, [])
                            if name in self.places]
            role = item.get("register") or (f"tap of {item['net']} at {tapped} ({item['slack']:.1f} ps)"
                                            if "net" in item else f"mapped {item['name']}")
            rows.append({"spare": spare.name, "kind": item["kind"] if item["kind"] != "buf" else spare.kind,
                         "master": spare.master, "x": round(float(place[0]), 3), "y": round(float(place[1]), 3),
                         "role": role, "fan_in_um": round(max(fan_in, default=0.0), 1),
                         "fan_out_um": round(max(fan_out, default=0.0), 1)})

        counts = {}
        for row in rows:
            counts[row["kind"]] = counts.get(row["kind"], 0) + 1
        totals = {kind: len(spares) for kind, spares in self.spares.items()}
        used = {row["spare"] for row in rows}
        near = {}
        for module in self.args.near:
            places = np.array([self.places[name] for name in self.old.instances
                               if name.startswith(module + ".") and name in self.places])
            low, high = places.min(axis=0) - self.args.near_um, places.max(axis=0) + self.args.near_um
            near[module] = {}
            for kind, spares in sorted(self.spares.items()):
                near[module][kind] = sum(1 for spare in spares if spare.name not in used
                                         and np.all(spare.place >= low) and np.all(spare.place <= high))

        lines = [f"{'figure':<24} {'value':>8}",
                 f"{'mapped_outputs_proved':<24} {self.proved:>8}",
                 f"{'assignment_round_kept':<24} {self.rounds:>8}",
                 f"{'tap_buffers':<24} {len(self.taps):>8}",
                 f"{'nets_rerouted':<24} {len(self.touched):>8}",
                 f"{'nets_added':<24} {len(self.new_nets):>8}",
                 f"{'spares_used':<24} {len(rows):>8}", ""]
        lines.append(f"{'kind':<8} {'used':>6} {'free':>6}")
        for kind in sorted(totals):
            lines.append(f"{kind:<8} {counts.get(kind, 0):>6} {totals[kind]:>6}")
        lines += ["", f"{'spare':<28} {'kind':<6} {'x_um':>9} {'y_um':>9} {'fan_in_um':>10} "
                      f"{'fan_out_um':>10}  role"]
        for row in rows:
            lines.append(f"{row['spare']:<28} {row['kind']:<6} {row['x']:>9.3f} {row['y']:>9.3f} "
                         f"{row['fan_in_um']:>10.1f} {row['fan_out_um']:>10.1f}  {row['role']}")
        lines += ["", f"free spares within {self.args.near_um:g} um of the registers of a unit"]
        kinds = sorted(totals)
        lines.append(f"{'unit':<16} " + " ".join(f"{kind:>6}" for kind in kinds))
        for module, figures in near.items():
            lines.append(f"{module:<16} " + " ".join(f"{figures.get(kind, 0):>6}" for kind in kinds))
        report = Path(self.args.report)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
        (out / "spares.json").write_text(json.dumps({"used": rows, "near": near, "free": totals,
                                                     "taps": sorted(self.taps)}, indent=1) + "\n")
        print("\n".join(lines[:7]))
        print(f"spares: {len(rows)} spares wired, {sum(row['fan_in_um'] + row['fan_out_um'] for row in rows):.1f} "
              f"um of fan-in and fan-out spans, in {out / 'patch.tcl'}")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Map a functional patch onto the spare cells of a base.")
    commands = parser.add_subparsers(dest="command", required=True)

    logic = commands.add_parser("logic", help="patch search and its logic as a module")
    logic.add_argument("--routed", required=True)
    logic.add_argument("--synth", required=True)
    logic.add_argument("--def", dest="def_file", required=True)
    logic.add_argument("--liberty", nargs="+", required=True)
    logic.add_argument("--prefix", required=True)
    logic.add_argument("--trials", type=int, default=400)
    logic.add_argument("--conflicts", type=int, default=200000)
    logic.add_argument("--states", type=int, default=32768)
    logic.add_argument("--out", required=True)

    wire = commands.add_parser("assign", help="proof of the mapping, spares and the Tcl patch")
    wire.add_argument("--logic", required=True, help="folder of the logic step")
    wire.add_argument("--mapped", required=True, help="the logic mapped onto spare kinds")
    wire.add_argument("--routed", required=True)
    wire.add_argument("--def", dest="def_file", required=True)
    wire.add_argument("--liberty", nargs="+", required=True)
    wire.add_argument("--slack", required=True, help="setup slack of the tapped old nets")
    wire.add_argument("--tap-slack", type=float, default=200.0,
                      help="old nets under this setup slack (ps) take new loads through a spare buffer")
    wire.add_argument("--candidates", type=int, default=60, help="nearest spares priced for each cell")
    wire.add_argument("--rounds", type=int, default=12)
    wire.add_argument("--near", nargs="*", default=["u_tuple_input", "u_reg_block"])
    wire.add_argument("--near-um", type=float, default=20.0)
    wire.add_argument("--report", required=True)
    wire.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "logic":
        nl.WORDS = max(1, args.states // 64)
        return write_logic(args)
    assignment = Assignment(args)
    assignment.assign()
    assignment.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
