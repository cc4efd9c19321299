# ============================================================================
# prove.py : exact equality of nets of two netlists
# ============================================================================

import re
import sys

from pysat.solvers import Glucose4

import netlist as nl

sys.setrecursionlimit(100000)


class Literal:
    """A literal of the prover, with the gate operators of cell functions."""
    __slots__ = ("prover", "code")

    def __init__(self, prover, code):
        self.prover = prover
        self.code = code

    def __invert__(self):
        return Literal(self.prover, -self.code)

    def __and__(self, other):
        return Literal(self.prover, self.prover.gate_and(self.code, other.code))

    def __or__(self, other):
        return Literal(self.prover, -self.prover.gate_and(-self.code, -other.code))

    def __xor__(self, other):
        return Literal(self.prover, self.prover.gate_xor(self.code, other.code))


class Prover:
    """Combinational cones of nets in clauses, sources shared by key.

    Registers, memories and ports are free variables, one for each source
    key, so a net of either netlist is a function of the same sources.
    """

    def __init__(self, simulators, cells, conflicts=200000):
        self.simulators = simulators
        self.cells = cells
        self.conflicts = conflicts
        self.solver = Glucose4()
        self.count = 1
        self.solver.add_clause([1])
        self.sources = {}
        self.nets = {}
        self.functions = {}
        self.proofs = {"equal": 0, "differ": 0, "open": 0}

    def variable(self):
        self.count += 1
        return self.count

    def gate_and(self, left, right):
        if left == -1 or right == -1 or left == -right:
            return -1
        if left == 1:
            return right
        if right == 1 or left == right:
            return left
        output = self.variable()
        self.solver.add_clause([-output, left])
        self.solver.add_clause([-output, right])
        self.solver.add_clause([output, -left, -right])
        return output

    def gate_xor(self, left, right):
        if abs(left) == 1:
            return -right if left == 1 else right
        if abs(right) == 1:
            return -left if right == 1 else left
        output = self.variable()
        self.solver.add_clause([-output, left, right])
        self.solver.add_clause([-output, -left, -right])
        self.solver.add_clause([output, -left, right])
        self.solver.add_clause([output, left, -right])
        return output

    def function(self, master):
        if master not in self.functions:
            cell = nl.kit_cell(self.cells, master)
            true = Literal(self, 1)
            compiled = {}
            for pin in cell.outputs:
                text = cell.function[pin].replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
                compiled[pin] = eval(f"lambda {', '.join(cell.inputs)}: {text}",
                                     {"ZERO": ~true, "ONE": true})
            self.functions[master] = (cell.inputs, compiled)
        return self.functions[master]

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.variable()
        return self.sources[key]

    def literal(self, side, net):
        """Literal of a net of one netlist, its cone encoded on first use."""
        if net == "const0":
            return -1
        if net == "const1":
            return 1
        found = self.nets.get((side, net))
        if found is not None:
            return found
        simulator = self.simulators[side]
        if net in simulator.sources:
            code = self.source(simulator.sources[net])
            self.nets[(side, net)] = code
            return code
        driver = simulator.netlist.drivers.get(net)
        instance = simulator.netlist.instances.get(driver[0]) if driver else None
        if instance is None or not simulator.is_logic(instance):
            code = self.source(f"{side}/open/{net}")
            self.nets[(side, net)] = code
            return code
        inputs, compiled = self.function(instance.master)
        arguments = [Literal(self, self.literal(side, instance.pins[pin]) if pin in instance.pins
                             else -1) for pin in inputs]
        for pin, function in compiled.items():
            output = instance.pins.get(pin)
            if output is not None:
                self.nets[(side, output)] = function(*arguments).code
        return self.nets[(side, net)]

    def equal(self, first, second, inverted=False, fixed=None):
        """True if proved equal (or complement), False on a counterexample,
        None if the conflict budget ran out. fixed maps source keys to values."""
        left = self.literal(*first)
        right = self.literal(*second)
        if inverted:
            right = -right
        assumptions = [self.source(key) if value else -self.source(key)
                       for key, value in (fixed or {}).items()]
        differ = self.gate_xor(left, right)
        if differ == -1:
            self.proofs["equal"] += 1
            return True
        if differ == 1:
            self.proofs["differ"] += 1
            return False
        self.solver.conf_budget(self.conflicts)
        result = self.solver.solve_limited(assumptions=assumptions + [differ])
        key = {False: "equal", True: "differ", None: "open"}[result]
        self.proofs[key] += 1
        return None if result is None else not result
