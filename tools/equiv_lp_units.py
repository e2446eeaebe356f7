#!/usr/bin/env python3
# ============================================================================
# equiv_lp_units.py : release 2.1 units against 1.2, gates open
# ============================================================================
"""Usage: equiv_lp_units.py --out DIR --lib LIB.. --level LEVEL BASE.f LP.f..
                         --unit LEVEL:MODULE.. [--blackbox MODULE:BOX]..
                         [--control-rule-off MODULE].. [--patch FILE]

Exits 0 when every unit is proved, 1 when a unit differs, 2 when a unit is
not proved or the run could not be set up.
"""

import argparse
import hashlib
import json
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

OPEN_GATE = """\
module bdm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
"""

CLOCK_NAMES = ("clk", "aclk")

JOB = """\
input_paths:
  - ['in/{reference}', 'in/{reference}.boxes']
  - ['in/{netlist}', 'in/{reference}.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libraries}]

registers: paired
golden_x: free
coarse_cells: true
fine_cells: both
clock: [{clocks}]
control_rule: {control_rule}

hints: ['in/stages']
threads: {threads}
budget_wall_s: {wall}

report_json: {name}.json
log_file: {name}.log
"""


class SetupError(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as file:
        try:
            return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def read_list(path):
    files = Path(path).read_text().split()
    if not files:
        raise SystemExit("equiv_lp_units: no sources in %s" % path)
    return files


# The kit's clock gate gives way to the pass-through model on both sides.
def with_open_gate(files, model):
    kept = [name for name in files if Path(name).name != "bdm_clock_gate.sv"]
    if len(kept) != len(files) - 1:
        raise SystemExit("equiv_lp_units: bdm_clock_gate.sv is not among the sources exactly once")
    return kept + [str(model)]


def ports(args, top, files, json_path, log):
    status = run([args.synth, "ports", "--top", top, "-o", str(json_path)] + files, log)
    if status != 0:
        raise SetupError("port list of %s failed (see %s)" % (top, log))
    module = json.loads(json_path.read_text())["modules"][top]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in module.items()}


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
def leg_result(status):
    if status is None:
        return "time-out"
    if status == 0:
        return "proved"
    if status == 1:
        return "differs"
    if status == 2:
        return "undecided"
    return "refused (exit %d)" % status


def reason(json_path):
    try:
        return json.loads(json_path.read_text()).get("why", "")
    except (OSError, ValueError):
        return ""


