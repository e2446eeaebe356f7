#!/usr/bin/env python3
# ============================================================================
# netlist_edit.py : ports removed or one fault in a netlist copy
# ============================================================================

import argparse
import re
import sys

HEADER = re.compile(r"^\s+(\w+)\s+(\\\S+ |\w+)\s*\(")


def instances(lines):
    start = None
    for index, line in enumerate(lines):
        if start is None and HEADER.match(line):
            start = index
        if start is not None and line.rstrip().endswith(");"):
            yield start, index + 1
            start = None


def pin_pattern(pin):
    return re.compile(r"\.%s\(([^()]*)\)" % re.escape(pin))


# ----------------------------------------------------------------------------
# Port removal
# ----------------------------------------------------------------------------
# The port leaves the port list and its declaration; an assign to it goes,
# and a cell pin that drives it is left open.
def remove_port(text, port):
    name = re.escape(port)
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    ports = [entry.strip() for entry in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit("netlist_edit: no port %s in the module header" % port)
    ports.remove(port)
    listed = ",\n    ".join(ports)
    text = text[:header.start(1)] + listed + text[header.end(1):]

    text = re.sub(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*%s\s*;\n" % name, "", text, flags=re.M)
    text = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=[^;]*;\n" % name, "", text, flags=re.M)
    text = re.sub(r"\.(\w+)\(\s*%s(\[\d+\])?\s*\)" % name, r".\1()", text)

    left = re.findall(r"(?<![\w\\$.])%s\b(?![\w$])" % name, text)
    if left:
        raise SystemExit("netlist_edit: %d uses of %s are left" % (len(left), port))
    return text


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each fault takes the first instance whose name begins with the prefix.
def fault(lines, args):
    prefix = (args.swap_pins or args.cell)[0]
    for first, last in instances(lines):
        cell, name = HEADER.match(lines[first]).groups()
        name = name.strip().lstrip("\\")
        if not name.startswith(prefix):
            continue
        text = "".join(lines[first:last])

        if args.swap_pins:
            _, pin_a, pin_b = args.swap_pins
            net_a = pin_pattern(pin_a).search(text)
            net_b = pin_pattern(pin_b).search(text)
            if not net_a or not net_b:
                continue
            text = pin_pattern(pin_a).sub(lambda _: ".%s(%s)" % (pin_a, net_b.group(1)), text)
            text = pin_pattern(pin_b).sub(lambda _: ".%s(%s)" % (pin_b, net_a.group(1)), text)
            change = "%s %s: %s and %s swapped" % (cell, name, pin_a, pin_b)
        else:
            _, old_cell, new_cell = args.cell
            if cell != old_cell:
                continue
            text = text.replace(" %s " % old_cell, " %s " % new_cell, 1)
            change = "%s %s: now %s" % (cell, name, new_cell)

        lines[first:last] = [text]
        print("fault: " + change)
        return "".join(lines)

    raise SystemExit("netlist_edit: no instance begins with %s" % prefix)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    change = parser.add_mutually_exclusive_group()
    change.add_argument("--swap-pins", nargs=3, metavar=("INSTANCE", "PIN", "PIN"))
    change.add_argument("--cell", nargs=3, metavar=("INSTANCE", "FROM", "TO"))
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    if args.swap_pins or args.cell:
        text = fault(text.splitlines(keepends=True), args)
    for port in args.remove_port:
        text = remove_port(text, port)
        print("removed port %s" % port)

    with open(args.output, "w") as file:
        file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
