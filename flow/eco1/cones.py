#!/usr/bin/env python3
"""Functional patch of ECO 1: the changed registers' fan-in cones.

Usage: cones.py BASE_DUMP PATCHED_DUMP DATABASE_NETS PATCH_OUT LIBERTY...

Both dumps come from flow/eco1/dump_netlist.tcl on the synthesized netlists
of release 1.0 and of the patched RTL. Register names match between the two;
gate and net names do not, and Yosys restructures logic well away from the
change, so the cones are compared by function, not by structure. Both
netlists are cut at registers, clock gates, SRAMs and ports, and simulated on
the same random values there (uniform and biased). A register whose next state differs on any of
them, whose next state reads another set of boundary signals, or that release
1.0 lacks, is changed, and the patched netlist's cone of every changed register
is written out for flow/eco1/apply.tcl. A cone stops at any signal that release
1.0's netlist already has, with the same values and the same boundary signals,
on a net that the routed database still holds: that net is used in place of a
copy. The ECO's equivalence check in sign-off then proves the patched database
against the patched netlist.

Random values alone miss a change that shows only when many signals take one
value together, such as a busy flag that is the OR of a dozen others: the
boundary signals that a cone reads are compared too, since such a change
nearly always reads a signal that the old cone did not.
"""

import glob
import gzip
import os
import random
import re
import sys

sys.setrecursionlimit(100000)

STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


WORD = 4096
WIDTH = WORD
# Each boundary signal gets ROUNDS words of WORD values: half of them
# uniform, the rest biased towards 0 or 1 (a bit is 1 with probability 1/4,
# 3/4, 1/16, 15/16, 1/64 and 63/64), so that a decode of many signals, which
# uniform values leave at 0, takes both values too
BIASES = [(1, False), (1, False), (1, False), (1, False), (1, False), (1, False),
          (2, False), (2, True), (4, False), (4, True), (6, False), (6, True)]
# and then WALK words in which every boundary signal is 1 at its own position
# and 0 elsewhere, and WALK words the other way round, so that each signal
# is seen alone against all others at 0, and at 0 against all others at 1
WALK = 5
ROUNDS = len(BIASES) + 2 * WALK
MASK = (1 << WIDTH) - 1


def boundary_bits(key, position):
    """The boundary signal's values: one word of WORD bits for each bias,
    then its walking-one and walking-zero words at POSITION."""
    if position >= WALK * WORD:
        sys.exit(f"cones: more than {WALK * WORD} boundary signals")
    generator = random.Random(repr(key))
    value = 0
    for index, (count, towards_one) in enumerate(BIASES):
        word = generator.getrandbits(WORD)
        for _ in range(count - 1):
            other = generator.getrandbits(WORD)
            word = word | other if towards_one else word & other
        value |= word << (index * WORD)
    walk = len(BIASES) * WORD
    value |= 1 << (walk + position)
    value |= (((1 << (WALK * WORD)) - 1) ^ (1 << position)) << (walk + WALK * WORD)
    return value


def liberty_functions(paths):
    """Output functions of every combinational cell, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text):
            cell = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    outputs[pin.group(1)] = python_expression(function.group(1))
            if outputs:
                functions[cell] = outputs
    return functions


def python_expression(function):
    """Liberty's operators in Python's, on unbounded integers masked at the end."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b1\b", "-1", expression)


