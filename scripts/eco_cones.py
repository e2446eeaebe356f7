#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones between two netlists
# ============================================================================
"""Compares two flat netlists of one level, synthesized from the old and the
new RTL, sink by sink, and writes the fan-in cones of the sinks that changed
as a Tcl patch for the layout.

A sink is an input pin of a register, clock gate or macro, or an output
port. Each sink's function of the boundary (register, clock gate and macro
outputs, input ports) is compared by random simulation with the same
boundary values in both netlists. Sinks that exist only in the new netlist
belong to new registers. Register names must match between the netlists;
gate and net names need not. Random simulation can miss a change that needs
a rare input, so the patched layout must be proved equal to the new netlist.

Exits 1 when a changed sink cannot be patched (a macro pin, an output port
or a register's clock or reset pin), 2 on a faulty input.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(path):
    """Pin directions and output functions of each cell; sequential cells
    (flops, latches, clock gates) are marked."""
    cells = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = cells.setdefault(match.group(1), {"inputs": [], "functions": {}, "sequential": False})
            pin = None
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
            cell["sequential"] = True
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            if match.group(1) == "input":
                cell["inputs"].append(pin)
            else:
                cell["functions"].setdefault(pin, None)
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and pin:
            cell["functions"][pin] = match.group(1)
    return cells


def compile_function(text):
    """Liberty function to a Python expression over pin names and mask M."""
    expr = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expr = re.sub(r"\b0\b", "0", expr)
    expr = re.sub(r"\b1\b", "M", expr)
    # Liberty also writes AND as a space between operands
    expr = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", expr)
    return compile("(%s) & M" % expr, text, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_bits(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        parts = [part for part in re.split(r",\s*", expr.strip("{} ")) if part]
        return [clean(part) for part in parts]
    return [clean(expr)] if expr else []


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header = re.search(r"\bmodule\s+(\w+)", text)
        if not header:
            raise SystemExit("eco_cones: no module in %s" % path)
        self.module = header.group(1)
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in [clean(name) for name in names.split(",")]:
                bits = [name]
                if width:
                    high, low = [int(value) for value in width.strip("[]").split(":")]
                    bits = ["%s[%d]" % (name, index) for index in range(low, high + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        if re.search(r"^\s*assign\b", text, re.M):
            raise SystemExit("eco_cones: %s has assign statements, which are not read" % path)
        self.instances = {}
        body = re.compile(r"^\s+(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
        for master, name, pins in body.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            connections = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
                bits = split_bits(expr)
                if len(bits) == 1 and not expr.strip().startswith("{"):
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections["%s[%d]" % (pin, index)] = bit
            self.instances[clean(name)] = (master, connections)


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
class Graph:
    """Drivers, sinks and combinational order of one netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.boundary = {}
        self.sinks = {}
        self.gates = {}
        for port in netlist.inputs:
            self.boundary[port] = "port:" + port
        macro_pins = defaultdict(list)
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                for pin, net in connections.items():
                    macro_pins[net].append((name, pin))
                continue
            outputs = [pin for pin in cell["functions"] if pin in connections]
            if cell["sequential"]:
                for pin in outputs:
                    self.boundary[connections[pin]] = "pin:%s/%s" % (name, pin)
                for pin in cell["inputs"]:
                    if pin in connections:
                        self.sinks["%s/%s" % (name, pin)] = connections[pin]
            else:
                self.gates[name] = (master, connections)
                for pin in outputs:
                    self.driver[connections[pin]] = (name, pin)
        # A macro pin drives its net when nothing else does.
        for net, pins in macro_pins.items():
            driven = net in self.driver or net in self.boundary or net in CONSTANTS
            for name, pin in pins:
                if driven:
                    self.sinks["%s/%s" % (name, pin)] = net
                else:
                    self.boundary[net] = "pin:%s/%s" % (name, pin)
        for port in netlist.outputs:
            self.sinks["port:" + port] = port

    def evaluate(self, values, width, nets):
        """Values of the given nets from boundary values by key."""
        mask = (1 << width) - 1
        cache = {}
        order = []
        for net in nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in cache:
                    stack.pop()
                    continue
                if current in CONSTANTS:
                    cache[current] = mask if CONSTANTS[current] == "1" else 0
                    stack.pop()
                    continue
                if current in self.boundary:
                    cache[current] = values[self.boundary[current]]
                    stack.pop()
                    continue
                if current not in self.driver:
                    raise SystemExit("eco_cones: net %s has no driver" % current)
                name, pin = self.driver[current]
                master, connections = self.gates[name]
                inputs = [connections[p] for p in self.cells[master]["inputs"] if p in connections]
                pending = [n for n in inputs if n not in cache]
                if pending:
                    if len(stack) > 200000:
                        raise SystemExit("eco_cones: combinational loop at %s" % current)
                    stack.extend(pending)
                    continue
                scope = {p: cache[connections[p]] for p in self.cells[master]["inputs"] if p in connections}
                scope["M"] = mask
                cache[current] = eval(self.function(master, pin), {}, scope)
                stack.pop()
        return {net: cache[net] for net in nets}

    def function(self, master, pin):
        key = (master, pin)
        if key not in FUNCTIONS:
            text = self.cells[master]["functions"][pin]
            if text is None:
                raise SystemExit("eco_cones: %s/%s has no function" % (master, pin))
            FUNCTIONS[key] = compile_function(text)
        return FUNCTIONS[key]

    def readers(self, nets):
        """Sinks whose fan-in reaches any of the given nets."""
        reached = self.readers_nets(nets)
        return {sink for sink, net in self.sinks.items() if net in reached}

    def depths(self):
        """Gates on the longest path from the boundary to each driven net."""
        depth = {}
        for net in self.driver:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in depth:
                    stack.pop()
                    continue
                if current in CONSTANTS or current in self.boundary or current not in self.driver:
                    depth[current] = 0
                    stack.pop()
                    continue
                master, connections = self.gates[self.driver[current][0]]
                inputs = [connections[p] for p in self.cells[master]["inputs"] if p in connections]
                pending = [n for n in inputs if n not in depth]
                if pending:
                    stack.extend(pending)
                    continue
                depth[current] = 1 + max([depth[n] for n in inputs] or [0])
                stack.pop()
        return depth

    def readers_nets(self, nets):
        """Nets whose fan-in reaches any of the given nets."""
        fanout = defaultdict(list)
        for name, (master, connections) in self.gates.items():
            for pin in self.cells[master]["inputs"]:
                if pin in connections:
                    fanout[connections[pin]].append(name)
        stack, seen = list(nets), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name in fanout[net]:
                master, connections = self.gates[name]
                stack.extend(connections[pin] for pin in self.cells[master]["functions"] if pin in connections)
        return seen

    def cone(self, net, stops=()):
        """Gates in the fan-in of a net, up to the boundary and the stops."""
        gates, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen or current in CONSTANTS or current in self.boundary or current in stops:
                continue
            seen.add(current)
            name, _ = self.driver[current]
            if name in gates:
                continue
            gates.append(name)
            master, connections = self.gates[name]
            stack.extend(connections[p] for p in self.cells[master]["inputs"] if p in connections)
        return gates


