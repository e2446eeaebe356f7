#!/usr/bin/env python3
# ============================================================================
# power_table.py : sign-off power by unit and clock source
# ============================================================================
"""Power of a sign-off run by unit and by kind.

Reads the sign-off's instance power (power/instances.tsv), the pin
activity of its workload run (activity/activity.tcl) and the routed
netlist, and writes a table of milliwatts by unit and kind:

  free      registers whose clock pin is reached from the clock port
            through buffers and inverters only
  gated     registers behind a clock gate
  clock     clock buffers, inverters and clock gates
  macro     SRAMs (and, at the top, the tiles' own figures are not here)
  repair    buffers and delay cells that timing repair added
  logic     every other cell

It also lists each clock gate with its enable's duty (the share of the
workload with GATE high) and the registers behind it, and the power of
registers whose data input never toggles (the clock cost of a flop).

Usage: power_table.py --signoff DIR --netlist final.v [--out FILE] [--tsv FILE]
"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|sdfrbpq|dfrbpq|dllrq|dlhq|dllq|sdfbbp|dfrbp)")
GATE_CELL = re.compile(r"^sg13g2_(s?lgcp)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|bdm_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "Q_N", "L_HI", "L_LO"}


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """Returns cells {instance: (cell, {pin: net})} and drivers {net: instance}."""
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, instance, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = instance
    if not cells:
        sys.exit(f"{path}: no cell instances read")
    return cells, drivers


def read_activity(path):
    """Returns {pin or port name: (toggles per second, duty)}."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"{path}: no activity read")
    return activity


def unit_of(instance):
    """The unit an instance belongs to, from its hierarchical name."""
    parts = instance.split(".")
    if len(parts) == 1:
        if instance.startswith(("clkbuf", "clknet", "clkload")):
            return "clock tree"
        if instance.startswith("spare"):
            return "spares"
        if instance.startswith(("tile_diode", "ANTENNA", "antenna")):
            return "antennas"
        if "_port" in instance or instance.startswith("reset_"):
            return "ports"
        return "(no unit)"
    head = parts[0]
    if head.startswith("g_lane"):
        return parts[1]
    if head == "u_engine" and len(parts) > 2:
        if parts[1].startswith("g_"):
            return "u_engine." + parts[1].split("[")[0]
        return "u_engine." + parts[1]
    if len(parts) > 2 and parts[1].startswith("u_") and parts[1] != head and not parts[1].endswith("_gate"):
        return head + "." + parts[1]
    return head


