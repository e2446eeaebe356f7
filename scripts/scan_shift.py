#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation of a netlist
# ============================================================================
"""Usage: scan_shift.py LEVEL --netlist N.v [--tile-netlist T.v] --out DIR
                      [--report R.rpt] [--tile-report T.rpt] --simulator CMD

CMD is the simulator's command line with {files} for the file list and {top}
for the bench's module. Exits 1 on a faulty chain, 2 when an input is missing
or the simulation can't be run or read.
"""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"

CHAINS = {"bdm_tile": 2, "bdm_top": 8}
TILE = "bdm_tile"

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SPARES = None
PLAIN_FLOP = re.compile(r"^sg13g2_df")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"^sg13g2_inv")
LOCKUP = re.compile(r"^sg13g2_dll")

# Clock-to-output delay given to every flop in the simulated copy
CLOCK_TO_Q_NS = 1


class Unusable(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
def kit_paths():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    sram = pdk / "sg13g2_sram"
    return {
        "lefs": [flow / "lef" / "sg13g2_stdcell.lef",
                 sram / "lef" / "RM_IHPSG13_2P_256x16_c2_bm_bist.lef",
                 sram / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"],
        "models": [pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
                   pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
                   sram / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                   sram / "verilog" / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
                   sram / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"],
    }


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        if not path.exists():
            raise Unusable(f"{path} is missing")
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs[master] = set()
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                outputs[master].add(pin)
    return outputs


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.alias = {}

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in split_top_level(expression[1:-1]) for bit in self.bits(part)]
        name = identifier(expression)
        if name in self.vectors and not expression.startswith("\\"):
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    if not path.exists():
        raise Unusable(f"{path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)endmodule", text, re.S):
        module = Module(body[1])
        statements = re.findall(r"((?:\\\S+\s|[^;\\])+);", body[2])
        for statement in statements[1:]:
            statement = statement.strip()
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in split_top_level(names):
                    name = identifier(name)
                    if high is not None:
                        module.vectors[name] = (int(high), int(low))
                    if kind != "wire":
                        for bit in module.bits(name):
                            module.ports[bit] = kind
                continue
            assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assignment:
                left, right = module.bits(assignment[1]), module.bits(assignment[2])
                for target, source in zip(left, right):
                    if target != source:
                        module.alias[target] = source
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise Unusable(f"{path}: unread statement in {module.name}: {statement[:80]}")
            master, name, connections = instance[1], identifier(instance[2]), instance[3]
            pins = {}
            for connection in split_top_level(connections):
                pin = re.match(r"^\.(\S+?)\s*\((.*)\)$", connection, re.S)
                if not pin:
                    raise Unusable(f"{path}: unread connection of {name}: {connection[:80]}")
                pins[pin[1]] = pin[2]
            module.instances[name] = (master, pins)
        modules[module.name] = module
    if not modules:
        raise Unusable(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Netview:
    """Loads and drivers of one module, with every pin bit on its canonical net."""

    def __init__(self, module, outputs, sub_ports):
        self.module = module
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in module.instances.items():
            if master in outputs:
                master_outputs = outputs[master]
            elif master in sub_ports:
                master_outputs = {pin for pin, kind in sub_ports[master].items() if kind == "output"}
            else:
                raise Unusable(f"{module.name}: no view of {master} (instance {name})")
            for pin, expression in pins.items():
                bits = module.bits(expression)
                pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits, bits):
                    net = module.canonical(net)
                    if pin_bit in master_outputs or re.sub(r"\[\d+\]$", "", pin_bit) in master_outputs:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.port_of = {}
        for port, kind in module.ports.items():
            if kind == "output":
                self.port_of.setdefault(module.canonical(port), []).append(port)

    def net_of(self, instance, pin):
        master, pins = self.module.instances[instance]
        for name, expression in pins.items():
            bits = self.module.bits(expression)
            pin_bits = [name] if len(bits) == 1 else [f"{name}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for pin_bit, net in zip(pin_bits, bits):
                if pin_bit == pin:
                    return self.module.canonical(net)
        return None


def next_stops(view, net, outputs):
    """Scan inputs, tile scan pins and scan output ports reached from a net
    through buffers, inverters and lockup latches, with the inversion count."""
    stops = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in view.port_of.get(current, ()):
            if port.startswith("scan_out["):
                stops.append(("port", port, inversions))
        for instance, pin in view.loads.get(current, ()):
            master = view.module.instances[instance][0]
            if SCAN_FLOP.match(master) and pin == "SCD":
                stops.append(("flop", instance, inversions))
            elif master == TILE and pin.startswith("scan_in["):
                stops.append(("tile", (instance, pin), inversions))
            elif BUFFER.match(master) or INVERTER.match(master) or (LOCKUP.match(master) and pin == "D"):
                flip = 1 if INVERTER.match(master) else 0
                for output in sorted(outputs.get(master, ())):
                    following = view.net_of(instance, output)
                    if following is not None:
                        frontier.append((following, inversions + flip))
    return stops


def trace_chain(view, start_net, outputs, tile_chains, faults, label):
    """Walk one chain from a net to a scan_out port; returns the port, the
    flop count, the inversion parity and the flops passed."""
    length = 0
    inversions = 0
    flops = []
    tiles = []
    net = start_net
    for _ in range(1_000_000):
        stops = next_stops(view, net, outputs)
        if not stops:
            faults.append(f"{label}: ends after {length} flops on a net that reaches no scan input or scan output")
            return None, length, inversions, flops, tiles
        if len(stops) > 1:
            names = ", ".join(str(stop[1]) for stop in stops[:4])
            faults.append(f"{label}: forks after {length} flops into {names}")
            return None, length, inversions, flops, tiles
        kind, target, flips = stops[0]
        inversions += flips
        if kind == "port":
            return target, length, inversions % 2, flops, tiles
        if kind == "flop":
            length += 1
            flops.append(target)
            net = view.net_of(target, "Q")
            if net is None:
                faults.append(f"{label}: flop {target} has no Q net")
                return None, length, inversions, flops, tiles
            continue
        instance, pin = target
        entry = int(re.search(r"\[(\d+)\]", pin)[1])
        if entry not in tile_chains:
            faults.append(f"{label}: enters {instance}/{pin}, which has no traced chain")
            return None, length, inversions, flops, tiles
        exit_port, tile_length, tile_inversion = tile_chains[entry]
        length += tile_length
        inversions += tile_inversion
        tiles.append((instance, entry))
        net = view.net_of(instance, exit_port)
        if net is None:
            faults.append(f"{label}: {instance}/{exit_port} is not connected")
            return None, length, inversions, flops, tiles
    faults.append(f"{label}: does not end")
    return None, length, inversions, flops, tiles


def trace_level(module, outputs, sub_ports, chain_count, tile_chains, faults):
    view = Netview(module, outputs, sub_ports)
    chains = {}
    passed = {}
    tile_entries = []
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        if port not in module.ports:
            faults.append(f"{module.name}: no port {port}")
            continue
        label = f"{module.name} chain {index}"
        end, length, inversion, flops, tiles = trace_chain(
            view, module.canonical(port), outputs, tile_chains, faults, label)
        if end is not None and end != f"scan_out[{index}]":
            faults.append(f"{label}: ends on {end}, not scan_out[{index}]")
        chains[index] = (end, length, inversion)
        tile_entries += tiles
        for flop in flops:
            if flop in passed:
                faults.append(f"{label}: passes {flop}, already on chain {passed[flop]}")
            passed[flop] = index

    scan_flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
    plain = [name for name, (master, _) in module.instances.items() if PLAIN_FLOP.match(master)]
    spares = {name for name in scan_flops if SPARES and fnmatch.fnmatchcase(name, SPARES)}
    for name in sorted(spares & set(passed)):
        faults.append(f"{module.name}: spare flop {name} is on chain {passed[name]}")
    scan_flops -= spares
    missing = sorted(scan_flops - set(passed))
    if plain:
        faults.append(f"{module.name}: {len(plain)} flops without scan (first {plain[0]})")
    if missing:
        faults.append(f"{module.name}: {len(missing)} scan flops on no chain (first {missing[0]})")
    tiles = sorted(name for name, (master, _) in module.instances.items() if master == TILE)
    for tile in tiles:
        for index in sorted(tile_chains):
            if (tile, index) not in tile_entries:
                faults.append(f"{module.name}: chain {index} of {tile} is on no chain")
    return chains, len(scan_flops)


# ----------------------------------------------------------------------------
# Flow reports
# ----------------------------------------------------------------------------
def report_lengths(path, pattern):
    if path is None:
        return None
    if not path.exists():
        raise Unusable(f"{path} is missing")
    lengths = {}
    for line in path.read_text().splitlines():
        match = re.match(pattern, line)
        if match:
            lengths[int(match[1])] = int(match[2])
    if not lengths:
        raise Unusable(f"{path}: no chain lines")
    return lengths


# ----------------------------------------------------------------------------
# Simulated copy
# ----------------------------------------------------------------------------
def delay_flop_outputs(source, target):
    """Copy a netlist with each flop output behind a short delay. The cell
    models have no delay, so without one a flop behind a deeper clock path
    (gates, tree buffers) can take its neighbour's new value in the same
    time step and a bit is lost."""
    text = source.read_text()
    declarations = []
    assignments = []
    delayed = 0

    def rewrite(match):
        nonlocal delayed
        statement = match[0]
        if not (SCAN_FLOP.match(match[1]) or PLAIN_FLOP.match(match[1])):
            return statement
        for pin in ("Q", "Q_N"):
            connection = re.search(rf"\.{pin}\((\\\S+\s|[^()\s]+)\s*\)", statement)
            if not connection or not connection[1].strip():
                continue
            delayed += 1
            wire = f"\\scan_sim_q_{delayed} "
            declarations.append(f" wire {wire};\n")
            assignments.append(f" assign #{CLOCK_TO_Q_NS} {connection[1].rstrip()} = {wire};\n")
            statement = statement[:connection.start(1)] + wire + statement[connection.end(1):]
        return statement

    text = re.sub(r"(?m)^ (sg13g2_\w+) (?:\\\S+ |\S+)\s*\((?:\\\S+\s|[^;\\])*;", rewrite, text)
    header = re.search(r"\bmodule\s+\S+\s*\([^;]*;\n", text)
    if header is None:
        raise Unusable(f"{source}: no module header")
    text = text[:header.end()] + "".join(declarations) + text[header.end():]
    text = re.sub(r"\bendmodule\b", lambda _: "".join(assignments) + "endmodule", text, count=1)
    target.write_text(text)
    return delayed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--tile-netlist", type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--tile-report", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--spares", help="name pattern of spare scan flops, which must be on no chain")
    arguments = parser.parse_args()
    global SPARES
    SPARES = arguments.spares

    faults = []
    try:
        if not arguments.simulator:
            raise Unusable("no simulator command (--simulator or SCAN_SIMULATOR)")
        kit = kit_paths()
        outputs = lef_outputs(kit["lefs"])
        netlists = [arguments.netlist]
        if arguments.level == "bdm_top":
            if arguments.tile_netlist is None:
                raise Unusable("the top needs --tile-netlist")
            netlists.append(arguments.tile_netlist)
        modules = {}
        for path in netlists:
            modules.update(read_netlist(path))

        # Trace
        sub_ports = {}
        tile_chains = {}
        figures = []
        if arguments.level == "bdm_top":
            tile = modules.get(TILE)
            if tile is None:
                raise Unusable(f"{arguments.tile_netlist}: no module {TILE}")
            traced, count = trace_level(tile, outputs, {}, CHAINS[TILE], {}, faults)
            for index, (end, length, inversion) in traced.items():
                if end is not None:
                    tile_chains[index] = (end, length, inversion)
            sub_ports[TILE] = tile.ports
            figures.append(f"{TILE}: {count} scan flops, chains {[traced[i][1] for i in sorted(traced)]}")
        top = modules.get(arguments.level)
        if top is None:
            raise Unusable(f"{arguments.netlist}: no module {arguments.level}")
        traced, count = trace_level(top, outputs, sub_ports, CHAINS[arguments.level], tile_chains, faults)
        figures.append(f"{arguments.level}: {count} scan flops of its own, chains {[traced[i][1] for i in sorted(traced)]}")

        # Lengths from the flow's report
        expected = {index: length for index, (_, length, _) in traced.items()}
        inversions = {index: inversion for index, (_, _, inversion) in traced.items()}
        if arguments.level == "bdm_tile":
            stated = report_lengths(arguments.report, r"^chain\s+(\d+)\s+(\d+)\s+flops")
        else:
            own = report_lengths(arguments.report, r"^chain\s+(\d+)\s+\S+\s+(\d+)\s+top flops")
            tile_stated = report_lengths(arguments.tile_report, r"^chain\s+(\d+)\s+(\d+)\s+flops")
            stated = None
            if own is not None:
                if tile_stated is None:
                    raise Unusable("the top's report needs --tile-report")
                # Chain c runs through chain c mod 2 of tile c / 2.
                if sorted(tile_stated) != list(range(CHAINS[TILE])):
                    raise Unusable(f"{arguments.tile_report}: chains {sorted(tile_stated)}")
                stated = {index: length + tile_stated[index % 2] for index, length in own.items()}
        if stated is not None:
            for index in range(CHAINS[arguments.level]):
                if index not in stated:
                    faults.append(f"chain {index}: not in the flow's report")
                    continue
                if index in expected and expected[index] != stated[index]:
                    faults.append(f"chain {index}: {expected[index]} flops traced, {stated[index]} in the flow's report")
                expected[index] = stated[index]
        missing = [index for index in range(CHAINS[arguments.level]) if index not in expected]
        if missing:
            raise Unusable(f"no length for chains {missing}")

        # Bench inputs
        out = arguments.out
        out.mkdir(parents=True, exist_ok=True)
        simulated = []
        for path in netlists:
            copy = out / f"{path.parent.name}_{path.stem}.delayed.v"
            delay_flop_outputs(path, copy)
            simulated.append(copy)
        chains = CHAINS[arguments.level]
        (out / "scan_chains.svh").write_text(
            f"localparam int CHAINS = {chains};\n"
            f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(expected[i]) for i in range(chains))}}};\n"
            f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(inversions.get(i, 0)) for i in range(chains))}}};\n")
        files = ["+define+FUNCTIONAL", f"+incdir+{out.resolve()}"]
        if arguments.level == "bdm_top":
            files.append("+define+SCAN_LEVEL_TOP")
        for path in kit["models"]:
            if not path.exists():
                raise Unusable(f"{path} is missing")
        files += [str(path) for path in kit["models"]] + [str(path.resolve()) for path in simulated] + [str(BENCH)]
        file_list = out / "files.f"
        file_list.write_text("\n".join(files) + "\n")

        # Simulation
        command = [word.format(files=file_list, top=BENCH_TOP) for word in shlex.split(arguments.simulator)]
        start = time.monotonic()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Unusable(f"the simulation ran past {arguments.timeout} s")
        except OSError as error:
            raise Unusable(f"the simulator can't be started: {error}")
        seconds = time.monotonic() - start
        (out / "simulation.log").write_text(result.stdout + result.stderr)
    except (Unusable, OSError, KeyError, ValueError) as error:
        for fault in faults:
            print(f"FAULT {fault}")
        print(f"SCAN SHIFT ERROR {arguments.level}: {error}")
        return 2

    for figure in figures:
        print(figure)
    summaries = [line for line in result.stdout.splitlines() if line.startswith("chain ") or line.startswith("SCAN SHIFT")]
    for line in summaries:
        print(f"simulation: {line}")
    verdict = [line for line in summaries if line.startswith("SCAN SHIFT")]
    if not verdict:
        print(f"SCAN SHIFT ERROR {arguments.level}: the simulation ended without a verdict "
              f"(exit {result.returncode}); see {out / 'simulation.log'}")
        return 2
    if result.returncode != 0 or "PASS" not in verdict[0]:
        faults.append(f"the simulation failed (exit {result.returncode})")
    for fault in faults:
        print(f"FAULT {fault}")
    state = "FAIL" if faults else "PASS"
    print(f"SCAN SHIFT {state} {arguments.level}: {len(faults)} faults, simulation {seconds:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