FUNCTIONS = {}

# A wide AND or OR of many boundary bits changes only where most of them
# are 0 or 1, so the vectors come in segments of different one-densities.
DENSITIES = [("any", 1), ("and", 2), ("and", 4), ("and", 8), ("or", 2), ("or", 4), ("or", 8)]


def biased_bits(generator, width):
    segment = width // len(DENSITIES)
    value = 0
    for index, (kind, words) in enumerate(DENSITIES):
        size = segment if index < len(DENSITIES) - 1 else width - segment * index
        bits = generator.getrandbits(size)
        for _ in range(words - 1):
            other = generator.getrandbits(size)
            bits = bits & other if kind == "and" else bits | other
        value |= bits << (segment * index)
    return value


# ----------------------------------------------------------------------------
# Comparison and patch
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
def cover(function, inputs):
    """Liberty function as the rows of a BLIF cover where it is 1."""
    code = compile_function(function)
    rows = []
    for index in range(1 << len(inputs)):
        scope = {pin: (index >> bit) & 1 for bit, pin in enumerate(inputs)}
        scope["M"] = 1
        if eval(code, {}, scope) & 1:
            rows.append("".join(str(scope[pin]) for pin in inputs))
    return rows


def write_cone(graph, net, prefix, lines, inputs, done):
    """BLIF lines of a net's fan-in, with boundary points as inputs."""
    stack = [net]
    while stack:
        current = stack.pop()
        if current in done:
            continue
        done.add(current)
        if current in CONSTANTS:
            lines.append(".names %s%s\n%s" % (prefix, current, "1" if CONSTANTS[current] == "1" else ""))
            continue
        if current in graph.boundary:
            key = graph.boundary[current]
            inputs.add(key)
            lines.append(".names %s %s%s\n1 1" % (blif_name(key), prefix, current))
            continue
        name, pin = graph.driver[current]
        master, connections = graph.gates[name]
        pins = [p for p in graph.cells[master]["inputs"] if p in connections]
        rows = cover(graph.cells[master]["functions"][pin], pins)
        names = " ".join(prefix + connections[p] for p in pins)
        lines.append(".names %s %s%s\n%s" % (names, prefix, current, "\n".join(row + " 1" for row in rows)))
        stack.extend(connections[p] for p in pins)


