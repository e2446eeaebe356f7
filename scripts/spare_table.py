#!/usr/bin/env python3
# ============================================================================
# spare_table.py : spare cells of each level, table and checks
# ============================================================================
"""Usage: spare_table.py --level NAME=DEF [--level NAME=DEF ...] [--used NAME=LIST ...]
                      [--lef LEF ...] [--flop-clock PORT] [--reach-out CSV] --out CSV

Reads each level's final DEF and the cell LEF, writes one row per spare cell
and checks every level: the count of spares against max(200, 1% of the final
cells), every kind in every cluster, every spare input on a tie net within
the fanout limit, every spare output open, and the distance from each logic
cell to the nearest spare of each kind. Prints the figures and exits 1 on
any miss, in which case no table is written. Also prints, as figures
only, how many clock leaf nets with a free load (under the fanout limit)
pass within 50 um of each cluster's spare flops.

A level with a list of used spares (one name a line) is judged after a
change has used them. Each listed spare must drive a net; the tie and open
output rules apply to the others. The count stays that of insertion, and
the spares left are given. Kinds per cluster and distances are taken over
the unused spares and reported, not failed, since the change used them by
design: each cluster short of a kind and each logic cell beyond the reach
of an unused spare of some kind are listed.

With --flop-clock the spare flops are clocked from the start: each clock
pin must reach that port through buffers and an even number of inverters,
and is not tied. --reach-out writes the farthest logic cell from each kind.
"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

KINDS = {
    "inv": "sg13g2_inv_",
    "buf": "sg13g2_buf_",
    "nand2": "sg13g2_nand2_",
    "nor2": "sg13g2_nor2_",
    "and2": "sg13g2_and2_",
    "or2": "sg13g2_or2_",
    "xor2": "sg13g2_xor2_",
    "mux2": "sg13g2_mux2_",
    "flop": "sg13g2_sdfrbpq_",
}
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
FILLER = re.compile(r"^sg13g2_(fill|decap)_")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
SPARE = re.compile(r"^spare_(c\d+)_")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

MIN_SPARES = 200
SHARE = 0.01
REACH_UM = 150.0
FANOUT = 8
NEAR_UM = 50.0
CLOCK_PIN = "CLK"


class SpareError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Size and signal pin directions of every macro."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise SpareError(f"missing LEF: {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "inputs": set(), "outputs": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1].rstrip(";")
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1].rstrip(";")
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] in ("SIGNAL", "CLOCK"):
                        if pin["direction"] == "INPUT":
                            macro["inputs"].add(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            macro["outputs"].add(pin["name"])
                    pin = None
    return macros


def statements(path):
    """(section, statement) of the COMPONENTS and NETS sections, each joined to one line."""
    section = None
    parts = []
    seen = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            words = text.split()
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    seen.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            parts.append(text)
            if text.endswith(";"):
                yield section, " ".join(parts)
                parts = []
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            raise SpareError(f"{path}: no {needed} section")


def read_def(path, macros):
    """Cells with their centres in um, the pins of each net and the ports
    on each net."""
    path = Path(path)
    if not path.is_file():
        raise SpareError(f"missing DEF: {path}")
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if units is None:
        raise SpareError(f"{path}: no UNITS DISTANCE line")

    cells = {}
    nets = {}
    ports = {}
    for section, text in statements(path):
        words = text.split()
        if words[0] != "-":
            raise SpareError(f"{path}: unparsed line in {section}: {text[:80]}")
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            if not master.startswith("sg13g2_"):
                continue
            match = PLACED.search(text)
            if not match:
                raise SpareError(f"{path}: {name} is not placed")
            if master not in macros or macros[master]["size"] is None:
                raise SpareError(f"{path}: no LEF size for {master} of {name}")
            width, height = macros[master]["size"]
            if match.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(match.group(1)) / units + width / 2
            y = int(match.group(2)) / units + height / 2
            cells[name] = (master, x, y)
        else:
            head = text.split(" + ")[0]
            nets[words[1]] = [(inst, pin) for inst, pin in PIN.findall(head) if inst != "PIN"]
            ports[words[1]] = [pin for inst, pin in PIN.findall(head) if inst == "PIN"]
    return cells, nets, ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def kind_of(master):
    for kind, prefix in KINDS.items():
        if master.startswith(prefix):
            return kind
    return None


def check_level(level, cells, nets, macros, reach, fanout, used=None, flop_clock=None, ports=None):
    """Rows of the table, the figures, the misses, the findings after use
    and the farthest logic cell from each kind, of one level."""
    misses = []
    findings = []
    rows = []
    spares = {}
    ties = set()
    used = set(used or ())
    for name, (master, x, y) in sorted(cells.items()):
        match = SPARE.match(name.replace("\\", ""))
        if not match:
            continue
        if TIE.match(master):
            ties.add(name)
            rows.append((level, name, "tie", match.group(1), "tie", x, y))
            continue
        kind = kind_of(master)
        if kind is None:
            misses.append(f"{name}: {master} is no spare kind")
            continue
        spares[name] = (kind, match.group(1), x, y)
        rows.append((level, name, kind, match.group(1), "used" if name in used else "spare", x, y))
    for name in sorted(used - set(spares)):
        misses.append(f"{name} is listed as used but is no spare of {level}")

    final_cells = sum(1 for master, _, _ in cells.values() if not FILLER.match(master))
    needed = max(MIN_SPARES, math.ceil(SHARE * final_cells))
    if len(spares) < needed:
        misses.append(f"{len(spares)} spares, {needed} needed for {final_cells} final cells")

    clusters = {}
    for name, (kind, cluster, _, _) in spares.items():
        clusters.setdefault(cluster, set())
        if name not in used:
            clusters[cluster].add(kind)
    for cluster, kinds in sorted(clusters.items()):
        for kind in KINDS:
            if kind not in kinds:
                if used:
                    findings.append((kind, f"cluster {cluster}", None, None, None))
                else:
                    misses.append(f"cluster {cluster} has no {kind}")

    # pins of the spares and ties
    pin_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_nets[(inst, pin)] = net
    worst_fanout = 0
    on_tree = 0
    on_clock = 0
    for name, (kind, _, _, _) in spares.items():
        master = cells[name][0]
        if name in used:
            outputs = [pin_nets.get((name, pin)) for pin in sorted(macros[master]["outputs"])]
            if not any(net is not None and len(nets[net]) > 1 for net in outputs):
                misses.append(f"{name} is listed as used but its output is open")
            continue
        for pin in sorted(macros[master]["inputs"]):
            net = pin_nets.get((name, pin))
            if net is None:
                misses.append(f"{name}/{pin} is not tied")
                continue
            # With a clock named, every spare flop must be on that clock's
            # tree, at the same edge as the design's flops.
            if kind == "flop" and pin == CLOCK_PIN and flop_clock:
                source, inversions = clock_source(net, cells, nets, ports or {}, macros, pin_nets)
                if source is None:
                    misses.append(f"{name}/{pin} is on {net}, which is not on the tree of {flop_clock}: {inversions}")
                elif source != flop_clock:
                    misses.append(f"{name}/{pin} is on {net}, which port {source} drives, not {flop_clock}")
                elif inversions % 2:
                    misses.append(f"{name}/{pin} is on {net}, {inversions} inverters from {flop_clock}")
                else:
                    on_clock += 1
                continue
            drivers = [inst for inst, other in nets[net] if inst in cells and pin_is_output(cells[inst][0], other, macros)]
            # A spare flop may be clocked already by a leaf buffer of its own.
            if kind == "flop" and pin == CLOCK_PIN and len(drivers) == 1 and BUFFER.match(cells[drivers[0]][0]) \
                    and len(nets[net]) == 2:
                on_tree += 1
                continue
            if len(drivers) != 1 or not TIE.match(cells[drivers[0]][0]):
                misses.append(f"{name}/{pin} is on {net}, which no tie cell drives alone")
                continue
            loads = len(nets[net]) - 1
            worst_fanout = max(worst_fanout, loads)
            if loads > fanout:
                misses.append(f"{net} drives {loads} pins, over the limit of {fanout}")
        for pin in sorted(macros[master]["outputs"]):
            net = pin_nets.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                misses.append(f"{name}/{pin} is not open: {net} has {len(nets[net]) - 1} other pins")

    logic = [(x, y) for name, (master, x, y) in cells.items()
             if not NOT_LOGIC.match(master) and not SPARE.match(name.replace("\\", ""))]
    if not logic:
        misses.append("no logic cell")
    logic_names = [name for name, (master, x, y) in sorted(cells.items())
                   if not NOT_LOGIC.match(master) and not SPARE.match(name.replace("\\", ""))]
    logic_order = [name for name, (master, x, y) in cells.items()
                   if not NOT_LOGIC.match(master) and not SPARE.match(name.replace("\\", ""))]
    distances = {}
    farthest = {}
    for kind in KINDS:
        points = [(x, y) for name, (other, _, x, y) in spares.items() if other == kind and name not in used]
        if not points:
            if used:
                findings.append((kind, "every logic cell", None, None, None))
            else:
                misses.append(f"no spare {kind}")
            continue
        nearest = [min(math.hypot(x - px, y - py) for px, py in points) for x, y in logic]
        distances[kind] = max(nearest, default=0.0)
        if nearest:
            index = max(range(len(nearest)), key=nearest.__getitem__)
            farthest[kind] = (len(points), logic_order[index], *cells[logic_order[index]][1:], nearest[index])
        if distances[kind] > reach and not used:
            misses.append(f"a logic cell lies {distances[kind]:.1f} um from the nearest {kind}, over {reach:.0f} um")
        if used:
            for name, gap in zip(logic_names, nearest):
                if gap > reach:
                    _, x, y = cells[name]
                    findings.append((kind, name, x, y, gap))

    leaves = clock_leaves(cells, nets)
    free = [(net, points) for net, loads, points in leaves if loads < fanout]
    near = []
    for cluster in sorted(clusters):
        flops = [(x, y) for kind, other, x, y in spares.values() if kind == "flop" and other == cluster]
        near.append(sum(1 for _, points in free
                        if min(math.hypot(fx - px, fy - py) for fx, fy in flops for px, py in points) <= NEAR_UM))

    figures = {"final cells": final_cells, "spares needed": needed, "spares": len(spares),
               "spares used": len(used & set(spares)), "spares left": len(set(spares) - used), "clusters": len(clusters),
               "tie cells": len(ties), "largest tie fanout": worst_fanout, "spare flops on own leaves": on_tree,
               "logic cells": len(logic),
               "clock leaf nets": len(leaves), f"leaf nets at {fanout} loads": len(leaves) - len(free),
               f"free leaves near, fewest": min(near, default=0),
               f"free leaves near, median": sorted(near)[len(near) // 2] if near else 0,
               f"clusters with none near": sum(1 for count in near if count == 0)}
    if flop_clock:
        figures[f"spare flops on {flop_clock}"] = on_clock
    return rows, figures, distances, misses, findings, farthest


def clock_source(net, cells, nets, ports, macros, pin_nets):
    """The port that drives a net through buffers and inverters alone, and
    the inverters passed; None and the reason where there is none."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if ports.get(net):
            return ports[net][0], inversions
        drivers = [inst for inst, pin in nets.get(net, ()) if inst in cells and pin_is_output(cells[inst][0], pin, macros)]
        if len(drivers) != 1:
            return None, f"{len(drivers)} drivers on {net}"
        master = cells[drivers[0]][0]
        inputs = sorted(macros[master]["inputs"])
        if not (BUFFER.match(master) or INVERTER.match(master)) or len(inputs) != 1:
            return None, f"{drivers[0]} ({master}) drives {net}"
        inversions += 1 if INVERTER.match(master) else 0
        net = pin_nets.get((drivers[0], inputs[0]))
        if net is None:
            return None, f"{drivers[0]}/{inputs[0]} is open"
    return None, f"a loop through {net}"


