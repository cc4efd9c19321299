# ============================================================================
# placement.py : places, clock leaves, scan links and the Tcl patch
# ============================================================================

import copy
import json
import re
from pathlib import Path

import numpy as np

import netlist as nl

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CLOCK_GATE = re.compile(r"^ICGx")
CLOCK_CELL = re.compile(r"^(BUFx|CKINVDCx|INVx)")
INVERTER = "INVx1_ASAP7_75t_R"


def read_places(def_file):
    """Lower left corner of every placed component, in microns."""
    places = {}
    scale = 1000.0
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


class Plan:
    def __init__(self, patch, args):
        self.patch = patch
        self.args = args
        self.old = patch.old
        self.cells = patch.cells
        self.places = read_places(args.def_file)
        self.twins = dict(zip(*[iter(args.scan_twins.split())] * 2))
        with open(args.chains) as handle:
            self.chains = json.load(handle)

        self.inverters = {}
        self.flops = {}
        self.locations = {}
        self.make_inverters()
        self.make_flops()
        self.place()
        self.hang_clocks()
        self.link_scan()
        self.counted = len(patch.copies) + len(self.inverters) + len(self.flops)

    # ------------------------------------------------------------------------
    # Added cells
    # ------------------------------------------------------------------------

    def make_inverters(self):
        """An inverter for each old net that takes the complement of a new one."""
        for index, rewire in enumerate(self.patch.rewires):
            source = self.patch.realize(rewire["new"])
            if rewire["inverted"]:
                name = f"{self.patch.prefix}_inverter_{index}"
                output = f"{self.patch.prefix}_net_inverter_{index}"
                self.inverters[name] = {"master": INVERTER, "pins": {"A": source, "Y": output}}
                rewire["driver"] = output
            else:
                rewire["driver"] = source

    def make_flops(self):
        for name in self.patch.added_registers:
            instance = self.patch.new.instances[name]
            suffix = instance.master.split("_ASAP7")[0]
            twin = self.twins.get(suffix)
            if twin is None:
                raise ValueError(f"no scan twin for {instance.master}")
            master = instance.master.replace(suffix, twin, 1)
            pins = {"D": self.patch.realize(instance.pins["D"])}
            for pin in nl.kit_cell(self.cells, instance.master).outputs:
                pins[pin] = self.patch.added_nets[instance.pins[pin]]
            self.flops[name] = {"master": master, "pins": pins}

    def added(self):
        cells = {}
        cells.update(self.patch.copies)
        cells.update(self.inverters)
        cells.update(self.flops)
        return cells

    # ------------------------------------------------------------------------
    # Places
    # ------------------------------------------------------------------------

    def old_point(self, net):
        """Mean place of the old cells on a net, its driver weighted as all loads."""
        points = []
        driver = self.old.drivers.get(net)
        if driver and driver[0] in self.places:
            points.append(self.places[driver[0]])
        loads = [self.places[name] for name, _ in self.old.loads.get(net, [])[:16] if name in self.places]
        if loads:
            points.append(tuple(np.mean(loads, axis=0)))
        return tuple(np.mean(points, axis=0)) if points else None

    def place(self):
        cells = self.added()
        fixed = {}
        for net in {net for cell in cells.values() for net in cell["pins"].values()}:
            point = self.old_point(net)
            if point is not None:
                fixed[net] = point
        for rewire in self.patch.rewires:
            point = self.old_point(rewire["old"])
            if point is not None:
                fixed[rewire["driver"]] = point

        # mean of the old neighbours, then of all neighbours, a few rounds
        locations = {}
        for name, cell in cells.items():
            points = [fixed[net] for net in cell["pins"].values() if net in fixed]
            locations[name] = tuple(np.mean(points, axis=0)) if points else None
        anchor = tuple(np.mean([point for point in locations.values() if point], axis=0))
        for name in locations:
            locations[name] = locations[name] or anchor
        for _ in range(8):
            nets = {}
            for name, cell in cells.items():
                for net in cell["pins"].values():
                    nets.setdefault(net, []).append(locations[name])
            for name, cell in cells.items():
                points = [fixed[net] for net in cell["pins"].values() if net in fixed]
                points += [tuple(np.mean(nets[net], axis=0)) for net in cell["pins"].values()
                           if net not in fixed and len(nets[net]) > 1]
                if points:
                    locations[name] = tuple(np.mean(points, axis=0))
        self.locations = locations

    # ------------------------------------------------------------------------
    # Clock and scan enable
    # ------------------------------------------------------------------------

    def ungated(self, net):
        """True if the net reaches the clock port through buffers and inverters only."""
        for _ in range(64):
            driver = self.old.drivers.get(net)
            if driver is None:
                return False
            if driver[0] == "port":
                return True
            master = self.old.instances[driver[0]].master
            if CLOCK_GATE.match(master) or not CLOCK_CELL.match(master):
                return False
            net = self.old.instances[driver[0]].pins.get("A")
        return False

    def hang_clocks(self):
        """Clock leaf and scan enable of the nearest old register on an ungated leaf."""
        registers = []
        for instance in self.old.instances.values():
            if instance.master.startswith("SDF") and instance.name in self.places:
                registers.append(instance)
        positions = np.array([self.places[instance.name] for instance in registers])
        leaf_ok = {}
        self.clock_of = {}
        for name, flop in self.flops.items():
            point = np.array(self.locations[name])
            order = np.argsort(np.abs(positions - point).sum(axis=1))
            prefix = nl.register_key(name).rsplit(".", 1)[0] + "."
            chosen = None
            for same_module in (True, False):
                for index in order[:400]:
                    instance = registers[index]
                    if same_module and not instance.name.startswith(prefix):
                        continue
                    leaf = instance.pins.get("CLK")
                    if leaf not in leaf_ok:
                        leaf_ok[leaf] = self.ungated(leaf)
                    if leaf_ok[leaf]:
                        chosen = instance
                        break
                if chosen:
                    break
            if chosen is None:
                raise ValueError(f"no ungated clock leaf near {name}")
            flop["pins"]["CLK"] = chosen.pins["CLK"]
            flop["pins"]["SE"] = chosen.pins["SE"]
            self.clock_of[name] = chosen.name

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    def link_scan(self):
        """Each added flop joins the shortest chain at its nearest link."""
        self.links = []
        self.scan_moves = []
        self.new_chains = copy.deepcopy(self.chains)
        self.renew_partitions()
        clock_of_flop = {}
        for chain in self.new_chains["chains"]:
            for flop in chain["flops"]:
                clock_of_flop[flop] = chain["clock"]
        for name in sorted(self.flops, key=lambda item: self.locations[item]):
            point = np.array(self.locations[name])
            clock = clock_of_flop.get(self.clock_of[name])
            same_clock = [chain for chain in self.new_chains["chains"] if chain["clock"] == clock]
            shortest = min(chain["length"] for chain in same_clock)
            best = None
            for chain in same_clock:
                if chain["length"] != shortest:
                    continue
                for position in range(len(chain["flops"]) - 1):
                    ahead, behind = chain["flops"][position], chain["flops"][position + 1]
                    if ahead not in self.places or behind not in self.places:
                        continue
                    # a synchronizer's first stage keeps the flop it feeds behind it
                    if "first_stage" in ahead:
                        continue
                    distance = np.abs(np.array(self.places[ahead]) - point).sum() \
                        + np.abs(np.array(self.places[behind]) - point).sum()
                    if best is None or distance < best[0]:
                        best = (distance, chain, position)
            if best is None:
                raise ValueError(f"no scan link for {name}")
            _, chain, position = best
            behind = chain["flops"][position + 1]
            scan_net = self.scan_input(behind)
            flop = self.flops[name]
            flop["pins"]["SI"] = scan_net
            output = flop["pins"]["QN"]
            self.scan_moves.append({"flop": behind, "old": scan_net, "new": output})
            self.replace_scan_input(behind, output)
            chain["flops"].insert(position + 1, name)
            chain["length"] += 1
            chain["inverting"] = not chain["inverting"]
            start = 0
            for segment in chain.get("segments", []):
                size = segment.get("top_flops", segment.get("length", 0))
                if "top_flops" in segment and start <= position < start + size:
                    segment["top_flops"] += 1
                    break
                start += size
            self.links.append((name, chain["index"], chain["flops"][position], behind))

    def renew_partitions(self):
        """Segments of patched partitions take their new chain records."""
        partitions = {}
        for item in self.args.partition_chains or []:
            instance, path = item.split("=", 1)
            with open(path) as handle:
                partitions[instance] = {chain["index"]: chain for chain in json.load(handle)["chains"]}
        old_records = {}
        for item in self.args.partition_chains_before or []:
            instance, path = item.split("=", 1)
            with open(path) as handle:
                old_records[instance] = {chain["index"]: chain for chain in json.load(handle)["chains"]}
        for chain in self.new_chains["chains"]:
            flops = []
            position = 0
            for segment in chain.get("segments", []):
                if "top_flops" in segment:
                    flops += chain["flops"][position:position + segment["top_flops"]]
                    position += segment["top_flops"]
                    continue
                instance = segment["instance"]
                position += segment["length"]
                if instance not in partitions:
                    flops += chain["flops"][position - segment["length"]:position]
                    continue
                inner = partitions[instance][segment["chain"]]
                before = old_records[instance][segment["chain"]]
                flops += [f"{instance}/{flop}" for flop in inner["flops"]]
                segment["length"] = inner["length"]
                if inner["inverting"] != before["inverting"]:
                    chain["inverting"] = not chain["inverting"]
            chain["flops"] = flops
            chain["length"] = len(flops)

    def scan_input(self, flop):
        for move in self.scan_moves:
            if move["flop"] == flop:
                return move["new"]
        return self.old.instances[flop].pins["SI"]

    def replace_scan_input(self, flop, net):
        self.old.instances[flop].pins["SI"] = net

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def net_name(self, net):
        if net.startswith(self.patch.prefix):
            return "{" + net + "}"
        return nl.tcl_name(self.old, net)

    def write(self, out):
        out = Path(out)
        cells = self.added()
        old_nets = set()
        lines = ["# " + "=" * 76,
                 f"# patch.tcl : {self.patch.prefix} cells and connections",
                 "# " + "=" * 76,
                 ""]
        new_nets = sorted({net for cell in cells.values() for net in cell["pins"].values()
                           if net.startswith(self.patch.prefix)})
        lines.append("# added nets")
        lines += [f"make_net {{{net}}}" for net in new_nets]

        lines += ["", "# added cells"]
        for name, cell in cells.items():
            instance = self.instance_name(name)
            x, y = self.locations[name]
            lines.append(f"make_instance {instance} {cell['master']}")
            lines.append(f"place_inst -name {instance} -location {{{x:.3f} {y:.3f}}} -status PLACED")
            for pin, net in sorted(cell["pins"].items()):
                if net.startswith("const"):
                    raise ValueError(f"{name}/{pin} is tied, which the patch does not do")
                if not net.startswith(self.patch.prefix):
                    old_nets.add(net)
                lines.append(f"connect_pin {self.net_name(net)} {instance[:-1]}/{pin}}}")

        lines += ["", "# rewired loads"]
        for rewire in self.patch.rewires:
            old_nets.add(rewire["old"])
            for load, pin in self.old.loads.get(rewire["old"], []):
                if load == "port":
                    raise ValueError(f"{rewire['old']} drives a port")
                instance = nl.tcl_name(self.old, load)
                lines.append(f"disconnect_pin {self.net_name(rewire['old'])} {instance[:-1]}/{pin}}}")
                lines.append(f"connect_pin {self.net_name(rewire['driver'])} {instance[:-1]}/{pin}}}")

        lines += ["", "# scan links"]
        for move in self.scan_moves:
            instance = nl.tcl_name(self.old, move["flop"])
            old_nets.add(move["old"])
            lines.append(f"disconnect_pin {self.net_name(move['old'])} {instance[:-1]}/SI}}")
            lines.append(f"connect_pin {self.net_name(move['new'])} {instance[:-1]}/SI}}")

        lines += ["", "# dead logic"]
        for name in self.patch.removed:
            instance = self.old.instances[name]
            old_nets.update(net for net in instance.pins.values() if not net.startswith("const"))
            lines.append(f"delete_instance {nl.tcl_name(self.old, name)}")

        old_nets = sorted(net for net in old_nets if not net.startswith("const"))
        lines += ["", "# nets whose wires are routed again"]
        lines.append("set patch_nets {")
        lines += [f"  {self.net_name(net)}" for net in old_nets + new_nets]
        lines.append("}")
        lines.append(f"set patch_cells {{{' '.join(self.instance_name(name) for name in cells)}}}")
        (out / "patch.tcl").write_text("\n".join(lines) + "\n")

        (out / "scan_chains.json").write_text(json.dumps(self.new_chains, indent=1) + "\n")
        summary = {
            "added_registers": self.patch.added_registers,
            "rewires": self.patch.rewires,
            "copied_cells": len(self.patch.copies),
            "inverters": len(self.inverters),
            "flops": len(self.flops),
            "removed_cells": self.patch.removed,
            "cells_added": self.counted,
            "clock_leaves": {name: self.flops[name]["pins"]["CLK"] for name in self.flops},
            "clock_neighbours": self.clock_of,
            "scan_links": [{"flop": flop, "chain": chain, "after": ahead, "before": behind}
                           for flop, chain, ahead, behind in self.links],
            "copied_from": {name: cell["source"] for name, cell in self.patch.copies.items()},
        }
        (out / "patch.json").write_text(json.dumps(summary, indent=1) + "\n")
        self.verify(out)
        print(f"patch: {self.counted} cells added ({len(self.patch.copies)} copied, "
              f"{len(self.inverters)} inverters, {len(self.flops)} flops), "
              f"{len(self.patch.removed)} removed, in {out / 'patch.tcl'}")

    def instance_name(self, name):
        if name in self.flops:
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            return "{" + escaped + "}"
        return "{" + name + "}"

    # ------------------------------------------------------------------------
    # Check of the patched netlist
    # ------------------------------------------------------------------------

    def verify(self, out):
        """Patched old netlist against the new one, every endpoint by simulation."""
        patched = copy.copy(self.old)
        patched.instances = dict(self.old.instances)
        for rewire in self.patch.rewires:
            for load, pin in self.old.loads.get(rewire["old"], []):
                instance = nl.Instance(load, patched.instances[load].master)
                instance.pins = dict(patched.instances[load].pins)
                instance.pins[pin] = rewire["driver"]
                patched.instances[load] = instance
        for name in self.patch.removed:
            del patched.instances[name]
        for name, cell in self.added().items():
            instance = nl.Instance(name, cell["master"])
            instance.pins = dict(cell["pins"])
            patched.instances[name] = instance
        patched.connect(self.cells)
        simulator = nl.Simulator(patched, self.cells)

        # draws of 2,048 states each, none of them those of the search
        draws = max(1, -(-self.args.check_states // (64 * nl.WORDS)))
        wrong = set()
        for draw in range(1, draws + 1):
            values = simulator.run(draw=draw)
            new_values = self.patch.new_sim.run(draw=draw)
            for key, net in self.patch.new_sim.endpoints.items():
                if key.startswith("port/scan_out"):
                    continue
                if key not in simulator.endpoints:
                    wrong.add(f"{key} missing")
                elif values[simulator.endpoints[key]].tobytes() != new_values[net].tobytes():
                    wrong.add(key)
        wrong = sorted(wrong)
        states = draws * 64 * nl.WORDS
        text = [f"endpoints compared {len(self.patch.new_sim.endpoints)}",
                f"patterns           {states}",
                f"differing          {len(wrong)}"] + wrong[:20]
        (out / "patch_check.txt").write_text("\n".join(text) + "\n")
        if wrong:
            raise ValueError(f"patched netlist differs at {len(wrong)} endpoints, first {wrong[:3]}")
        print(f"patch: patched netlist equals the new one at {len(self.patch.new_sim.endpoints)} "
              f"endpoints over {states} random states")
