#!/usr/bin/env python3
# ============================================================================
# scan_capture.py : stuck clock gate enables against scan capture
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402
from scan_shift import Unusable  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "scan_capture" / "scan_capture_tb.sv"
BENCH_TOP = "scan_capture_tb"

CHAINS = scan_shift.CHAINS
TILE = scan_shift.TILE

CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
MACRO = re.compile(r"^RM_IHPSG13")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

KINDS = ("register", "latch")


# ----------------------------------------------------------------------------
# Netlist names
# ----------------------------------------------------------------------------
def escaped(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def path_of(*names):
    return ".".join(["dut"] + [escaped(name) for name in names])


# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
def clock_gates(view):
    """Every clock gate of a module with its kind, found from the clock port
    back: an odd count of inversions makes a latch write gate."""
    module = view.module
    clock_ports = {module.canonical(port): port for port, kind in module.ports.items() if kind == "input"}
    gates = []
    for name in sorted(module.instances):
        master = module.instances[name][0]
        if not CLOCK_GATE.match(master):
            continue
        net = view.net_of(name, "CLK")
        inversions = 0
        passed = set()
        while net not in clock_ports:
            if net is None or net in passed or net not in view.driver:
                raise Unusable(f"{module.name}: clock of {name} reaches no input port")
            passed.add(net)
            driver, _ = view.driver[net]
            driver_master = module.instances[driver][0]
            if scan_shift.INVERTER.match(driver_master):
                inversions += 1
                net = view.net_of(driver, "A")
            elif scan_shift.BUFFER.match(driver_master):
                net = view.net_of(driver, "A")
            elif CLOCK_GATE.match(driver_master):
                net = view.net_of(driver, "CLK")
            else:
                raise Unusable(f"{module.name}: clock of {name} passes {driver_master} {driver}")
        if view.net_of(name, "GATE") is None:
            raise Unusable(f"{module.name}: {name} has no GATE net")
        gates.append((name, KINDS[inversions % 2], clock_ports[net]))
    if not gates:
        raise Unusable(f"{module.name}: no clock gate")
    return gates


def split_gate_pins(path, gates):
    """Give the GATE pin of every listed gate a wire of its own, so that a
    force on it leaves the other loads of the enable net alone."""
    text = path.read_text()
    index_of = {name: index for index, name in enumerate(gates)}
    declarations = []
    assignments = []

    def rewrite(match):
        name = scan_shift.identifier(match[2])
        if not CLOCK_GATE.match(match[1]) or name not in index_of:
            return match[0]
        statement = match[0]
        connection = re.search(r"\.GATE\((\\\S+\s|[^()\s]+)\s*\)", statement)
        if not connection:
            raise Unusable(f"{path}: {name} has no GATE connection")
        wire = f"capture_gate_{index_of[name]}"
        declarations.append(f" wire {wire};\n")
        net = connection[1].strip()
        if net.startswith("\\"):
            net += " "
        assignments.append(f" assign {wire} = {net};\n")
        index_of.pop(name)
        return statement[:connection.start(1)] + wire + statement[connection.end(1):]

    text = re.sub(r"(?m)^ (sg13g2_\w+) (\\\S+ |\S+)\s*\((?:\\\S+\s|[^;\\])*;", rewrite, text)
    if index_of:
        raise Unusable(f"{path}: gates not found in the text: {sorted(index_of)[:3]}")
    header = re.search(r"\bmodule\s+\S+\s*\([^;]*;\n", text)
    if header is None:
        raise Unusable(f"{path}: no module header")
    text = text[:header.end()] + "".join(declarations) + text[header.end():]
    text = re.sub(r"\bendmodule\b", lambda _: "".join(assignments) + "endmodule", text, count=1)
    path.write_text(text)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def chain_flops(module, outputs, sub_ports, tile_chains):
    """Flops of every chain in shift order, with the tiles passed."""
    view = scan_shift.Netview(module, outputs, sub_ports)
    faults = []
    flops = []
    tiles = []
    for index in range(CHAINS[module.name]):
        label = f"{module.name} chain {index}"
        _, _, _, passed, entered = scan_shift.trace_chain(
            view, module.canonical(f"scan_in[{index}]"), outputs, tile_chains, faults, label)
        flops += passed
        tiles += entered
    if faults:
        raise Unusable(faults[0])
    return view, flops, tiles


def check_lengths(traced, arguments):
    lengths = {index: length for index, (_, length, _) in traced.items()}
    if arguments.level == TILE:
        stated = scan_shift.report_lengths(arguments.report, r"^chain\s+(\d+)\s+(\d+)\s+flops")
    else:
        own = scan_shift.report_lengths(arguments.report, r"^chain\s+(\d+)\s+\S+\s+(\d+)\s+top flops")
        tile_stated = scan_shift.report_lengths(arguments.tile_report, r"^chain\s+(\d+)\s+(\d+)\s+flops")
        if sorted(tile_stated) != list(range(CHAINS[TILE])):
            raise Unusable(f"{arguments.tile_report}: chains {sorted(tile_stated)}")
        # Chain c runs through chain c mod 2 of tile c / 2.
        stated = {index: length + tile_stated[index % 2] for index, length in own.items()}
    for index in range(CHAINS[arguments.level]):
        if stated.get(index) != lengths.get(index):
            raise Unusable(f"chain {index}: {lengths.get(index)} flops traced, "
                           f"{stated.get(index)} in {arguments.report}")


# ----------------------------------------------------------------------------
# Expected misses
# ----------------------------------------------------------------------------
def read_expected(path, gate_names):
    if not path.exists():
        raise Unusable(f"{path} is missing")
    expected = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 2)
        if len(words) < 3 or words[1] not in ("0", "1"):
            raise Unusable(f"{path}:{number}: not 'instance value reason'")
        if words[0] not in gate_names:
            raise Unusable(f"{path}:{number}: {words[0]} is no clock gate of the level")
        if (words[0], int(words[1])) in expected:
            raise Unusable(f"{path}:{number}: {words[0]} stuck-at-{words[1]} is listed twice")
        expected[(words[0], int(words[1]))] = words[2]
    return expected