def clock_leaves(cells, nets):
    """(net, loads, cell centres) of every net that clocks a flop of the design from a buffer."""
    leaves = []
    for net, pins in nets.items():
        inside = [(inst, pin) for inst, pin in pins if inst in cells]
        clocked = [inst for inst, pin in inside if pin == CLOCK_PIN and kind_of(cells[inst][0]) == "flop"
                   and not SPARE.match(inst.replace("\\", ""))]
        drivers = [inst for inst, pin in inside if cells[inst][0].startswith("sg13g2_buf_")
                   and pin == "X"]
        if clocked and drivers:
            leaves.append((net, len(pins) - 1, [cells[inst][1:] for inst, _ in inside]))
    return leaves


def pin_is_output(master, pin, macros):
    return master in macros and pin in macros[master]["outputs"]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Table and checks of the spare cells.")
    parser.add_argument("--level", action="append", required=True, help="NAME=DEF")
    parser.add_argument("--used", action="append", default=[], help="NAME=LIST of the spares that a change used")
    parser.add_argument("--findings", help="CSV of what lies beyond the unused spares after use")
    parser.add_argument("--lef", action="append", help="cell LEF; the kit's by default")
    parser.add_argument("--reach", type=float, default=REACH_UM)
    parser.add_argument("--fanout", type=int, default=FANOUT)
    parser.add_argument("--flop-clock", help="clock port whose tree every spare flop must be on; tied clocks otherwise")
    parser.add_argument("--reach-out", help="CSV of the farthest logic cell from each kind, by level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    lefs = args.lef
    if not lefs:
        if "FLOW_HOME" not in os.environ:
            print("spare_table: no --lef and no FLOW_HOME for the kit's cell LEF", file=sys.stderr)
            return 1
        lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")]

    table = []
    after_use = []
    reach_rows = []
    failed = False
    try:
        macros = read_lef(lefs)
        used_lists = {}
        for item in args.used:
            level, _, path = item.partition("=")
            if not path or not Path(path).is_file():
                raise SpareError(f"--used {item}: give NAME=LIST of an existing file")
            used_lists[level] = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
            if not used_lists[level]:
                raise SpareError(f"--used {item}: the list is empty")
        for level in used_lists:
            if level not in [item.partition("=")[0] for item in args.level]:
                raise SpareError(f"--used {level}: no such --level")
        for item in args.level:
            level, _, path = item.partition("=")
            if not path:
                raise SpareError(f"--level {item}: give NAME=DEF")
            cells, nets, ports = read_def(path, macros)
            rows, figures, distances, misses, findings, farthest = check_level(
                level, cells, nets, macros, args.reach, args.fanout, used_lists.get(level), args.flop_clock, ports)
            table += rows
            reach_rows += [(level, kind) + farthest[kind] for kind in KINDS if kind in farthest]
            print(f"{level} ({path})")
            for label, value in figures.items():
                print(f"  {label:<28} {value:>8}")
            for kind, distance in distances.items():
                print(f"  {'farthest logic from ' + kind:<28} {distance:>8.1f} um")
            for kind in KINDS:
                short = [where for other, where, x, _, _ in findings if other == kind and x is None]
                cells_beyond = [(x, y) for other, _, x, y, _ in findings if other == kind and x is not None]
                for where in short:
                    print(f"  AFTER USE {where} has no unused {kind}")
                if cells_beyond:
                    xs, ys = zip(*cells_beyond)
                    print(f"  AFTER USE {len(cells_beyond)} logic cells beyond {args.reach:.0f} um of an unused {kind}, "
                          f"within ({min(xs):.1f}, {min(ys):.1f}) to ({max(xs):.1f}, {max(ys):.1f}) um")
            after_use += [(level,) + finding for finding in findings]
            for miss in misses:
                print(f"  MISS {miss}")
            print(f"  {'PASS' if not misses else 'FAIL'}")
            failed = failed or bool(misses)
    except SpareError as error:
        print(f"spare_table: {error}", file=sys.stderr)
        return 1
    if failed:
        return 1

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/spare_table.py from the final DEFs; do not edit.\n")
        handle.write("level,name,kind,cluster,state,x_um,y_um\n")
        for level, name, kind, cluster, state, x, y in table:
            handle.write(f"{level},{name},{kind},{cluster},{state},{x:.3f},{y:.3f}\n")
    print(f"spare_table: {len(table)} rows in {args.out}")
    if args.findings:
        with open(args.findings, "w") as handle:
            handle.write("# Generated by scripts/spare_table.py from the final DEFs and the used spares; do not edit.\n")
            handle.write("level,kind,where,x_um,y_um,nearest_unused_um\n")
            for level, kind, where, x, y, gap in after_use:
                place = f"{x:.3f},{y:.3f},{gap:.1f}" if x is not None else ",,"
                handle.write(f"{level},{kind},{where},{place}\n")
        print(f"spare_table: {len(after_use)} rows in {args.findings}")
    if args.reach_out:
        with open(args.reach_out, "w") as handle:
            handle.write("# Generated by scripts/spare_table.py from the final DEFs; do not edit.\n")
            handle.write("level,kind,spares,farthest_logic_cell,x_um,y_um,nearest_spare_um,limit_um\n")
            for level, kind, count, name, x, y, gap in reach_rows:
                handle.write(f"{level},{kind},{count},{name},{x:.3f},{y:.3f},{gap:.1f},{args.reach:.0f}\n")
        print(f"spare_table: {len(reach_rows)} rows in {args.reach_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