def trace_clock(instance, cells, drivers, root_nets):
    """Returns the clock gate behind a register, or None on the free tree."""
    _, pins = cells[instance]
    net = pins.get("CLK") or pins.get("GATE_N") or pins.get("GATE")
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        if net in root_nets:
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, dpins = cells[driver]
        if GATE_CELL.match(cell):
            return driver
        if BUFFER.match(cell):
            net = dpins.get("A")
            continue
        return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--out", help="text report (default: standard output)")
    parser.add_argument("--tsv", help="unit, kind, cells and mW as tab-separated rows")
    parser.add_argument("--registers", help="free and gated registers by name, with their data inputs' toggle rates")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")

    table = collections.defaultdict(lambda: [0, 0.0])
    gates = collections.defaultdict(lambda: [0, 0.0])
    quiet = [0, 0.0]
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    clock_nets = set()
    rows = 0
    missing = []
    with open(f"{args.signoff}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("instances.tsv: unexpected header " + repr(header))
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit("instances.tsv: unparsed line " + repr(line))
            instance, cell, total = fields[0], fields[1], float(fields[-1])
            rows += 1
            if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
                continue
            unit = unit_of(instance)
            if cell.startswith("RM_") or cell == "bdm_tile":
                kind = "macro"
            elif GATE_CELL.match(cell) or instance.startswith("clkbuf") or instance.startswith("clkload"):
                kind = "clock"
            elif SEQUENTIAL.match(cell):
                if instance not in cells:
                    missing.append(instance)
                    continue
                gate = trace_clock(instance, cells, drivers, {"clk", "aclk"})
                kind = "gated" if gate else "free"
                if gate:
                    gates[gate][0] += 1
                    gates[gate][1] += total
                base = re.sub(r"(\[\d+\])*\$_\w+$", "", instance)
                base = re.sub(r"\[\d+\]$", "", base)
                group = registers[(kind, base)]
                group[0] += 1
                group[1] += total
                group[2] += activity.get(instance + ".D", (0.0, 0.0))[0]
                group[3] += activity.get(instance + ".Q", (0.0, 0.0))[0]
                d_net = instance + ".D"
                toggles = activity.get(d_net, (None, None))[0]
                if kind == "free" and toggles == 0.0:
                    quiet[0] += 1
                    quiet[1] += total
            elif re.match(r"^(rebuffer|hold|split|wire|place|rsz|load_slew|max_length|input|output)\d*", instance) \
                    or cell.startswith("sg13g2_dlygate"):
                kind = "repair"
            else:
                kind = "logic"
            table[(unit, kind)][0] += 1
            table[(unit, kind)][1] += total * 1e3
    if missing:
        sys.exit(f"{len(missing)} registers of instances.tsv are not in the netlist, first {missing[0]}")

    kinds = ["free", "gated", "clock", "macro", "repair", "logic"]
    units = sorted({unit for unit, _ in table}, key=lambda u: -sum(table[(u, k)][1] for k in kinds))
    out = []
    out.append(f"# {rows} instances from {args.signoff}/power/instances.tsv")
    out.append(f"{'unit':34s}" + "".join(f"{k:>16s}" for k in kinds) + f"{'total mW':>10s}")
    totals = collections.defaultdict(lambda: [0, 0.0])
    for unit in units:
        line = f"{unit:34s}"
        row_total = 0.0
        for kind in kinds:
            count, power = table.get((unit, kind), (0, 0.0))
            totals[kind][0] += count
            totals[kind][1] += power
            row_total += power
            line += f"{power:9.3f} ({count:4d})" if count else f"{'':16s}"
        out.append(line + f"{row_total:10.3f}")
    line = f"{'total':34s}"
    for kind in kinds:
        line += f"{totals[kind][1]:9.3f} ({totals[kind][0]:4d})"
    out.append(line + f"{sum(v[1] for v in totals.values()):10.3f}")
    out.append("")
    out.append(f"free registers whose data input never toggles: {quiet[0]}, {quiet[1]*1e3:.3f} mW, "
               f"{(quiet[1]/quiet[0]*1e6 if quiet[0] else 0):.2f} uW each")
    out.append("")
    out.append(f"{'clock gate':70s}{'enable duty':>12s}{'registers':>10s}{'mW':>9s}")
    for gate in sorted(gates):
        duty = activity.get(gate + ".GATE")
        duty_text = f"{duty[1]:.4f}" if duty else "no activity"
        out.append(f"{gate:70s}{duty_text:>12s}{gates[gate][0]:10d}{gates[gate][1]*1e3:9.3f}")
    text = "\n".join(out) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    else:
        sys.stdout.write(text)
    if args.registers:
        with open(args.registers, "w") as handle:
            handle.write("kind\tregister\tbits\tmw\tuw_per_bit\td_toggles_per_cycle\tq_toggles_per_cycle\n")
            clock = activity.get("clk", (1.0, 0.5))[0] / 2.0
            for (kind, base), (count, power, d_rate, q_rate) in sorted(registers.items(), key=lambda item: -item[1][1]):
                handle.write(f"{kind}\t{base}\t{count}\t{power*1e3:.4f}\t{power/count*1e6:.2f}\t"
                             f"{d_rate/count/clock:.4f}\t{q_rate/count/clock:.4f}\n")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("unit\tkind\tcells\tmw\n")
            for (unit, kind), (count, power) in sorted(table.items()):
                handle.write(f"{unit}\t{kind}\t{count}\t{power:.4f}\n")


if __name__ == "__main__":
    main()