# ----------------------------------------------------------------------------
# Bench inputs
# ----------------------------------------------------------------------------
def write_setup(out, flop_paths, gates, macro_ports, arguments):
    (out / "capture_sizes.svh").write_text(
        f"localparam int FLOPS    = {len(flop_paths)};\n"
        f"localparam int GATES    = {len(gates)};\n"
        f"localparam int PATTERNS = {arguments.patterns};\n"
        f"localparam int CAPTURES = {arguments.captures};\n"
        f"localparam logic [63:0] SEED = 64'd{arguments.seed};\n")

    lines = ["task automatic hold_macro_outputs();"]
    lines += [f"  force {path}.{port} = 'x;" for path, port in macro_ports]
    lines += ["endtask", "", "task automatic force_load();"]
    lines += [f"  force {path}.SCD = load[{index}];" for index, path in enumerate(flop_paths)]
    lines += ["endtask", "", "task automatic release_load();"]
    lines += [f"  release {path}.SCD;" for path in flop_paths]
    lines += ["endtask", "", "task automatic read_state();"]
    lines += [f"  state[{index}] = {path}.Q;" for index, path in enumerate(flop_paths)]
    lines += ["endtask", "", "task automatic inject(int gate, bit value);", "  case (gate)"]
    for index in range(len(gates)):
        wire = f"dut.capture_gate_{index}"
        lines.append(f"    {index}: if (value) force {wire} = 1'b1; else force {wire} = 1'b0;")
    lines += ["  endcase", "endtask", "", "task automatic clear(int gate);", "  case (gate)"]
    lines += [f"    {index}: release dut.capture_gate_{index};" for index in range(len(gates))]
    lines += ["  endcase", "endtask", ""]
    for kind in KINDS:
        lines.append(f"task automatic sample_{kind}_enables(int capture);")
        for index, (_, gate_kind, _) in enumerate(gates):
            if gate_kind == kind:
                lines.append(f"  note_enable({index}, capture, dut.capture_gate_{index});")
        lines += ["endtask", ""]
    (out / "capture_access.svh").write_text("\n".join(lines))