class Simulator:
    def __init__(self, netlist, functions, inputs):
        self.netlist = netlist
        self.functions = functions
        self.inputs = inputs
        self.values = {}
        self.compiled = {}

    def boundary_key(self, net):
        kind, inst, pin = self.netlist.source(net)
        if kind == "port":
            return ("port", inst)
        if kind == "none":
            return None
        if self.netlist.is_boundary(inst):
            return ("pin", inst, pin)
        return ("gate",)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.boundary_key(current)
            if key is None:
                self.values[current] = 0
                stack.pop()
                continue
            if key[0] != "gate":
                self.values[current] = self.inputs(key)
                stack.pop()
                continue
            kind, inst, pin = self.netlist.source(current)
            pending = [n for p, (d, n) in self.netlist.pins[inst].items()
                       if d != "OUTPUT" and n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.masters[inst]
            if master not in self.functions or pin not in self.functions[master]:
                sys.exit(f"cones: no function for {master} pin {pin}")
            scope = {p: self.values[n] for p, (d, n) in self.netlist.pins[inst].items() if d != "OUTPUT"}
            for p in re.findall(r"[A-Za-z_]\w*", self.functions[master][pin]):
                if p != "MASK":
                    scope.setdefault(p, 0)
            scope["MASK"] = MASK
            code = self.compiled.get((master, pin))
            if code is None:
                code = compile(self.functions[master][pin], master, "eval")
                self.compiled[(master, pin)] = code
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.masters = {}
        self.kinds = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        inst = None
        with open(path) as handle:
            for line in handle:
                fields = tcl_list(line)
                if fields[0] == "P":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if net and direction == "INPUT":
                        self.driver[net] = ("port", name, "")
                elif fields[0] == "I":
                    inst = fields[1]
                    self.masters[inst] = fields[2]
                    self.kinds[inst] = fields[3]
                    self.pins[inst] = {}
                elif fields[0] == "T":
                    pin, direction, net = fields[1:4]
                    self.pins[inst][pin] = (direction, net)
                    if direction == "OUTPUT":
                        self.driver[net] = ("cell", inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
        self.supports = {}
        self.shapes = {}

    def is_boundary(self, inst):
        return self.kinds[inst] == "BLOCK" or STORAGE.match(self.masters[inst]) is not None

    def source(self, net):
        """The driver of a net: ('port', name, ''), ('cell', inst, pin) or ('none', net, '')."""
        return self.driver.get(net, ("none", net, ""))

    def storage(self):
        return [inst for inst in self.masters if self.is_boundary(inst)]

    def fold(self, net, memo, leaf, gate):
        """A value of the logic behind a net, from the values of its inputs."""
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            kind, inst, pin = self.source(current)
            if kind != "cell" or self.is_boundary(inst):
                memo[current] = leaf(kind, inst, pin)
                continue
            inputs = sorted((p, n) for p, (d, n) in self.pins[inst].items() if d != "OUTPUT")
            if expanded:
                open_nets.discard(current)
                memo[current] = gate(inst, pin, [(p, memo.get(n)) for p, n in inputs])
                continue
            # A combinational loop is cut where it closes, and reads as None there
            open_nets.add(current)
            stack.append((current, True))
            stack.extend((n, False) for p, n in inputs if n not in memo and n not in open_nets)
        return memo[net]

    def support(self, net, name_of):
        """The boundary signals behind a net, registers named by name_of."""
        def leaf(kind, inst, pin):
            if kind == "port":
                return frozenset([("port", inst)])
            if kind != "cell":
                return frozenset()
            return frozenset([("pin", name_of(inst), pin)])

        def gate(inst, pin, inputs):
            return frozenset().union(*(value or frozenset() for _, value in inputs))

        return self.fold(net, self.supports, leaf, gate)

    def shape(self, net, name_of):
        """A hash of the logic behind a net, registers named by name_of."""
        def leaf(kind, inst, pin):
            if kind != "cell":
                return hash((kind, inst if kind == "port" else ""))
            return hash(("pin", name_of(inst), pin))

        def gate(inst, pin, inputs):
            return hash((self.masters[inst], pin, tuple((p, value or 0) for p, value in inputs)))

        return self.fold(net, self.shapes, leaf, gate)


def tcl_list(line):
    """Split one line written by Tcl's list command."""
    fields = []
    index = 0
    line = line.rstrip("\n")
    while index < len(line):
        if line[index] == " ":
            index += 1
            continue
        if line[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                if line[end] == "{":
                    depth += 1
                elif line[end] == "}":
                    depth -= 1
                end += 1
            fields.append(line[index + 1:end - 1])
            index = end
        else:
            end = line.find(" ", index)
            end = len(line) if end < 0 else end
            fields.append(line[index:end])
            index = end
    return fields


def cone(netlist, nets, reuse):
    """Combinational cells behind the given nets, back to the boundary or a reused net."""
    cells = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        kind, inst, pin = netlist.source(net)
        if kind != "cell" or netlist.is_boundary(inst) or inst in seen or reuse(net):
            continue
        seen.add(inst)
        cells.append(inst)
        for p, (direction, n) in netlist.pins[inst].items():
            if direction != "OUTPUT":
                stack.append(n)
    return sorted(cells)


def new_name(inst):
    head, _, tail = inst.rpartition("/")
    tail = re.sub(r"[^A-Za-z0-9]+", "_", tail).strip("_")
    return f"{head}/eco1_{tail}" if head else f"eco1_{tail}"


def register_key(name):
    """A register's name without the cell type that Yosys appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    base = Netlist(sys.argv[1])
    patched = Netlist(sys.argv[2])
    base_registers = {register_key(inst): inst for inst in base.storage()}

    # Name each of the patched netlist's registers as release 1.0 does, since
    # a register whose reset or enable moved into logic changes its suffix
    def database_name(inst):
        return base_registers.get(register_key(inst), inst)

    # Simulate both netlists on the same random boundary values
    functions = liberty_functions(sys.argv[5:])
    with open(sys.argv[3]) as handle:
        database_nets = set(line.rstrip("\n") for line in handle)
    seeds = {}

    def inputs(key):
        if key[0] == "pin":
            key = ("pin", database_name(key[1]), key[2])
        if key not in seeds:
            seeds[key] = boundary_bits(key, len(seeds))
        return seeds[key]

    global WIDTH, MASK
    WIDTH, MASK = WIDTH * ROUNDS, (1 << (WIDTH * ROUNDS)) - 1
    ours_sim = Simulator(patched, functions, inputs)
    theirs_sim = Simulator(base, functions, inputs)

    def same_name(inst):
        return inst

    # Compare every register's inputs, the clock aside
    changed = []
    for inst in sorted(patched.storage()):
        master = patched.masters[inst]
        if STORAGE.match(master) is None or master.startswith("ICG"):
            continue
        if database_name(inst) not in base.masters:
            changed.append((inst, "new"))
            continue
        for p, (d, n) in patched.pins[inst].items():
            if d == "OUTPUT" or p == "CLK":
                continue
            theirs = base.pins[database_name(inst)][p][1]
            if patched.shape(n, database_name) == base.shape(theirs, same_name):
                continue
            if ours_sim.value(n) != theirs_sim.value(theirs) or \
                    patched.support(n, database_name) != base.support(theirs, same_name):
                changed.append((inst, "changed"))
                break
    kept = {database_name(inst) for inst in patched.storage()}
    removed = [inst for inst in base.storage() if inst not in kept]

    # Check the rest of the boundary: clock gates, SRAM inputs and outputs
    for inst in sorted(patched.storage()):
        if inst in dict(changed) or not (patched.masters[inst].startswith("ICG") or patched.kinds[inst] == "BLOCK"):
            continue
        if inst not in base.masters:
            sys.exit(f"cones: {inst} is new and not a register")
        for p, (d, n) in patched.pins[inst].items():
            if d != "OUTPUT" and p != "CLK" and ours_sim.value(n) != theirs_sim.value(base.pins[inst][p][1]):
                sys.exit(f"cones: {inst}/{p} changed, which this ECO does not handle")
    for port, (direction, net) in patched.ports.items():
        if direction == "OUTPUT" and ours_sim.value(net) != theirs_sim.value(base.ports[port][1]):
            sys.exit(f"cones: output {port} changed, which this ECO does not handle")

    # Collect the cones of the changed registers
    targets = [n for inst, _ in changed for p, (d, n) in patched.pins[inst].items()
               if d != "OUTPUT" and p != "CLK"]
    # Index release 1.0's signals by their values
    known = {}
    for net in sorted(base.driver):
        kind, inst, pin = base.source(net)
        if net not in database_nets or kind != "cell" or base.is_boundary(inst):
            continue
        value = theirs_sim.value(net)
        if value not in (0, MASK):
            known.setdefault(value, []).append(net)

    # Prefer a signal of the same unit, since an equal one elsewhere is far away
    def reuse(net):
        if net in targets_set:
            return None
        # A register's or port's own signal is taken from it, not from a copy
        kind, inst, _ = patched.source(net)
        if kind == "port" or (kind == "cell" and patched.is_boundary(inst)):
            return None
        signals = patched.support(net, database_name)
        candidates = [name for name in known.get(ours_sim.value(net), [])
                      if base.support(name, same_name) == signals]
        if not candidates:
            return None
        unit = net.split("/")[0]
        return next((name for name in candidates if name.split("/")[0] == unit), candidates[0])

    targets_set = set(targets)
    cells = cone(patched, targets, reuse)
    inside = {patched.pins[c][p][1] for c in cells for p, (d, n) in patched.pins[c].items() if d == "OUTPUT"}

    def reference(net):
        if net not in inside and reuse(net):
            return f"net {{{reuse(net)}}}"
        if net in inside:
            head = net.rpartition("/")[0]
            tail = re.sub(r"[^A-Za-z0-9]+", "_", net.rpartition("/")[2]).strip("_")
            return f"new {{{head + '/' if head else ''}eco1_net_{tail}}}"
        kind, inst, pin = patched.source(net)
        if kind == "port":
            return f"port {{{inst}}}"
        if kind == "cell":
            return f"pin {{{database_name(inst)}}} {pin}"
        sys.exit(f"cones: net {net} has no driver")

    with open(sys.argv[4], "w") as out:
        out.write("# Generated by flow/eco1/cones.py from the synthesized netlists; do not edit\n")
        for inst, state in changed:
            out.write(f"register {{{database_name(inst)}}} {state} {patched.masters[inst]}\n")
        for inst in removed:
            out.write(f"removed_register {{{inst}}}\n")
        for cell in cells:
            out.write(f"cell {{{new_name(cell)}}} {patched.masters[cell]} {{{cell}}}\n")
            for p, (d, n) in sorted(patched.pins[cell].items()):
                out.write(f"connect {{{new_name(cell)}}} {p} {{{reference(n)}}}\n")
        for inst, state in changed:
            for p, (d, n) in sorted(patched.pins[inst].items()):
                if d != "OUTPUT" and p != "CLK":
                    out.write(f"connect {{{database_name(inst)}}} {p} {{{reference(n)}}}\n")
                elif p == "CLK":
                    out.write(f"clock {{{database_name(inst)}}} {{{reference(n)}}}\n")

    print(f"cones: {len(changed)} registers changed or new, {len(removed)} removed, "
          f"{len(cells)} cells in their cones")
    for inst, state in changed:
        print(f"  {state:8s} {database_name(inst)}")
    for inst in removed:
        print(f"  removed  {inst}")


if __name__ == "__main__":
    main()