# ----------------------------------------------------------------------------
# One unit
# ----------------------------------------------------------------------------
def check_unit(args, level, top, boxes, sources, deadline):
    folder = Path(args.out, top).resolve()
    inputs = folder / "in"
    subprocess.run(["rm", "-rf", str(folder)], check=True)
    inputs.mkdir(parents=True)
    base_files, lp_files = sources[level]
    notes = []
    box_flags = [flag for box in boxes for flag in ("--blackbox", box)]
    lib_flags = [flag for lib in args.lib for flag in ("--lib", lib)]

    # Ports of both releases
    base_ports = ports(args, top, base_files, folder / "base_ports.json", folder / "base_ports.log")
    lp_ports = ports(args, top, lp_files, folder / "lp_ports.json", folder / "lp_ports.log")
    for name, port in base_ports.items():
        if lp_ports.get(name) != port:
            raise SetupError("port %s of 1.2 is not the same in 2.1" % name)
    added_inputs = [name for name, (way, _) in lp_ports.items() if name not in base_ports and way == "input"]
    added_outputs = [name for name, (way, _) in lp_ports.items() if name not in base_ports and way == "output"]
    if len(added_inputs) + len(added_outputs) != len(lp_ports) - len(base_ports):
        raise SetupError("2.1 adds a port that is neither input nor output")
    if added_inputs:
        notes.append("2.1 inputs unread: " + " ".join(added_inputs))
    if added_outputs:
        notes.append("2.1 outputs off the comparison: " + " ".join(added_outputs))
    clocks = [name for name in CLOCK_NAMES if name in base_ports]
    rule_off = top in args.control_rule_off or len(clocks) > 1

    # References of both releases
    removed = [flag for name in added_outputs for flag in ("--remove-port", name)]
    for side, files, extra in (("base", base_files, []), ("lp", lp_files, removed)):
        status = run([args.synth, "ref", "--top", top] + box_flags + extra + lib_flags
                     + ["--findings", str(inputs / (side + ".findings")), "-o", str(inputs / (side + ".v"))] + files,
                     folder / (side + "_ref.log"))
        if status != 0:
            raise SetupError("reference of %s failed (see %s_ref.log)" % ({"base": "1.2", "lp": "2.1"}[side], side))

    # Netlist of the 2.1 unit
    status = run([args.synth, str(HERE / "equiv_lp_synth.tcl"), top, str(folder / "bridge.gates.v"), str(inputs / "stages"),
                  str(args.threads), " ".join(boxes), " ".join(args.lib)] + lp_files,
                 folder / "synth.log")
    if status != 0:
        raise SetupError("synthesis of the 2.1 unit failed (see synth.log)")

    # The 2.1 outputs leave both netlist copies, the 2.1 inputs only the copy
    # held against 1.2. The edit fails if any cell still reads such an input.
    edit = [sys.executable, str(HERE / "netlist_edit.py")]
    status = run(edit + [str(folder / "bridge.gates.v"), str(inputs / "net_lp.v")]
                 + [flag for name in added_outputs for flag in ("--remove-port", name)], folder / "edit_lp.log")
    if status != 0:
        raise SetupError("2.1 outputs could not be taken off the netlist (see edit_lp.log)")
    status = run(edit + [str(inputs / "net_lp.v"), str(inputs / "net_base.v")]
                 + [flag for name in added_inputs for flag in ("--remove-port", name)], folder / "edit_base.log")
    if status != 0:
        raise SetupError("a 2.1 input is still read with the gates open (see edit_base.log)")

    # Two proofs: 2.1 RTL against the netlist, then 1.2 RTL against it
    libraries = ", ".join("'%s'" % lib for lib in args.lib)
    legs = {}
    for name, reference, netlist in (("lp", "lp.v", "net_lp.v"), ("base", "base.v", "net_base.v")):
        budget = round(deadline - time.monotonic())
        if budget < 10:
            legs[name] = ("time-out", 0)
            continue
        job = JOB.format(reference=reference, netlist=netlist, top=top, libraries=libraries,
                         clocks=", ".join("'%s'" % clock for clock in clocks),
                         control_rule="off" if rule_off else "on",
                         threads=args.threads, wall=budget, name=name)
        (folder / ("job_%s.yaml" % name)).write_text(job)
        start = time.monotonic()
        status = run([args.equiv, "--config", "job_%s.yaml" % name], folder / ("%s.out" % name),
                     cwd=folder, timeout=budget + 60)
        legs[name] = (leg_result(status), round(time.monotonic() - start))
    if rule_off:
        notes.append("control rule off")

    lp, base = legs["lp"], legs["base"]
    timing = "2.1 %s in %d s, 1.2 %s in %d s" % (lp[0], lp[1], base[0], base[1])
    if lp[0] == "proved" and base[0] == "proved":
        return "proved", timing, notes
    if lp[0] != "proved":
        notes.insert(0, "netlist against 2.1: " + (reason(folder / "lp.json") or lp[0]))
        return "not proved", timing, notes
    notes.insert(0, "netlist against 1.2: " + (reason(folder / "base.json") or base[0]))
    return ("differs" if base[0] == "differs" else "not proved"), timing, notes


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "BASE.f", "LP.f"))
    parser.add_argument("--unit", action="append", required=True, metavar="LEVEL:MODULE")
    parser.add_argument("--blackbox", action="append", default=[], metavar="MODULE:BOX")
    parser.add_argument("--patch")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("--control-rule-off", action="append", default=[], metavar="MODULE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=300)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    model = (out / "model").resolve()
    model.mkdir(exist_ok=True)
    (model / "bdm_clock_gate.sv").write_text(OPEN_GATE)

    sources = {}
    for level, base, lp in args.level:
        sources[level] = (with_open_gate(read_list(base), model / "bdm_clock_gate.sv"),
                          with_open_gate(read_list(lp), model / "bdm_clock_gate.sv"))

    lines = []
    verdicts = []
    for entry in args.unit:
        level, _, top = entry.partition(":")
        if level not in sources or not top:
            raise SystemExit("equiv_lp_units: no sources for unit %s" % entry)
        boxes = [box.partition(":")[2] for box in args.blackbox if box.partition(":")[0] == top]
        start = time.monotonic()
        try:
            verdict, timing, notes = check_unit(args, level, top, boxes, sources, start + args.wall)
        except SetupError as error:
            verdict, timing, notes = "not proved", "not run", [str(error)]
        if boxes:
            notes.append("boxes: " + " ".join(boxes))
        line = "%-20s %-11s %4d s  %s" % (top, verdict, time.monotonic() - start, "; ".join([timing] + notes))
        print(line, flush=True)
        lines.append(line)
        verdicts.append(verdict)

    header = [
        "Release 2.1 units against release 1.2, every clock gate a pass-through (gclk = clk) on both sides.",
        "Each unit: 2.1 RTL and 1.2 RTL each against one netlist of the 2.1 unit, registers paired by name.",
        "Only exit 0 of both proofs is proved. Budget %d s a unit, %d threads." % (args.wall, args.threads),
    ]
    if args.patch:
        digest = hashlib.sha256(Path(args.patch).read_bytes()).hexdigest()
        header.append("Patch %s, sha256 %s." % (args.patch, digest))
    header += [
        "",
        "%-20s %-11s %6s  %s" % ("unit", "verdict", "time", "details"),
    ]
    (out / "report.txt").write_text("\n".join(header + lines) + "\n")

    if "differs" in verdicts:
        return 1
    if any(verdict != "proved" for verdict in verdicts):
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