def write_shard(folder, faults):
    folder.mkdir(parents=True, exist_ok=True)
    values = ", ".join(str(fault) for fault in faults)
    (folder / "capture_shard.svh").write_text(
        f"localparam int SHARD_FAULTS = {len(faults)};\n"
        f"localparam int FAULT_LIST [SHARD_FAULTS] = '{{{values}}};\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(commands, timeout):
    """Runs every command side by side; the first failure or the time-out
    stops them all."""
    running = []
    deadline = time.monotonic() + timeout
    try:
        for command, log in commands:
            with open(log, "w") as stream:
                try:
                    running.append((subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT), log))
                except OSError as error:
                    raise Unusable(f"the simulator can't be started: {error}")
        while running:
            for process, log in list(running):
                code = process.poll()
                if code is None:
                    continue
                running.remove((process, log))
                if code != 0:
                    raise Unusable(f"the simulation ended with exit {code}; see {log}")
            if time.monotonic() > deadline:
                raise Unusable(f"the simulation ran past {timeout} s")
            time.sleep(1)
    finally:
        for process, _ in running:
            process.kill()
            process.wait()


def read_shard(log, faults, flop_count, patterns, gate_count):
    """Detections, misses and enable counts of one shard's log."""
    detected = {}
    missed = {}
    enables = {}
    unknowns = []
    ended = False
    loads_checked = 0
    for line in log.splitlines():
        if not line.startswith("CAPTURE "):
            continue
        words = line.split()
        if words[1] == "BEGIN" and len(words) == 8:
            if [int(words[3]), int(words[5]), int(words[7])] != [len(faults), flop_count, patterns]:
                raise Unusable(f"the bench reports other sizes: {line}")
        elif words[1] == "DETECTED" and len(words) == 8:
            detected[int(words[2])] = (int(words[4]), words[6], int(words[7]))
        elif words[1] == "UNDETECTED" and len(words) == 7:
            missed[int(words[2])] = (int(words[4]), int(words[6]))
        elif words[1] == "ENABLE" and len(words) == 9:
            enables[int(words[2])] = (int(words[4]), int(words[6]), int(words[8]))
        elif words[1] == "LOAD" and len(words) == 6:
            if int(words[5]) != 0:
                raise Unusable(f"the load did not reach every flop: {line}")
            loads_checked += 1
        elif words[1] == "UNKNOWN" and len(words) == 8:
            unknowns.append((int(words[5]), int(words[7])))
        elif words[1] == "END" and len(words) == 2:
            ended = True
        else:
            raise Unusable(f"unread bench line: {line}")
    if not ended:
        raise Unusable("the bench ended without its last line")
    if loads_checked == 0:
        raise Unusable("the bench checked no load")
    if set(detected) | set(missed) != set(faults) or set(detected) & set(missed):
        raise Unusable("the bench did not account for every fault exactly once")
    if sorted(enables) != list(range(gate_count)):
        raise Unusable("the bench did not count every gate's enable")
    return detected, missed, enables, unknowns


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--tile-netlist", type=Path)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--tile-report", type=Path)
    parser.add_argument("--expected", type=Path, required=True, help="faults allowed to stay undetected")
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--captures", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="simulations run side by side")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for all simulations of the run")
    parser.add_argument("--spares", help="name pattern of spare scan flops, which join no chain")
    arguments = parser.parse_args()
    scan_shift.SPARES = arguments.spares
    out = arguments.out
    start = time.monotonic()

    try:
        if not arguments.simulator:
            raise Unusable("no simulator command (--simulator or SCAN_SIMULATOR)")
        if arguments.patterns < 1 or arguments.captures < 1 or arguments.jobs < 1:
            raise Unusable("patterns, captures and jobs must be at least 1")
        # The bench starts its generator at the seed XOR this value, which
        # must not be zero.
        if not 0 <= arguments.seed < 2 ** 64 or arguments.seed == 0x9E3779B97F4A7C15:
            raise Unusable(f"seed {arguments.seed} can't start the generator")
        kit = scan_shift.kit_paths()
        outputs = scan_shift.lef_outputs(kit["lefs"])
        netlists = [arguments.netlist]
        if arguments.level == "bdm_top":
            if arguments.tile_netlist is None or arguments.tile_report is None:
                raise Unusable("the top needs --tile-netlist and --tile-report")
            netlists.append(arguments.tile_netlist)
        modules = {}
        for path in netlists:
            modules.update(scan_shift.read_netlist(path))
        level = modules.get(arguments.level)
        if level is None:
            raise Unusable(f"{arguments.netlist}: no module {arguments.level}")

        # Chains, checked as the shift check checks them
        faults = []
        sub_ports = {}
        tile_chains = {}
        tile_flops = []
        if arguments.level == "bdm_top":
            tile = modules.get(TILE)
            if tile is None:
                raise Unusable(f"{arguments.tile_netlist}: no module {TILE}")
            traced, _ = scan_shift.trace_level(tile, outputs, {}, CHAINS[TILE], {}, faults)
            tile_chains = {index: chain for index, chain in traced.items() if chain[0] is not None}
            _, tile_flops, _ = chain_flops(tile, outputs, {}, {})
            sub_ports[TILE] = tile.ports
        traced, _ = scan_shift.trace_level(level, outputs, sub_ports, CHAINS[arguments.level], tile_chains, faults)
        if faults:
            raise Unusable(f"the chains are broken: {faults[0]}")
        check_lengths(traced, arguments)
        view, level_flops, entered = chain_flops(level, outputs, sub_ports, tile_chains)

        flop_paths = [path_of(name) for name in level_flops]
        flop_names = list(level_flops)
        tiles = sorted(name for name, (master, _) in level.instances.items() if master == TILE)
        if sorted({instance for instance, _ in entered}) != tiles:
            raise Unusable(f"the chains do not pass every one of the tiles {tiles}")
        if arguments.level == "bdm_top":
            for instance in tiles:
                flop_paths += [path_of(instance, name) for name in tile_flops]
                flop_names += [f"{instance}.{name}" for name in tile_flops]

        # Gates and macros
        gates = clock_gates(view)
        gate_names = [name for name, _, _ in gates]
        expected = read_expected(arguments.expected, set(gate_names))
        macro_ports = []
        holders = [(level, [])]
        if arguments.level == "bdm_top":
            holders += [(modules[TILE], [instance]) for instance in tiles]
        for module, prefix in holders:
            for name, (master, _) in sorted(module.instances.items()):
                if MACRO.match(master):
                    ports = sorted({re.sub(r"\[\d+\]$", "", pin) for pin in outputs[master]})
                    macro_ports += [(path_of(*prefix, name), port) for port in ports]

        # Simulated copies
        out.mkdir(parents=True, exist_ok=True)
        simulated = []
        for path in netlists:
            copy = out / f"{path.parent.name}_{path.stem}.capture.v"
            scan_shift.delay_flop_outputs(path, copy)
            if path == arguments.netlist:
                split_gate_pins(copy, gate_names)
            simulated.append(copy)
        write_setup(out, flop_paths, gates, macro_ports, arguments)
        for path in kit["models"]:
            if not path.exists():
                raise Unusable(f"{path} is missing")

        # Shards, each with every pattern of its own gates' faults
        jobs = min(arguments.jobs, len(gates))
        shards = [[fault for fault in range(2 * len(gates)) if fault // 2 % jobs == index] for index in range(jobs)]
        commands = []
        for index, shard in enumerate(shards):
            folder = out / f"shard_{index}"
            write_shard(folder, shard)
            files = ["+define+FUNCTIONAL", f"+incdir+{folder.resolve()}", f"+incdir+{out.resolve()}"]
            if arguments.level == "bdm_top":
                files.append("+define+CAPTURE_LEVEL_TOP")
            files += [str(path) for path in kit["models"]] + [str(path.resolve()) for path in simulated]
            files.append(str(BENCH))
            file_list = folder / "files.f"
            file_list.write_text("\n".join(files) + "\n")
            commands.append(([word.format(files=file_list, top=BENCH_TOP)
                              for word in shlex.split(arguments.simulator)], folder / "simulation.log"))
        simulate(commands, arguments.timeout)

        # Results
        detected = {}
        missed = {}
        enables = {}
        unknowns = []
        for (_, log), shard in zip(commands, shards):
            try:
                found, left, counted, unknown = read_shard(log.read_text(), shard, len(flop_paths),
                                                           arguments.patterns, len(gates))
            except Unusable as error:
                raise Unusable(f"{log}: {error}")
            detected.update(found)
            missed.update(left)
            for gate, counts in counted.items():
                if sum(counts) > sum(enables.get(gate, (0, 0, 0))):
                    enables[gate] = counts
            if len(unknown) > len(unknowns):
                unknowns = unknown
    except (Unusable, OSError, KeyError, ValueError) as error:
        print(f"SCAN CAPTURE ERROR {arguments.level}: {error}")
        return 2

    seconds = time.monotonic() - start
    lines, unlisted = write_report(out, arguments, gates, flop_names, detected, missed, enables, unknowns,
                                   expected, len(macro_ports), jobs, seconds)
    print("\n".join(lines))
    print(f"report: {out / 'report.txt'}")
    return 1 if unlisted else 0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def write_report(out, arguments, gates, flop_names, detected, missed, enables, unknowns, expected,
                 macro_port_count, jobs, seconds):
    """The report file, and the lines of it that go to the console."""
    gate_names = [name for name, _, _ in gates]
    unknown_flops = sum(flops for flops, _ in unknowns) / len(unknowns)
    unknown_outputs = sum(outputs for _, outputs in unknowns) / len(unknowns)
    clocks = sorted({clock for _, _, clock in gates})
    lines = [
        f"Scan capture of {arguments.level}: {arguments.netlist}",
        f"{arguments.patterns} patterns, seed {arguments.seed}, {arguments.captures} capture pulses, "
        f"{jobs} simulations, {seconds:.0f} s",
        f"{len(gates)} clock gates on {', '.join(clocks)}, "
        f"{len(flop_names)} chain flops loaded and unloaded, {macro_port_count} macro output ports held at X",
        f"fault-free runs: {unknown_flops:.1f} flops and {unknown_outputs:.1f} output samples at X "
        f"per pattern, over {len(unknowns)} patterns",
        "",
        f"  {'Kind':<10} {'Gates':>6} {'Faults':>7} {'Detected':>9} {'Undetected':>11}",
    ]
    total = [0, 0, 0, 0]
    for kind in KINDS:
        members = [index for index, (_, gate_kind, _) in enumerate(gates) if gate_kind == kind]
        faults = [2 * index + value for index in members for value in (0, 1)]
        row = [len(members), len(faults), sum(fault in detected for fault in faults),
               sum(fault in missed for fault in faults)]
        total = [a + b for a, b in zip(total, row)]
        lines.append(f"  {kind:<10} {row[0]:>6} {row[1]:>7} {row[2]:>9} {row[3]:>11}")
    lines.append(f"  {'all':<10} {total[0]:>6} {total[1]:>7} {total[2]:>9} {total[3]:>11}")

    # Misses
    width = max(len(name) for name in gate_names)
    lines += ["", "Undetected faults. Activated: patterns whose fault-free enable differed from the",
              "stuck value at a closing of the gate's latch. Enable: closings at 1, 0 and X.", "",
              f"  {'Gate':<{width}} {'Stuck':>5} {'Kind':<8} {'Patterns':>8} {'Activated':>9} "
              f"{'Enable 1/0/X':>16}  Expected"]
    unlisted = 0
    for fault in sorted(missed, key=lambda fault: (gate_names[fault // 2], fault % 2)):
        name, kind, _ = gates[fault // 2]
        value = fault % 2
        patterns, activated = missed[fault]
        counts = "/".join(str(count) for count in enables[fault // 2])
        reason = expected.get((name, value))
        if reason is None:
            unlisted += 1
        lines.append(f"  {name:<{width}} {value:>5} {kind:<8} {patterns:>8} {activated:>9} "
                     f"{counts:>16}  {reason or 'NOT LISTED'}")
    if not missed:
        lines.append("  none")
    stale = sorted(key for key in expected if 2 * gate_names.index(key[0]) + key[1] in detected)
    if stale:
        lines += ["", "Listed faults that were detected"]
        lines += [f"  {name} stuck-at-{value}" for name, value in stale]

    verdict = "FAIL" if unlisted else "PASS"
    summary = (f"SCAN CAPTURE {verdict} {arguments.level}: {total[2]} of {total[1]} faults detected, "
               f"{total[3]} undetected, {unlisted} of them not listed")
    detections = ["", "Detections"]
    for fault in sorted(detected, key=lambda fault: (gate_names[fault // 2], fault % 2)):
        pattern, where, position = detected[fault]
        place = flop_names[position] if where == "flop" else f"bit {position}"
        detections.append(f"  {gate_names[fault // 2]} stuck-at-{fault % 2}: pattern {pattern}, {where} {place}")
    (out / "report.txt").write_text("\n".join(lines + detections + ["", summary]) + "\n")
    return lines + ["", summary], unlisted


if __name__ == "__main__":
    sys.exit(main())
