#!/usr/bin/env python3
# ============================================================================
# metal_eco.py : spare-cell rewiring for a metal-only change
# ============================================================================
"""Finds how a small RTL change can be made in a routed layout by rewiring
its spare cells, and writes the rewiring as a Tcl list for the layout.

The registers whose inputs change are found by comparing the netlists of
the old and the new RTL. The change is then sought in the start layout's
own netlist as one or two of its nets gated by a new input (x | s, or
x & ~s), where s is a register output that the new netlist's changed cones
read and the old ones did not. A second net is sought among those that
fix some of the changed sinks alone. Each form is built from spare cells of the
kinds available (or2; mux2, and2 with inv, or nor2 on the complement of x)
and checked by simulating the whole patched netlist against the new one.
Of the forms that pass, the one with the least estimated wire is kept.

Exits 1 when no form within the spares fits, 2 on a faulty input.
"""

import argparse
import itertools
import random
import re
import sys
from collections import Counter, defaultdict

from eco_cones import CONSTANTS, Graph, Netlist, biased_bits, read_liberty

SPARE_NAME = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
GATED_WEIGHT = 2.0
KIND_PENALTY_UM = {"or2": 10.0, "and2": 10.0, "nor2": 10.0, "inv": 10.0, "mux2": 400.0}


