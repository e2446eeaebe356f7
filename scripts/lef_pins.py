#!/usr/bin/env python3
# ============================================================================
# lef_pins.py : pins of two LEF abstracts compared
# ============================================================================
"""Compares the pins of one macro in two LEF files: names, direction, use and
every port shape (layer and rectangle), and the macro's size. Prints each
difference and exits 1 when there is one, 2 when a file can't be read."""

import argparse
import re
import sys


def read_pins(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        print("lef_pins: %s" % error, file=sys.stderr)
        sys.exit(2)
    body = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not body:
        print("lef_pins: no macro %s in %s" % (macro, path))
        sys.exit(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1), re.M)
    pins = {}
    for name, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"\bUSE\s+(\w+)", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    return (size.groups() if size else None), pins


def shapes_text(pin):
    direction, use, shapes = pin
    rectangles = ", ".join("%s (%s)" % (layer, " ".join("%.3f" % value for value in box)) for layer, box in shapes)
    return "%s %s %s" % (direction, use, rectangles or "no shape")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("macro")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--positions", action="store_true", help="give the shapes of each pin that differs")
    args = parser.parse_args()

    size_before, before = read_pins(args.before, args.macro)
    size_after, after = read_pins(args.after, args.macro)
    faults = []
    if size_before != size_after:
        faults.append("size %s by %s, was %s by %s" % (*size_after, *size_before))
    where = (lambda pin: " at %s" % shapes_text(pin)) if args.positions else (lambda pin: "")
    for name in sorted(set(before) - set(after)):
        faults.append("pin %s is gone%s" % (name, where(before[name])))
    for name in sorted(set(after) - set(before)):
        faults.append("pin %s is new%s" % (name, where(after[name])))
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            moved = " now%s, was%s" % (where(after[name]), where(before[name])) if args.positions else ""
            faults.append("pin %s differs%s" % (name, moved))
    for fault in faults:
        print("lef_pins: %s" % fault)
    shapes = sum(len(pin[2]) for pin in after.values())
    verdict = "PINS DIFFER" if faults else "PINS SAME"
    print("%s %s: %d pins and %d shapes in %s against %s" % (verdict, args.macro, len(after), shapes, args.after, args.before))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
