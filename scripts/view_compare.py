#!/usr/bin/env python3
# ============================================================================
# view_compare.py : pin figures of two timing views compared
# ============================================================================
"""Usage: view_compare.py --old OLD.lib --new NEW.lib [--pin NAME ...]

Lists every pin whose capacitance, arc count or table values differ
between two Liberty views of one cell, with the largest change of a table
value. The pins named by --pin are listed even when unchanged. Exits 2 on
a file that can't be read or a pin that is in one view alone."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def block(text, start):
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise ValueError("unbalanced braces")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index]


def pins(path):
    text = path.read_text()
    found = {}
    for match in PIN.finditer(text):
        body = block(text, match.end())
        capacitance = re.search(r"\bcapacitance\s*:\s*([-0-9.eE+]+)", body)
        values = [float(value) for table in re.findall(r'values\s*\(([^)]*)\)', body)
                  for value in NUMBER.findall(table)]
        found[match.group(1)] = {
            "capacitance": float(capacitance.group(1)) if capacitance else None,
            "arcs": len(re.findall(r"\btiming\s*\(\s*\)", body)),
            "values": values,
        }
    if not found:
        raise ValueError("no pin")
    return found


def largest_change(old, new):
    if len(old) != len(new):
        return None
    changes = [abs(b - a) for a, b in zip(old, new)]
    return max(changes, default=0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, type=Path)
    parser.add_argument("--new", required=True, type=Path)
    parser.add_argument("--pin", action="append", default=[])
    arguments = parser.parse_args()

    try:
        old = pins(arguments.old)
        new = pins(arguments.new)
    except (OSError, ValueError) as error:
        print(f"VIEW COMPARE ERROR: {error}")
        return 2
    alone = sorted(set(old) ^ set(new))
    if alone:
        print(f"VIEW COMPARE ERROR: pins in one view alone: {' '.join(alone)}")
        return 2

    print(f"{arguments.old} -> {arguments.new}")
    print(f"{'pin':18} {'cap old pF':>11} {'cap new pF':>11} {'arcs':>9} {'largest table change':>21}")
    changed = 0
    for name in sorted(old):
        a, b = old[name], new[name]
        change = largest_change(a["values"], b["values"])
        differs = a["capacitance"] != b["capacitance"] or a["arcs"] != b["arcs"] or change != 0.0
        changed += differs
        if not differs and name not in arguments.pin:
            continue
        cap_old = "-" if a["capacitance"] is None else f"{a['capacitance']:.4f}"
        cap_new = "-" if b["capacitance"] is None else f"{b['capacitance']:.4f}"
        text = "tables differ in size" if change is None else f"{change:.4f}"
        print(f"{name:18} {cap_old:>11} {cap_new:>11} {a['arcs']:>4}->{b['arcs']:<4} {text:>21}")
    print(f"{changed} of {len(old)} pins differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
