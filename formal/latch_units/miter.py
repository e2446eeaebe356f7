#!/usr/bin/env python3
# =============================================================================
# miter.py : harness of a 2.1 and 3.0 unit pair
# =============================================================================

import argparse
import fnmatch
import json
import re

FIXED = {"clk": "clk", "reset_n": "reset_n", "test_mode": "1'b0"}


def module_ports(path):
    design = json.load(open(path))
    (module,) = design["modules"].values()
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def local(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def port(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--ports", required=True, help="JSON of the 2.1 unit before expose")
parser.add_argument("--lp", required=True, help="JSON of the exposed 2.1 unit")
parser.add_argument("--compact", required=True, help="JSON of the exposed 3.0 unit")
parser.add_argument("--array", action="append", default=[], help="latch word pattern")
parser.add_argument("--rules", help="assumptions and word maps")
parser.add_argument("--cover", action="append", default=[], help="condition to reach")
parser.add_argument("--ports-only", action="store_true", help="no register or word pairs")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

interface = module_ports(arguments.ports)
lp = module_ports(arguments.lp)
compact = module_ports(arguments.compact)
inputs = [name for name, (direction, _) in interface.items()
          if direction == "input" and name not in FIXED]
outputs = [name for name, (direction, _) in interface.items() if direction == "output"]

# State pairs by name
state = sorted(name for name in lp if name in compact and name not in interface)
arrays = [name for name in state if any(fnmatch.fnmatchcase(name, p) for p in arguments.array)]
registers = [name for name in state if name not in arrays]
for name in state:
    if lp[name][1] != compact[name][1]:
        raise SystemExit(f"{name}: {lp[name][1]} bits in 2.1, {compact[name][1]} in 3.0")

lines = [f"module {arguments.top} ("]
lines.append("  input reset_request_n" + "".join(
    f",\n  input {vector(interface[name][1])}{local(name)}" for name in inputs))
lines.append(");")
lines.append("""
  wire clk;
  wire reset_n;

  miter_clock u_clock (
    .reset_request_n (reset_request_n),
    .clk             (clk),
    .reset_n         (reset_n)
  );
""")

# Inputs held through each cycle
for name in inputs:
    width = interface[name][1]
    lines.append(f"  wire {vector(width)}{local(name)}_held;")
    lines.append(f"  cycle_input #(.WIDTH({width})) u_{local(name)} "
                 f"(.clk (clk), .fresh ({local(name)}), .value ({local(name)}_held));")
lines.append("")

# Both units
for side, ports in (("lp", lp), ("compact", compact)):
    for name, (direction, width) in ports.items():
        if direction == "output":
            lines.append(f"  wire {vector(width)}{side}_{local(name)};")
    connections = [f"    .{port(name)}({FIXED[name]})" for name in FIXED if name in ports]
    connections += [f"    .{port(name)}({local(name)}_held)" for name in inputs]
    connections += [f"    .{port(name)}({side}_{local(name)})"
                    for name, (direction, _) in ports.items() if direction == "output"]
    lines.append(f"\n  {arguments.top.replace('_miter', '')}_{side} u_{side} (")
    lines.append(",\n".join(connections))
    lines.append("  );\n")

if arguments.rules:
    lines.append(open(arguments.rules).read())

# Ports at the sample points, registers always, latch words after each edge
if arguments.ports_only:
    registers = []
    arrays = []
lines.append("  always @* begin")
lines.append("    if (!clk) begin")
for name in outputs:
    lines.append(f"      assert (lp_{local(name)} == compact_{local(name)});")
lines.append("    end")
for name in registers:
    lines.append(f"    assert (lp_{local(name)} == compact_{local(name)});")
if arrays:
    lines.append("    if (clk) begin")
    for name in arrays:
        lines.append(f"      assert (lp_{local(name)} == compact_{local(name)});")
    lines.append("    end")
lines.append("  end\n")
if arguments.cover:
    lines.append("  // Array traffic that the proof must be able to reach")
    lines.append("  always @* begin")
    lines.append("    if (!clk) begin")
    for condition in arguments.cover:
        lines.append(f"      cover ({condition});")
    lines.append("    end")
    lines.append("  end\n")
lines.append("endmodule")

open(arguments.output, "w").write("\n".join(lines) + "\n")
print(f"{len(inputs)} inputs, {len(outputs)} outputs, {len(registers)} register pairs, "
      f"{len(arrays)} latch word pairs")
print("2.1 only: " + " ".join(sorted(set(lp) - set(compact))))
print("3.0 only: " + " ".join(sorted(set(compact) - set(lp))))
