#!/usr/bin/env python3
# ============================================================================
# patch.py : functional patch of a routed netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402
import placement  # noqa: E402
import prove  # noqa: E402


# ----------------------------------------------------------------------------
# Netlist views
# ----------------------------------------------------------------------------

def depths(simulator):
    """Logic depth of every net driven by a cell, sources at 0."""
    depth = {}
    netlist = simulator.netlist
    for instance in simulator.order:
        cell = nl.kit_cell(simulator.cells, instance.master)
        level = 1 + max((depth.get(instance.pins.get(pin), 0) for pin in cell.inputs), default=0)
        for pin in cell.outputs:
            depth[instance.pins.get(pin)] = level
    return depth


def fanout_order(simulator, nets):
    """Logic cells in the transitive fanout of nets, in evaluation order."""
    netlist = simulator.netlist
    position = {instance.name: index for index, instance in enumerate(simulator.order)}
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        for name, _ in netlist.loads.get(net, []):
            if name in position and name not in seen:
                seen.add(name)
                instance = netlist.instances[name]
                cell = nl.kit_cell(simulator.cells, instance.master)
                stack += [instance.pins.get(pin) for pin in cell.outputs]
    return sorted((netlist.instances[name] for name in seen), key=lambda item: position[item.name])


def evaluate(simulator, values, instances, forced):
    """Values with forced nets, the given cells evaluated again in order."""
    values = dict(values)
    values.update(forced)
    zero = values["const0"]
    for instance in instances:
        cell = nl.kit_cell(simulator.cells, instance.master)
        arguments = [values.get(instance.pins.get(pin), zero) for pin in cell.inputs]
        for pin, function in simulator.functions[instance.master].items():
            net = instance.pins.get(pin)
            if net is not None and net not in forced:
                values[net] = function(*arguments)
    return values


def mismatches(old, old_values, new, new_values):
    wrong = set()
    for key, net in new.endpoints.items():
        if key.startswith("port/scan_out"):
            continue
        if key in old.endpoints and old_values[old.endpoints[key]].tobytes() != new_values[net].tobytes():
            wrong.add(key)
    return wrong


