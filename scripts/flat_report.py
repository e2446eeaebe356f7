#!/usr/bin/env python3
# ============================================================================
# flat_report.py : flat timing and tile port budgets, judged
# ============================================================================
"""Usage: flat_report.py --flat-dir DIR --sessions func_slow ... --budgets TOML --top-def DEF

Reads the session folders that flow/flat_timing.tcl writes, prints the
report, and ends with FLAT TIMING PASS or FLAT TIMING FAIL. Exits 1 on a
fail, a missing or incomplete session, or a line it can't read.
"""

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

PORT_COLUMNS = ["instance", "port", "direction", "check", "status", "outside_ns", "transition",
                "launch", "capture", "slack_ns", "startpoint", "endpoint", "boundary", "uncertainty_ns"]

STATUSES = {"timed", "unused", "clock", "constant", "untimed", "unreadable"}


class Judge:
    def __init__(self):
        self.faults = []
        self.lines = []

    def fail(self, text):
        self.faults.append(text)

    def say(self, text=""):
        self.lines.append(text)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def port_budgets(path, modes, judge):
    """{mode: {"input": (min, max), "output": (min, max), "ports": [(pattern, entry)]}} from the '*' entry of
    each mode, with the named entries ahead of it, which bind their ports first."""
    if not path.is_file():
        judge.fail(f"missing input: {path}")
        return {}
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    budgets = {}
    for mode in modes:
        named = []
        for entry in entries:
            if mode not in entry.get("modes", [mode]):
                continue
            if entry.get("name") != "*":
                named.append((entry["name"], entry))
                continue
            if "input_ns" not in entry or "output_ns" not in entry:
                continue
            budgets[mode] = {"input": tuple(entry["input_ns"]), "output": tuple(entry["output_ns"]), "ports": named}
            break
        if mode not in budgets:
            judge.fail(f"{path}: no port budget for mode {mode}")
    return budgets


def tile_placements(path, master, judge):
    """{instance: orientation} of every instance of the master in the DEF."""
    if not path.is_file():
        judge.fail(f"missing input: {path}")
        return {}
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{master}\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\w+)")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found[match.group(1)] = ORIENTATIONS.get(match.group(2), match.group(2))
    if not found:
        judge.fail(f"{path}: no placed {master}")
    return found


def read_session(folder, judge):
    """The session's facts and port rows, or None where it is missing or incomplete."""
    facts_path = folder / "session.tsv"
    ports_path = folder / "ports.tsv"
    for path in (facts_path, ports_path):
        if not path.is_file():
            judge.fail(f"missing session output: {path}")
            return None
    facts = {}
    for line in facts_path.read_text().splitlines():
        fields = line.split("\t")
        facts.setdefault(fields[0], []).append(fields[1:])
    if facts.get("end") != [["complete"]] or len(facts.get("mode", [])) != 1:
        judge.fail(f"{facts_path}: the session did not complete")
        return None

    rows = []
    lines = ports_path.read_text().splitlines()
    if not lines or lines[0].split("\t") != PORT_COLUMNS:
        judge.fail(f"{ports_path}: unexpected header")
        return None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(PORT_COLUMNS) or fields[4] not in STATUSES:
            judge.fail(f"{ports_path}:{number}: unreadable line")
            continue
        row = dict(zip(PORT_COLUMNS, fields))
        if row["status"] == "timed":
            try:
                row["outside"] = float(row["outside_ns"])
            except ValueError:
                judge.fail(f"{ports_path}:{number}: no figure in a timed line")
                continue
        rows.append(row)
    return facts, rows


def number(facts, key, judge, where, index=0):
    try:
        return float(facts[key][index][-1])
    except (KeyError, IndexError, ValueError):
        judge.fail(f"{where}: no figure for {key}")
        return None


# ----------------------------------------------------------------------------
# Budget arithmetic
# ----------------------------------------------------------------------------
def worst_rows(rows):
    """{(instance, port, check): row}, the largest share for setup and the smallest for hold."""
    worst = {}
    for row in rows:
        if row["status"] != "timed":
            continue
        key = (row["instance"], row["port"], row["check"])
        held = worst.get(key)
        if held is None:
            worst[key] = row
        elif row["check"] == "setup" and row["outside"] > held["outside"]:
            worst[key] = row
        elif row["check"] == "hold" and row["outside"] < held["outside"]:
            worst[key] = row
    return worst