def blif_name(text):
    return re.sub(r"[^\w.\[\]:/$]", "_", text).replace("[", "<").replace("]", ">")


def prove_pairs(new, pool, pairs, work, abc):
    """Equal, differs or undecided for each new net against its pool net."""
    import os
    import subprocess
    os.makedirs(work, exist_ok=True)
    script = []
    order = sorted(pairs)
    for index, net in enumerate(order):
        lines, inputs = [], set()
        write_cone(new, net, "n:", lines, inputs, set())
        write_cone(pool, pairs[net], "p:", lines, inputs, set())
        path = os.path.join(work, "pair_%d.blif" % index)
        with open(path, "w") as out:
            out.write(".model pair\n.inputs %s\n.outputs miter\n" % " ".join(blif_name(key) for key in sorted(inputs)))
            out.write("\n".join(lines))
            out.write("\n.names n:%s p:%s miter\n10 1\n01 1\n.end\n" % (net, pairs[net]))
        script.append("read_blif %s; strash; dsat -C 200000" % path)
    verdicts = {}
    if not order:
        return verdicts
    with open(os.path.join(work, "proofs.abc"), "w") as out:
        out.write("\n".join(script) + "\n")
    result = subprocess.run([abc, "-F", os.path.join(work, "proofs.abc")], capture_output=True, text=True)
    with open(os.path.join(work, "proofs.log"), "w") as out:
        out.write(result.stdout + result.stderr)
    answers = re.findall(r"\b(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", result.stdout)
    if result.returncode != 0 or len(answers) != len(order):
        raise SystemExit("eco_cones: %d answers from the prover for %d pairs, exit %d (see %s)"
                         % (len(answers), len(order), result.returncode, os.path.join(work, "proofs.log")))
    for net, answer in zip(order, answers):
        verdicts[net] = {"UNSATISFIABLE": "equal", "SATISFIABLE": "differs"}.get(answer, "undecided")
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--liberty", required=True, help="cell library")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--vectors", type=int, default=32768)
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--abc", default="yosys-abc", help="ABC command")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Graph(Netlist(args.old), cells)
    new = Graph(Netlist(args.new), cells)

    keys = sorted(set(old.boundary.values()) | set(new.boundary.values()))
    generator = random.Random(args.seed)
    values = {key: biased_bits(generator, args.vectors) for key in keys}

    common = sorted(set(old.sinks) & set(new.sinks))
    added = sorted(set(new.sinks) - set(old.sinks))
    removed = sorted(set(old.sinks) - set(new.sinks))
    old_values = old.evaluate(values, args.vectors, [old.sinks[sink] for sink in common])
    new_values = new.evaluate(values, args.vectors, [new.sinks[sink] for sink in common])
    changed = [sink for sink in common if old_values[old.sinks[sink]] != new_values[new.sinks[sink]]]
    differing = len(changed)

    # A sink that reads a new register changes whatever the vectors showed.
    new_registers = sorted({sink.split("/")[0] for sink in added})
    new_outputs = [net for net, key in new.boundary.items() if key.startswith("pin:") and key[4:].rpartition("/")[0] in new_registers]
    reading = new.readers(new_outputs)
    changed = sorted(set(changed) | (reading & set(common)))
    faults = []
    for sink in removed:
        faults.append("sink %s is gone from the new netlist" % sink)
    for sink in changed:
        name, _, pin = sink.rpartition("/")
        master = new.netlist.instances.get(name, ("", {}))[0]
        if sink.startswith("port:") or master not in cells or pin in ("CLK", "RESET_B"):
            faults.append("changed sink %s cannot be patched" % sink)

    # A start register on the same clock and reset nets as every new one is
    # the pattern for the new registers' tree leaves.
    pattern = None
    trees = {tuple(new.netlist.instances[name][1].get(pin) for pin in ("CLK", "RESET_B")) for name in new_registers}
    if len(trees) > 1:
        faults.append("the new registers are on %d clock and reset nets, where one is handled" % len(trees))
    elif trees:
        tree = trees.pop()
        for name, (master, connections) in sorted(new.netlist.instances.items()):
            if name in old.netlist.instances and cells.get(master, {}).get("sequential") \
                    and (connections.get("CLK"), connections.get("RESET_B")) == tree and name.startswith(new_registers[0].rpartition(".")[0]):
                pattern = name
                break
        if pattern is None:
            faults.append("no start register shares the new registers' clock and reset nets")

    # A new net whose values match those of a start net, and which reads no
    # new register, is taken from the start netlist, so that only logic with
    # a new function is copied. The match rests on the vectors alone: the
    # patched layout must be proved equal to the new netlist.
    patched = [sink for sink in changed] + [sink for sink in added if sink.endswith("/D")]
    full = []
    for sink in patched:
        full.extend(new.cone(new.sinks[sink]))
    full = sorted(set(full))
    new_nets = sorted({new.gates[gate][1][pin] for gate in full for pin in cells[new.gates[gate][0]]["functions"]
                       if pin in new.gates[gate][1]})
    fresh = new.readers_nets(new_outputs)
    candidates = [net for net in new_nets if net not in fresh]
    new_values = new.evaluate(values, args.vectors, candidates)
    # The pool is the start layout's own netlist, whose nets all exist in
    # the database that the patch goes into.
    pool = Graph(Netlist(args.start), cells)
    missing = sorted(set(old.boundary.values()) - set(pool.boundary.values()))
    if missing:
        faults.append("%d boundary points of the old netlist are not in the start netlist, such as %s" % (len(missing), missing[0]))
    for key in set(pool.boundary.values()) - set(values):
        values[key] = biased_bits(generator, args.vectors)
    pool_nets = sorted(net for net in pool.driver if net not in pool.boundary)
    depth = pool.depths()
    old_by_value = {}
    for net, value in sorted(pool.evaluate(values, args.vectors, pool_nets).items()):
        if value not in old_by_value or depth[net] < depth[old_by_value[value]]:
            old_by_value[value] = net
    # A match by values alone may miss a difference that needs rare inputs
    # (an address decode, say), so each pair is proved equal by SAT on the
    # two cones before the start net is reused.
    mask = (1 << args.vectors) - 1
    pairs = {net: old_by_value[new_values[net]] for net in candidates
             if new_values[net] not in (0, mask) and new_values[net] in old_by_value}
    verdicts = prove_pairs(new, pool, pairs, args.work, args.abc)
    reused = {net: pool_net for net, pool_net in pairs.items() if verdicts[net] == "equal"}
    refuted = sorted(net for net in pairs if verdicts[net] == "differs")
    undecided = sorted(net for net in pairs if verdicts[net] == "undecided")

    gates = []
    for sink in patched:
        for gate in new.cone(new.sinks[sink], reused):
            if gate not in gates:
                gates.append(gate)

    net_names = {}

    def reference(net):
        if net in CONSTANTS:
            return "const:" + CONSTANTS[net]
        if net in new.boundary:
            return new.boundary[net]
        if net in reused:
            return "start:" + reused[net]
        if net not in net_names:
            net_names[net] = "eco_net_%d" % (len(net_names) + 1)
        return "net:" + net_names[net]

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from %s and %s\n" % (args.old, args.new))
        out.write("set eco_pattern {%s}\n" % (pattern or ""))
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            master, connections = new.netlist.instances[name]
            pins = " ".join("%s %s" % (pin, reference(net)) for pin, net in sorted(connections.items()))
            out.write("  {{%s} %s {%s}}\n" % (name, master, pins))
        out.write("}\nset eco_gates {\n")
        for index, gate in enumerate(gates, 1):
            master, connections = new.gates[gate]
            pins = " ".join("%s %s" % (pin, reference(net)) for pin, net in sorted(connections.items()))
            out.write("  {eco_cell_%d %s {%s}}\n" % (index, master, pins))
        out.write("}\nset eco_sinks {\n")
        for sink in changed:
            name, _, pin = sink.rpartition("/")
            out.write("  {{%s} %s %s}\n" % (name, pin, reference(new.sinks[sink])))
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write("old netlist          %s\n" % args.old)
        report.write("new netlist          %s\n" % args.new)
        report.write("random vectors       %d (seed %d)\n" % (args.vectors, args.seed))
        report.write("sinks compared       %d\n" % len(common))
        report.write("sinks changed        %d\n" % len(changed))
        report.write("  differing values   %d\n" % differing)
        report.write("  reading new ones   %d\n" % len(reading & set(common)))
        report.write("new registers        %d\n" % len(new_registers))
        report.write("gates in full cones  %d\n" % len(full))
        report.write("pairs matched        %d\n" % len(pairs))
        report.write("  proved equal       %d\n" % len(reused))
        report.write("  proved different   %d\n" % len(refuted))
        report.write("  undecided          %d\n" % len(undecided))
        report.write("start nets reused    %d\n" % len({reused[net] for net in reused if any(net in conns.values() for conns in [new.gates[g][1] for g in gates])}))
        report.write("gates copied         %d\n" % len(gates))
        report.write("pattern register     %s\n" % pattern)
        report.write("faults               %d\n" % len(faults))
        for fault in faults:
            report.write("  fault   %s\n" % fault)
        for sink in changed:
            report.write("  changed %s\n" % sink)
        for name in new_registers:
            report.write("  new     %s\n" % name)
    print(open(args.report).read(), end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