# ----------------------------------------------------------------------------
# Layout positions
# ----------------------------------------------------------------------------
def read_positions(path):
    """Cell origins in microns, by instance name, from a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    positions = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for match in pattern.finditer(section):
        name = match.group(1).replace("\\", "")
        positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return positions


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spread(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------
class Gates(dict):
    """Gates of a patched netlist, with the names of those rewired."""

    def __init__(self, *args):
        super().__init__(*args)
        self.changed = set()


class Patch:
    """Rewiring of a start graph: spare inputs joined to nets, spare
    outputs on new nets, and loads moved to them."""

    def __init__(self, graph):
        self.graph = graph
        self.joins = []
        self.moves = []
        self.outputs = []

    def copy(self):
        other = Patch(self.graph)
        other.joins = list(self.joins)
        other.moves = list(self.moves)
        other.outputs = list(self.outputs)
        return other

    def applied(self):
        """Gates and sinks of the patched netlist."""
        gates = Gates(self.graph.gates)
        sinks = dict(self.graph.sinks)
        gates.changed = {spare for spare, _, _ in self.joins + self.outputs}
        for spare, pin, net in self.joins:
            master, connections = gates[spare]
            connections = dict(connections)
            connections[pin] = net
            gates[spare] = (master, connections)
        for spare, pin, net in self.outputs:
            master, connections = gates[spare]
            connections = dict(connections)
            connections[pin] = net
            gates[spare] = (master, connections)
        for load, pin, net in self.moves:
            if load in gates:
                master, connections = gates[load]
                connections = dict(connections)
                connections[pin] = net
                gates[load] = (master, connections)
            else:
                sinks["%s/%s" % (load, pin)] = net
        return gates, sinks


def evaluate(graph, gates, sinks, values, width, keys):
    """Values of the given sinks in a patched copy of the graph, from the
    fan-in of those sinks alone."""
    driver = dict(graph.driver)
    for name in gates.changed:
        master, connections = gates[name]
        for pin in graph.cells[master]["functions"]:
            if pin in connections:
                driver[connections[pin]] = (name, pin)
    cone, stack, seen = {}, [sinks[key] for key in keys], set()
    while stack:
        net = stack.pop()
        if net in seen or net in CONSTANTS or net in graph.boundary or net not in driver:
            continue
        seen.add(net)
        name = driver[net][0]
        if name in cone:
            continue
        master, connections = gates[name]
        cone[name] = (master, connections)
        stack.extend(connections[p] for p in graph.cells[master]["inputs"] if p in connections)
    local = Graph.__new__(Graph)
    local.cells = graph.cells
    local.gates = cone
    local.driver = {net: pin for net, pin in driver.items() if pin[0] in cone}
    local.boundary = graph.boundary
    result = local.evaluate(values, width, [sinks[key] for key in keys])
    return {key: result[sinks[key]] for key in keys}


# ----------------------------------------------------------------------------
# Forms
# ----------------------------------------------------------------------------
LOADS = {}


def loads_of(graph, net):
    """Input pins on a net, as (instance, pin), sinks included."""
    if id(graph) not in LOADS:
        index = defaultdict(list)
        for name, (master, connections) in graph.gates.items():
            for pin in graph.cells[master]["inputs"]:
                if pin in connections:
                    index[connections[pin]].append((name, pin))
        for sink, sink_net in graph.sinks.items():
            if not sink.startswith("port:"):
                name, _, pin = sink.rpartition("/")
                index[sink_net].append((name, pin))
        LOADS[id(graph)] = index
    return sorted(LOADS[id(graph)].get(net, []))


def complement_nets(graph, net):
    """Inverter outputs whose input is the net, as (net, inverter)."""
    found = []
    for name, (master, connections) in graph.gates.items():
        if master.startswith("sg13g2_inv_") and connections.get("A") == net and "Y" in connections:
            found.append((connections["Y"], name))
    return found


def implementations(graph, net, form, select):
    """Ways to build the gated net from spare kinds, as (kind, pins, kept
    loads). In pins, "select" is the new input and "inverted" its
    complement from a shared spare inverter."""
    if form == "or":
        return [("or2", {"A": net, "B": "select"}, [])]
    ways = [("mux2", {"A0": net, "S": "select"}, []), ("and2", {"A": net, "B": "inverted"}, [])]
    for complement, inverter in complement_nets(graph, net):
        ways.append(("nor2", {"A": complement, "B": "select"}, [(inverter, "A")]))
    return ways


OUTPUT_PIN = {"or2": "X", "and2": "X", "mux2": "X", "nor2": "Y", "nand2": "Y", "inv": "Y", "buf": "X", "xor2": "X"}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start layout")
    parser.add_argument("--liberty", required=True, help="cell library")
    parser.add_argument("--out", required=True, help="Tcl rewiring")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="list of the spares used")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-nets", type=int, default=2, help="most nets the change may gate")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Graph(Netlist(args.old), cells)
    new = Graph(Netlist(args.new), cells)
    start = Graph(Netlist(args.start), cells)
    positions = read_positions(args.def_file)
    lines = []
    faults = []

    keys = sorted(set(old.boundary.values()) | set(new.boundary.values()) | set(start.boundary.values()))
    generator = random.Random(args.seed)
    width = args.vectors
    mask = (1 << width) - 1
    values = {key: biased_bits(generator, width) for key in keys}

    # Changed sinks
    common = sorted(set(old.sinks) & set(new.sinks))
    old_values = old.evaluate(values, width, [old.sinks[sink] for sink in common])
    new_values = new.evaluate(values, width, [new.sinks[sink] for sink in common])
    changed = [sink for sink in common if old_values[old.sinks[sink]] != new_values[new.sinks[sink]]]
    if set(new.sinks) - set(old.sinks) or set(old.sinks) - set(new.sinks):
        faults.append("the change adds or removes registers, which spare gates alone cannot serve")
    lines.append("sinks compared        %d" % len(common))
    lines.append("sinks changed         %d" % len(changed))
    for sink in changed:
        lines.append("  changed  %s" % sink)

    # New inputs of the changed cones
    def cone_inputs(graph, sinks):
        found = set()
        for sink in sinks:
            net = graph.sinks[sink]
            gates = graph.cone(net)
            nets = {net} | {graph.gates[g][1][p] for g in gates for p in cells[graph.gates[g][0]]["inputs"]
                            if p in graph.gates[g][1]}
            found |= {graph.boundary[n] for n in nets if n in graph.boundary}
        return found

    fresh = sorted(cone_inputs(new, changed) - cone_inputs(old, changed))
    lines.append("new cone inputs       %s" % (" ".join(fresh) or "none"))
    start_by_key = {key: net for net, key in start.boundary.items()}
    selects = [start_by_key[key] for key in fresh if key in start_by_key]
    if len(selects) != 1:
        faults.append("%d new inputs in the changed cones, where one is handled" % len(fresh))

    # Sinks compared in the start layout: scan outputs follow the chains
    compared = sorted(sink for sink in set(start.sinks) & set(new.sinks) if not sink.startswith("port:scan_out"))
    new_all = new.evaluate(values, width, [new.sinks[sink] for sink in compared])
    target = {sink: new_all[new.sinks[sink]] for sink in compared}
    start_all = start.evaluate(values, width, [start.sinks[sink] for sink in compared])
    differing = [sink for sink in compared if start_all[start.sinks[sink]] != target[sink]]
    lines.append("start sinks differing %d of %d" % (len(differing), len(compared)))

    chosen = None
    options = []
    if not faults:
        select = selects[0]
        select_value = values[start.boundary[select]]

        # Candidate nets: every gate output in the cones of the differing sinks
        cone = set()
        for sink in differing:
            cone |= set(start.cone(start.sinks[sink]))
        candidates = sorted({start.gates[g][1][p] for g in cone for p in cells[start.gates[g][0]]["functions"]
                             if p in start.gates[g][1]})
        lines.append("candidate nets        %d in %d gates" % (len(candidates), len(cone)))

        # Ideal gating, applied to every load of a net, sink by sink
        def gated(overrides):
            gates = Gates(start.gates)
            sinks = dict(start.sinks)
            extra = {}
            for net, form in overrides:
                name = "ideal_%d" % len(extra)
                extra[net] = name + "_out"
                gates.changed.add(name)
                if form == "or":
                    gates[name] = ("sg13g2_or2_1", {"A": net, "B": select, "X": extra[net]})
                else:
                    gates[name + "_s"] = ("sg13g2_inv_1", {"A": select, "Y": name + "_ns"})
                    gates.changed.add(name + "_s")
                    gates[name] = ("sg13g2_and2_1", {"A": net, "B": name + "_ns", "X": extra[net]})
            for net, replacement in extra.items():
                for load, pin in loads_of(start, net):
                    if load in start.gates:
                        master, connections = gates[load]
                        connections = dict(connections)
                        connections[pin] = replacement
                        gates[load] = (master, connections)
                    else:
                        sinks["%s/%s" % (load, pin)] = replacement
            return gates, sinks

        def passing(gates, sinks, keys):
            result = evaluate(start, gates, sinks, values, width, keys)
            return [key for key in keys if result[key] == target[key]]

        forms = ("or", "andn")
        singles = {}
        for net in candidates:
            for form in forms:
                fixed = passing(*gated([(net, form)]), differing)
                if fixed:
                    singles[(net, form)] = set(fixed)
        solutions = []
        for (net, form), fixed in sorted(singles.items()):
            if len(fixed) == len(differing):
                solutions.append(((net, form),))
        if not solutions and args.max_nets >= 2:
            ranked = sorted(singles.items(), key=lambda item: -len(item[1]))
            partners = sorted(singles)
            for (net, form), fixed in ranked[:20]:
                for other, other_form in partners:
                    pair = tuple(sorted([(net, form), (other, other_form)]))
                    if other == net or pair in solutions:
                        continue
                    if len(passing(*gated(list(pair)), differing)) == len(differing):
                        solutions.append(pair)
        lines.append("gatings that fix every sink %d" % len(solutions))
        for solution in solutions:
            lines.append("  gating   %s" % ", ".join("%s %s" % (net, "| s" if form == "or" else "& ~s") for net, form in solution))
        if not solutions:
            faults.append("no gating of up to %d nets by %s gives the new netlist" % (args.max_nets, select))

        # Spares of the start layout, unused ones only
        spares = defaultdict(lambda: defaultdict(list))
        tie_nets = {connections[p] for name, (master, connections) in start.gates.items()
                    if master in TIE_CELLS for p in connections}
        for name, (master, connections) in start.gates.items():
            match = SPARE_NAME.match(name)
            if not match or master in TIE_CELLS:
                continue
            inputs = [connections.get(p) for p in cells[master]["inputs"]]
            outputs = [connections.get(p) for p in cells[master]["functions"] if p in connections]
            if all(net in tie_nets for net in inputs) and not any(loads_of(start, net) for net in outputs):
                spares[match.group(1)][match.group(2)].append(name)
        total = Counter()
        for cluster in spares.values():
            for kind, names in cluster.items():
                total[kind] += len(names)
        lines.append("unused spares         %d in %d clusters (%s)" % (
            sum(total.values()), len(spares), ", ".join("%s %d" % item for item in sorted(total.items()))))

        # Tap points of the select: nets with its values
        start_nets = sorted(start.driver)
        start_values = start.evaluate(values, width, start_nets)
        taps = [select] + [net for net in start_nets if start_values[net] == select_value and net != select]
        tap_points = []
        for net in taps:
            pins = [name for name, _ in loads_of(start, net)] + [start.driver.get(net, (None,))[0] or
                                                                 start.boundary[net][4:].rpartition("/")[0]]
            tap_points.extend((net, positions[name]) for name in pins if name in positions)
        lines.append("select taps           %s" % " ".join(taps))

        # Every placement of every way, priced by its wire. Wire on a gated
        # net counts twice, since those nets have far less slack than the
        # select. A mux2 on a gated net cost 0.3 ns more than an and2 at the
        # slow corner, as much as about 400 um of that doubled wire.
        def nearest_tap(place):
            return min(tap_points, key=lambda item: distance(place, item[1]))

        def price(net, way, cluster, moved):
            kind, pins, kept = way
            if not spares[cluster].get(kind):
                return None
            place = positions[spares[cluster][kind][0]]
            sources = [positions[name] for name in [start.driver.get(net, (None,))[0]] if name in positions]
            sources += [positions[name] for name, _ in kept if name in positions]
            wire_in = min(distance(place, point) for point in sources)
            wire_out = spread([place] + [positions[name] for name, _ in moved if name in positions])
            wire_select = distance(place, nearest_tap(place)[1]) if "select" in pins.values() else 0.0
            cost = GATED_WEIGHT * (wire_in + wire_out) + wire_select + KIND_PENALTY_UM[kind]
            return cost, place, (wire_in, wire_out, wire_select)

        for solution in solutions:
            per_net = []
            for net, form in solution:
                entries = []
                for way in implementations(start, net, form, select):
                    moved = [load for load in loads_of(start, net) if load not in way[2]]
                    for cluster in sorted(spares):
                        priced = price(net, way, cluster, moved)
                        if priced:
                            entries.append((priced[0], net, form, way, cluster, moved, priced[1], priced[2]))
                per_net.append(sorted(entries, key=lambda entry: entry[0])[:40])
            for combination in itertools.product(*per_net):
                need = Counter((entry[4], entry[3][0]) for entry in combination)
                base = sum(entry[0] for entry in combination)
                inverted = [entry for entry in combination if "inverted" in entry[3][1].values()]
                inverter_places = [None]
                if inverted:
                    inverter_places = [cluster for cluster in sorted(spares) if spares[cluster].get("inv")]
                for inverter in inverter_places:
                    total = Counter(need)
                    cost = base
                    if inverter:
                        total[(inverter, "inv")] += 1
                        place = positions[spares[inverter]["inv"][0]]
                        cost += distance(place, nearest_tap(place)[1]) + KIND_PENALTY_UM["inv"]
                        cost += sum(distance(place, entry[6]) for entry in inverted)
                    if all(len(spares[cluster][kind]) >= count for (cluster, kind), count in total.items()):
                        options.append((cost, combination, inverter))
        options.sort(key=lambda option: option[0])

        # The cheapest option that simulates equal to the new netlist
        failed = []
        for rank, (cost, combination, inverter) in enumerate(options[:50], 1):
            patch = Patch(start)
            used = []
            nets = []
            inverted_net = None
            if inverter:
                spare = spares[inverter]["inv"][0]
                tap_net = nearest_tap(positions[spare])[0]
                inverted_net = "eco2_%s" % spare
                patch.joins.append((spare, "A", tap_net))
                patch.outputs.append((spare, OUTPUT_PIN["inv"], inverted_net))
                used.append((spare, "inv", inverter))
                nets.append((tap_net, "select", "inv", inverter, tap_net))
            for _, net, form, way, cluster, moved, place, _ in combination:
                kind, pins, _ = way
                spare = spares[cluster][kind][0]
                output = "eco2_%s" % spare
                tap_net = nearest_tap(place)[0]
                for pin, source in pins.items():
                    value = {"select": tap_net, "inverted": inverted_net}.get(source, source)
                    patch.joins.append((spare, pin, value))
                patch.outputs.append((spare, OUTPUT_PIN[kind], output))
                used.append((spare, kind, cluster))
                for load, pin in moved:
                    patch.moves.append((load, pin, output))
                nets.append((net, form, kind, cluster, tap_net))
            gates, sinks = patch.applied()
            reached = start.readers({entry[0] for entry in nets} | {value for _, _, value in patch.joins}) & set(compared)
            if len(passing(gates, sinks, sorted(reached | set(differing)))) == len(reached | set(differing)):
                chosen = (cost, combination, patch, used, nets, rank)
                break
            failed.append(rank)
        if solutions and chosen is None:
            faults.append("no placement of the gatings within the unused spares simulates equal to the new netlist "
                          "(%d tried)" % min(len(options), 50))

    if chosen:
        cost, combination, patch, used, nets, rank = chosen
        lines.append("options priced        %d" % len(options))
        for rank_seen, (option_cost, combination_seen, inverter_seen) in enumerate(options[:5], 1):
            lines.append("  option %d  %7.1f um  %s%s" % (rank_seen, option_cost, "; ".join(
                "%s by %s in %s (in %.0f, out %.0f, select %.0f um)" % (entry[1], entry[3][0], entry[4], *entry[7])
                for entry in combination_seen), "; inverter in %s" % inverter_seen if inverter_seen else ""))
        if failed:
            lines.append("options that differ   %s, since the complement's inverter keeps the old net" % " ".join(map(str, failed)))
        lines.append("chosen                option %d, %.1f um" % (rank, cost))
        for net, form, way, cluster, tap_net in nets:
            meaning = {"or": "| s", "andn": "& ~s", "select": "inverted"}[form]
            lines.append("  gated    %s %s by %s in cluster %s, select tapped on %s" % (net, meaning, way, cluster, tap_net))
        for spare, pin, net in patch.joins:
            lines.append("  join     %s/%s to %s" % (spare, pin, net))
        for spare, pin, net in patch.outputs:
            lines.append("  drive    %s/%s onto %s" % (spare, pin, net))
        for load, pin, net in patch.moves:
            lines.append("  move     %s/%s to %s" % (load, pin, net))
        left = Counter()
        for cluster in spares.values():
            for kind, names in cluster.items():
                left[kind] += len(names)
        for _, kind, _ in used:
            left[kind] -= 1
        lines.append("gates of the change   %d" % len(used))
        lines.append("spares used           %s" % ", ".join("%s %d" % item for item in sorted(Counter(k for _, k, _ in used).items())))
        lines.append("spares left           %d (%s)" % (sum(left.values()), ", ".join("%s %d" % item for item in sorted(left.items()))))

        touched = set()
        with open(args.out, "w") as out:
            out.write("# Generated by scripts/metal_eco.py from %s, %s and %s\n" % (args.start, args.new, args.def_file))
            out.write("set metal_eco_edits {\n")
            for spare, pin, net in patch.joins:
                tie = start.gates[spare][1].get(pin)
                out.write("  {join {%s} %s {%s}}\n" % (spare, pin, net))
                touched |= {tie, net}
            for spare, pin, net in patch.outputs:
                out.write("  {drive {%s} %s {%s}}\n" % (spare, pin, net))
                touched.add(net)
            for load, pin, net in patch.moves:
                out.write("  {move {%s} %s {%s}}\n" % (load, pin, net))
                touched.add(start.gates[load][1][pin] if load in start.gates else start.sinks["%s/%s" % (load, pin)])
            out.write("}\n")
            out.write("set metal_eco_taps {%s}\n" % " ".join("{%s}" % net for net in sorted({n[4] for n in nets} | {n[0] for n in nets})))
        with open(args.used, "w") as out:
            out.write("# Generated by scripts/metal_eco.py: spares that the change uses\n")
            for spare, kind, cluster in used:
                out.write("%s\n" % spare)
        lines.append("nets touched          %d" % len(touched))
        for net in sorted(touched):
            lines.append("  touched  %s" % net)

    lines.append("faults                %d" % len(faults))
    for fault in faults:
        lines.append("  fault    %s" % fault)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