def limits(row, budget):
    """(min, max) of the row's port: its first named entry with that direction, else the '*' entry."""
    key = f"{row['direction']}_ns"
    for pattern, entry in budget.get("ports", []):
        if key in entry and fnmatch.fnmatchcase(row["port"], pattern):
            return tuple(entry[key])
    return budget[row["direction"]]


def margin(row, budget):
    low, high = limits(row, budget)
    return high - row["outside"] if row["check"] == "setup" else row["outside"] - low


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def format_ns(value):
    return "-" if value is None else f"{value:8.3f}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions and the tile port budgets.")
    parser.add_argument("--flat-dir", required=True, type=Path)
    parser.add_argument("--sessions", required=True, nargs="+", help="MODE_CORNER folder names")
    parser.add_argument("--budgets", required=True, type=Path, help="the tile's sign-off configuration")
    parser.add_argument("--top-def", required=True, type=Path)
    parser.add_argument("--tile-master", default="bdm_tile")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--period", action="append", default=[], metavar="MODE=NS",
                        help="the clk period that every session of the mode must have timed")
    arguments = parser.parse_args()

    required = {}
    for item in arguments.period:
        mode, _, value = item.partition("=")
        try:
            required[mode] = float(value)
        except ValueError:
            parser.error(f"--period {item}: give MODE=NS")

    judge = Judge()
    placements = tile_placements(arguments.top_def, arguments.tile_master, judge)

    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    judge.say(f"Flat timing of the top with {len(placements)} tiles as netlists, repository at {commit}")
    judge.say(f"Port budgets from {arguments.budgets}, placements from {arguments.top_def}")

    sessions = {}
    for name in arguments.sessions:
        read = read_session(arguments.flat_dir / name, judge)
        if read is not None:
            sessions[name] = read
    mode_of = {name: facts["mode"][0][0] for name, (facts, _) in sessions.items() if "mode" in facts}
    modes = list(dict.fromkeys(mode_of.values()))
    budgets = port_budgets(arguments.budgets, modes, judge)

    # Inputs of the sessions
    inputs = {}
    for name, (facts, _) in sessions.items():
        for fields in facts.get("input", []):
            inputs[fields[0]] = fields
    if inputs:
        judge.say()
        judge.say("1. Inputs")
        judge.say()
        judge.say(f"   {'file':64} {'bytes':>10}  written (UTC)")
        for path, fields in sorted(inputs.items()):
            judge.say(f"   {path:64} {fields[1]:>10}  {fields[2]}")

    # Clock period where one is required
    if required:
        judge.say()
        judge.say("   Clock period of each session, ns")
        judge.say()
        judge.say(f"   {'session':12} {'clk period':>10} {'required':>9}")
        for name, (facts, _) in sessions.items():
            period = number(facts, "period", judge, arguments.flat_dir / name / "session.tsv")
            wanted = required.get(mode_of.get(name))
            judge.say(f"   {name:12} {format_ns(period):>10} {format_ns(wanted):>9}")
            if period is not None and wanted is not None and abs(period - wanted) > 0.0005:
                judge.fail(f"{name}: clk period {period:.3f} ns, where {mode_of[name]} mode requires {wanted:g} ns")
        for mode in required:
            if mode not in modes:
                judge.fail(f"no session of {mode} mode, whose clk period is required")

    # Whole design
    judge.say()
    judge.say("2. Slack of the whole design, ns")
    judge.say()
    judge.say(f"   {'session':12} {'setup WNS':>9} {'setup TNS':>9} {'hold WNS':>9} {'hold TNS':>9}  "
              f"{'tile setup':>10} {'tile hold':>9}  unannotated")
    for name, (facts, _) in sessions.items():
        where = arguments.flat_dir / name / "session.tsv"
        figures = [number(facts, key, judge, where) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")]
        tile_setup = [float(f[1]) for f in facts.get("tile_setup_wns", []) if f[1] != "none"]
        tile_hold = [float(f[1]) for f in facts.get("tile_hold_wns", []) if f[1] != "none"]
        unannotated = number(facts, "unannotated_loaded", judge, where)
        judge.say(f"   {name:12} " + " ".join(format_ns(value).rjust(9) for value in figures) + "  "
                  f"{format_ns(min(tile_setup) if tile_setup else None):>10} "
                  f"{format_ns(min(tile_hold) if tile_hold else None):>9}  {unannotated if unannotated is None else int(unannotated)}")
        if figures[0] is not None and figures[0] < 0:
            judge.fail(f"{name}: setup WNS {figures[0]:.3f} ns")
        if figures[2] is not None and figures[2] < 0:
            judge.fail(f"{name}: hold WNS {figures[2]:.3f} ns")
        if unannotated:
            judge.fail(f"{name}: {int(unannotated)} loaded nets without parasitics")
        for key in ("unresolved_annotation", "unmeasured_registers"):
            value = number(facts, key, judge, where)
            if value:
                judge.fail(f"{name}: {key.replace('_', ' ')} {int(value)}")
        instances = facts.get("tiles", [[]])[0]
        if sorted(instances) != sorted(placements):
            judge.fail(f"{name}: tiles {' '.join(instances)} in the netlist, "
                       f"{' '.join(sorted(placements))} in the layout")
    judge.say()
    judge.say("   The tile columns give the worst endpoint inside any tile.")

    # Clock arrival
    judge.say()
    judge.say("3. Mean clock arrival at the registers, ns")
    judge.say()
    owners = ["top"] + sorted(placements)
    judge.say(f"   {'session':12} " + " ".join(f"{owner:>9}" for owner in owners))
    for name, (facts, _) in sessions.items():
        means = {fields[0]: float(fields[1]) for fields in facts.get("mean_arrival", [])}
        judge.say(f"   {name:12} " + " ".join(format_ns(means.get(owner)).rjust(9) for owner in owners))

    # Budgets by instance
    section = 4
    for mode in modes:
        if mode not in budgets:
            continue
        budget = budgets[mode]
        mode_sessions = [name for name in sessions if mode_of.get(name) == mode]
        if not mode_sessions:
            continue
        worst = {}
        for name in mode_sessions:
            for key, row in worst_rows(sessions[name][1]).items():
                row = dict(row, session=name)
                held = worst.get(key)
                if held is None or margin(row, budget) < margin(held, budget):
                    worst[key] = row

        judge.say()
        judge.say(f"{section}. Outside share of the tile ports, {mode} mode, ns")
        section += 1
        judge.say()
        judge.say(f"   Budget: inputs {budget['input'][0]} to {budget['input'][1]}, "
                  f"outputs {budget['output'][0]} to {budget['output'][1]}, from the mean clock arrival "
                  f"at the tile's registers; the worst of {', '.join(mode_sessions)}.")
        for pattern, entry in budget["ports"]:
            shares = ", ".join(f"{key[:-3]}s {entry[key][0]} to {entry[key][1]}"
                               for key in ("input_ns", "output_ns") if key in entry)
            judge.say(f"   {pattern}: {shares}. Margins count from these.")
        judge.say()
        judge.say(f"   {'instance':9} {'place':5} {'in setup':>9} {'in hold':>9} {'out setup':>9} {'out hold':>9}  worst port")
        for instance in sorted(placements):
            cells = {}
            tightest = None
            for direction in ("input", "output"):
                for check in ("setup", "hold"):
                    rows = [row for key, row in worst.items()
                            if key[0] == instance and key[2] == check and row["direction"] == direction]
                    if not rows:
                        cells[direction, check] = None
                        continue
                    row = min(rows, key=lambda item: margin(item, budget))
                    cells[direction, check] = row["outside"]
                    if tightest is None or margin(row, budget) < margin(tightest, budget):
                        tightest = row
            text = " ".join(format_ns(cells[d, c]).rjust(9) for d in ("input", "output") for c in ("setup", "hold"))
            note = "" if tightest is None else \
                f"{tightest['port']} {tightest['check']} ({tightest['session']}, margin {margin(tightest, budget):.3f})"
            judge.say(f"   {instance:9} {placements.get(instance, '?'):5} {text}  {note}")

        # Budgets by port group
        judge.say()
        judge.say(f"   By port group, worst over the instances:")
        judge.say()
        judge.say(f"   {'group':16} {'dir':3} {'ports':>5} {'setup':>8} {'hold':>8}  {'margin':>7}  worst at")
        groups = {}
        for key, row in worst.items():
            groups.setdefault((group_of(key[1]), row["direction"]), []).append(row)
        for (group, direction), rows in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
            setup = [row for row in rows if row["check"] == "setup"]
            hold = [row for row in rows if row["check"] == "hold"]
            ports = len({row["port"] for row in rows})
            tightest = min(rows, key=lambda item: margin(item, budget))
            judge.say(f"   {group:16} {direction[:3]:3} {ports:5d} "
                      f"{format_ns(max(row['outside'] for row in setup) if setup else None)} "
                      f"{format_ns(min(row['outside'] for row in hold) if hold else None)}  "
                      f"{margin(tightest, budget):7.3f}  {tightest['instance']} {tightest['port']} "
                      f"{tightest['check']} {tightest['session']}")

        # Faults and ports with no path
        for key, row in sorted(worst.items()):
            if margin(row, budget) < 0:
                low, high = limits(row, budget)
                limit = high if row["check"] == "setup" else low
                judge.fail(f"{row['session']}: {key[0]}/{key[1]} {row['check']} outside share "
                           f"{row['outside']:.3f} ns against {limit} ns")
        for name in mode_sessions:
            rows = sessions[name][1]
            for instance, port in sorted({(row["instance"], row["port"]) for row in rows}):
                checks = {row["check"] for row in rows if row["instance"] == instance and row["port"] == port}
                if checks != {"setup", "hold"}:
                    judge.fail(f"{name}: {instance}/{port} lacks a {' '.join({'setup', 'hold'} - checks)} line")
            ports_by_instance = {}
            for row in rows:
                ports_by_instance.setdefault(row["instance"], set()).add(row["port"])
            port_sets = {frozenset(ports) for ports in ports_by_instance.values()}
            if len(port_sets) > 1:
                judge.fail(f"{name}: the tile instances show different ports")
            if sorted(ports_by_instance) != sorted(placements):
                judge.fail(f"{name}: port lines for {' '.join(sorted(ports_by_instance))}, "
                           f"tiles placed {' '.join(sorted(placements))}")
            for row in rows:
                if row["status"] in ("untimed", "unreadable"):
                    judge.fail(f"{name}: {row['instance']}/{row['port']} {row['check']} is {row['status']}")

        judge.say()
        judge.say("   Ports that no path crosses:")
        judge.say()
        for name in mode_sessions:
            untimed = {}
            for row in sessions[name][1]:
                if row["status"] != "timed" and row["check"] == "setup":
                    untimed.setdefault((row["status"], row["port"]), []).append(row["instance"])
            for (status, port), instances in sorted(untimed.items()):
                where = "all" if sorted(instances) == sorted(placements) else " ".join(sorted(instances))
                judge.say(f"   {name:12} {status:10} {port:20} {where}")

    # Path reports, where the sessions wrote them
    written = {name: facts["path_report"] for name, (facts, _) in sessions.items() if "path_report" in facts}
    if written:
        judge.say()
        judge.say(f"{section}. Path reports")
        section += 1
        judge.say()
        judge.say(f"   {'session':12} {'report':7} {'sections':>8} {'no path':>7}  groups with no path")
        for name, reports in written.items():
            missing = {}
            for fields in sessions[name][0].get("path_missing", []):
                missing.setdefault(fields[0], []).append(f"{fields[1]} {fields[2]}")
            for fields in reports:
                if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                    judge.fail(f"{name}: unreadable path report line {' '.join(fields)}")
                    continue
                report, count, empty = fields[0], int(fields[1]), int(fields[2])
                judge.say(f"   {name:12} {report:7} {count:8d} {empty:7d}  {', '.join(missing.get(report, []))}")
                if report == "clocks" and empty:
                    judge.fail(f"{name}: {empty} clock sections without a path")
            if {fields[0] for fields in reports} != {"clocks", "ports"}:
                judge.fail(f"{name}: path reports incomplete")

    # Verdict
    judge.say()
    if judge.faults:
        judge.say(f"{section}. Faults")
        judge.say()
        for fault in judge.faults:
            judge.say(f"   {fault}")
        judge.say()
        verdict = f"FLAT TIMING FAIL {len(judge.faults)} faults: {judge.faults[0]}"
    else:
        verdict = "FLAT TIMING PASS"
    judge.say(verdict)

    text = "\n".join(judge.lines) + "\n"
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    sys.stdout.write(text)
    return 1 if judge.faults else 0


if __name__ == "__main__":
    sys.exit(main())