# ----------------------------------------------------------------------------
# Cut and rewire points
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, args, cells):
        self.args = args
        self.cells = cells
        self.old = nl.Netlist(args.routed)
        self.old.connect(cells)
        self.new = nl.Netlist(args.synth)
        self.new.connect(cells)
        self.old_sim = nl.Simulator(self.old, cells)
        self.new_sim = nl.Simulator(self.new, cells)
        self.old_values = self.old_sim.run()
        self.new_values = self.new_sim.run()
        self.old_depth = depths(self.old_sim)
        self.new_depth = depths(self.new_sim)

        old_registers = {nl.register_key(name) for name in self.registers(self.old)}
        self.added_registers = sorted(name for name in self.registers(self.new)
                                      if nl.register_key(name) not in old_registers)
        self.added_keys = {f"{nl.register_key(name)}/{pin}"
                           for name in self.added_registers
                           for pin in nl.kit_cell(cells, self.new.instances[name].master).outputs}

        # revision B with every added register at its reset value is revision A
        reset = {}
        self.reset_levels = {}
        for name in self.added_registers:
            instance = self.new.instances[name]
            for pin in nl.kit_cell(cells, instance.master).outputs:
                ones = pin.startswith("QN")
                key = f"{nl.register_key(name)}/{pin}"
                self.reset_levels[key] = ones
                reset[key] = ~np.zeros(nl.WORDS, np.uint64) if ones else np.zeros(nl.WORDS, np.uint64)
        self.reset_values = self.new_sim.run(reset)

        self.prover = prove.Prover({"old": self.old_sim, "new": self.new_sim}, cells, args.conflicts)

        self.make_table(set())

    def make_table(self, excluded):
        """Old nets by value and by complement, but for those excluded."""
        self.table = {}
        for net, value in self.old_values.items():
            if net.startswith("const") or net in excluded or self.is_constant(value):
                continue
            self.table.setdefault(value.tobytes(), []).append((net, False))
            self.table.setdefault((~value).tobytes(), []).append((net, True))

    def registers(self, netlist):
        names = []
        for instance in netlist.instances.values():
            cell = nl.kit_cell(self.cells, instance.master)
            if cell is not None and cell.sequential and "D" in cell.direction:
                names.append(instance.name)
        return names

    @staticmethod
    def is_constant(value):
        return not value.any() or not (~value).any()

    def confirm(self, old_net, new_net, inverted=False, reset=False):
        """Old net proved equal to the new one, with the added registers at
        reset if asked. Equal signatures alone can be a match by chance on
        values that the random states seldom set."""
        fixed = self.reset_levels if reset else None
        return self.prover.equal(("old", old_net), ("new", new_net), inverted, fixed) is True

    def counterpart(self, net, tries=4):
        """The shallowest old net proved equal to a new net, or None."""
        value = self.new_values[net]
        if self.is_constant(value):
            constant = "const1" if value.any() else "const0"
            return (constant, False) if self.confirm(constant, net) else None
        options = [option for option in self.table.get(value.tobytes(), []) if not option[1]]
        options.sort(key=lambda option: (self.old_depth.get(option[0], 0),
                                         len(self.old.loads.get(option[0], [])), option[0]))
        for option in options[:tries]:
            if self.confirm(option[0], net):
                return option
        self.unproved += bool(options)
        return None

    def roots(self, value):
        """Old nets of a value or its complement that none of the others drives."""
        options = self.table.get(value.tobytes(), [])
        members = {net for net, _ in options}
        found = []
        for net, inverted in options:
            driver = self.old.drivers.get(net)
            if driver and driver[0] in self.old.instances:
                instance = self.old.instances[driver[0]]
                cell = nl.kit_cell(self.cells, instance.master)
                if cell is not None and any(instance.pins.get(pin) in members for pin in cell.inputs):
                    continue
            found.append((net, inverted))
        return sorted(found, key=lambda option: (option[1], self.old_depth.get(option[0], 0),
                                                 len(self.old.loads.get(option[0], [])), option[0]))

    def cut_at(self, patterns):
        """Every old root of the named new nets that change, proved equal to
        them with the added registers at reset."""
        forced = {}
        rewires = []
        if not patterns:
            return forced, rewires

        # brackets are part of the names, so only * and ? are wildcards
        expressions = [re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                          for char in pattern) + "$") for pattern in patterns]
        names = sorted(net for net in self.new_values
                       if any(expression.match(net) for expression in expressions))
        for net in names:
            if self.new_values[net].tobytes() == self.reset_values[net].tobytes():
                continue
            for old_net, inverted in self.roots(self.reset_values[net]):
                if old_net in forced:
                    continue
                if not self.confirm(old_net, net, inverted, reset=True):
                    print(f"patch: {old_net} matches {net} by signature only, not cut")
                    continue
                forced[old_net] = ~self.new_values[net] if inverted else self.new_values[net]
                rewires.append({"old": old_net, "new": net, "inverted": inverted, "named": True})
        print(f"patch: {len(names)} named cut points, {len(rewires)} old roots cut")
        return forced, rewires

    def find_rewires(self, limit, patterns=()):
        """Old nets that take a new function: the roots of the named cut
        points first, then others, shallowest first, kept where they help."""
        wrong = mismatches(self.old_sim, self.old_values, self.new_sim, self.new_values)
        print(f"patch: {len(wrong)} endpoints differ")
        forced, rewires = self.cut_at(patterns)
        values = self.old_values
        if forced:
            values = evaluate(self.old_sim, values, fanout_order(self.old_sim, list(forced)), forced)
            now_wrong = mismatches(self.old_sim, values, self.new_sim, self.new_values)
            print(f"patch: named cuts, {len(wrong)} -> {len(now_wrong)} endpoints differ")
            wrong = now_wrong
        candidates = []
        for net, value in self.new_values.items():
            if net.startswith("const") or value.tobytes() in self.table or self.is_constant(value):
                continue
            before = self.reset_values.get(net)
            if before is None or self.is_constant(before) or before.tobytes() not in self.table:
                continue
            candidates.append(net)
        candidates.sort(key=lambda net: (self.new_depth.get(net, 0), net))
        print(f"patch: {len(candidates)} changed nets with an old twin")

        tried = 0
        # Repair can clone a driver or split its loads over parallel buffers,
        # so every root of the old value is tried, not just the shallowest.
        for net in candidates:
            if not wrong or tried >= limit:
                break
            for old_net, inverted in self.roots(self.reset_values[net]):
                if not wrong or tried >= limit:
                    break
                if old_net in forced:
                    continue
                tried += 1
                target = ~self.new_values[net] if inverted else self.new_values[net]
                trial = dict(forced)
                trial[old_net] = target
                cone = fanout_order(self.old_sim, [old_net])
                trial_values = evaluate(self.old_sim, values, cone, trial)
                now_wrong = mismatches(self.old_sim, trial_values, self.new_sim, self.new_values)
                if len(now_wrong) < len(wrong) and now_wrong <= wrong:
                    if not self.confirm(old_net, net, inverted, reset=True):
                        print(f"patch: {old_net} matches {net} by signature only, not cut")
                        continue
                    forced = trial
                    rewires.append({"old": old_net, "new": net, "inverted": inverted,
                                    "fixed": len(wrong) - len(now_wrong)})

                    # The other roots of the value take the new net as well,
                    # although their loads may differ only in states that the
                    # random draws seldom reach.
                    others = []
                    for other, flipped in self.roots(self.reset_values[net]):
                        if other not in forced and self.confirm(other, net, flipped, reset=True):
                            forced[other] = ~self.new_values[net] if flipped else self.new_values[net]
                            rewires.append({"old": other, "new": net, "inverted": flipped, "fixed": 0})
                            others.append(other)
                    if others:
                        trial_values = evaluate(self.old_sim, trial_values,
                                                fanout_order(self.old_sim, others), forced)
                        now_wrong = mismatches(self.old_sim, trial_values, self.new_sim, self.new_values)
                    values = trial_values
                    print(f"patch: {old_net} takes {net}{' inverted' if inverted else ''}"
                          f"{f' with {len(others)} more roots' if others else ''}, "
                          f"{len(wrong)} -> {len(now_wrong)} endpoints differ")
                    wrong = now_wrong
        print(f"patch: {tried} trials, {len(rewires)} kept")
        self.rewires = rewires
        self.remaining = wrong

        # nets behind a rewired one change with it, so no copy may take them
        changed = {rewire["old"] for rewire in rewires}
        for instance in fanout_order(self.old_sim, list(changed)):
            cell = nl.kit_cell(self.cells, instance.master)
            changed.update(instance.pins.get(pin) for pin in cell.outputs)
        self.make_table(changed)
        return rewires, wrong

    # ------------------------------------------------------------------------
    # Copied logic
    # ------------------------------------------------------------------------

    def build_cone(self, prefix):
        """Cells to copy for the rewired nets and the added registers' inputs."""
        self.copies = {}
        self.copy_nets = {}
        self.inverters = {}
        self.prefix = prefix
        self.order = []
        self.unproved = 0
        added_nets = {}
        for name in self.added_registers:
            instance = self.new.instances[name]
            for pin in nl.kit_cell(self.cells, instance.master).outputs:
                added_nets[instance.pins[pin]] = f"{prefix}_{self.short(name)}_{pin.lower()}"
        self.added_nets = added_nets

        roots = [rewire["new"] for rewire in self.rewires]
        for name in self.added_registers:
            instance = self.new.instances[name]
            roots += [net for pin, net in instance.pins.items() if pin == "D"]
        for net in roots:
            self.realize(net)

    @staticmethod
    def short(name):
        return nl.register_key(name).split(".")[-1].replace("[", "_").replace("]", "")

    def realize(self, net):
        """Old net or copied net that carries the new net's value."""
        if net in self.copy_nets:
            return self.copy_nets[net]
        if net in self.added_nets:
            self.copy_nets[net] = self.added_nets[net]
            return self.added_nets[net]
        if net.startswith("const"):
            return net
        match = self.counterpart(net)
        if match is not None:
            self.copy_nets[net] = match[0]
            return match[0]
        driver = self.new.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] not in self.new.instances:
            raise ValueError(f"no old net and no logic for {net}")
        instance = self.new.instances[driver[0]]
        cell = nl.kit_cell(self.cells, instance.master)
        if cell.sequential:
            raise ValueError(f"{net} comes from register {instance.name}, which the old netlist lacks")
        index = len(self.copies)
        name = f"{self.prefix}_cell_{index}"
        pins = {}
        self.copies[name] = {"master": instance.master, "pins": pins, "source": instance.name}
        for pin in cell.outputs:
            output = instance.pins.get(pin)
            if output is None:
                continue
            self.copy_nets[output] = f"{self.prefix}_net_{index}_{pin.lower()}"
            pins[pin] = self.copy_nets[output]
        for pin in cell.inputs:
            pins[pin] = self.realize(instance.pins[pin])
        self.order.append(name)
        return self.copy_nets[net]

    # ------------------------------------------------------------------------
    # Dead logic
    # ------------------------------------------------------------------------

    def sweep(self):
        """Old logic cells left without loads once the rewired nets move."""
        moved = {rewire["old"] for rewire in self.rewires}
        removed = set()
        stack = list(moved)
        live_loads = {net: len(self.old.loads.get(net, [])) for net in moved}
        for net in moved:
            live_loads[net] = 0
        for cell in self.copies.values():
            for net in cell["pins"].values():
                live_loads[net] = live_loads.get(net, len(self.old.loads.get(net, []))) + 1
        for rewire in self.rewires:
            net = self.realize(rewire["new"])
            live_loads[net] = live_loads.get(net, len(self.old.loads.get(net, []))) + 1
        while stack:
            net = stack.pop()
            if live_loads.get(net, len(self.old.loads.get(net, []))) > 0:
                continue
            driver = self.old.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            instance = self.old.instances[driver[0]]
            if instance.name in removed or not self.old_sim.is_logic(instance):
                continue
            cell = nl.kit_cell(self.cells, instance.master)
            outputs = [instance.pins.get(pin) for pin in cell.outputs if instance.pins.get(pin)]
            if any(live_loads.get(output, len(self.old.loads.get(output, []))) > 0
                   for output in outputs):
                continue
            removed.add(instance.name)
            for pin in cell.inputs:
                source = instance.pins.get(pin)
                if source is None or source.startswith("const"):
                    continue
                live_loads[source] = live_loads.get(source, len(self.old.loads.get(source, []))) - 1
                stack.append(source)
        self.removed = sorted(removed)
        return self.removed


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Patch a routed netlist to a resynthesized one.")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for places")
    parser.add_argument("--chains", required=True, help="scan chain records of the routed level")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name stem of added cells and nets")
    parser.add_argument("--scan-twins", required=True, help="plain flop and scan flop pairs")
    parser.add_argument("--partition-chains", nargs="*", metavar="INSTANCE=JSON",
                        help="chain records of patched partitions")
    parser.add_argument("--partition-chains-before", nargs="*", metavar="INSTANCE=JSON",
                        help="their records before the patch")
    parser.add_argument("--budget", type=int, default=300)
    parser.add_argument("--trials", type=int, default=400)
    parser.add_argument("--cut-nets", nargs="*", default=[], metavar="PATTERN",
                        help="nets of the new netlist to cut at first, by glob pattern")
    parser.add_argument("--conflicts", type=int, default=200000,
                        help="conflict budget of each equality proof")
    parser.add_argument("--states", type=int, default=32768,
                        help="random states of the search, a multiple of 64")
    parser.add_argument("--check-states", type=int, default=32768,
                        help="random states of the final check of the patched netlist")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    nl.WORDS = max(1, args.states // 64)
    cells = nl.read_liberty(args.liberty)
    patch = Patch(args, cells)
    print(f"patch: added registers {len(patch.added_registers)}: "
          f"{' '.join(nl.register_key(name) for name in patch.added_registers)}")

    rewires, wrong = patch.find_rewires(args.trials, args.cut_nets)
    if wrong:
        print(f"patch: {len(wrong)} endpoints still differ, first {sorted(wrong)[:5]}")
        return 1
    patch.build_cone(args.prefix)
    removed = patch.sweep()
    print(f"patch: {len(rewires)} rewired nets, {len(patch.copies)} copied cells, "
          f"{len(removed)} dead cells")
    proofs = patch.prover.proofs
    print(f"patch: proofs {proofs['equal']} equal, {proofs['differ']} differ, {proofs['open']} open, "
          f"{patch.unproved} copies where no old equal was proved")

    plan = placement.Plan(patch, args)
    plan.write(args.out)
    return 0 if plan.counted <= args.budget else 1


if __name__ == "__main__":
    sys.exit(main())
