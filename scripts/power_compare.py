#!/usr/bin/env python3
# ============================================================================
# power_compare.py : two power tables side by side
# ============================================================================
"""Compares two unit-and-kind tables written by power_table.py --tsv.

Usage: power_compare.py BEFORE.tsv AFTER.tsv [--labels 2.0 2.1]
"""

import argparse
import collections
import csv
import sys

KINDS = ["free", "gated", "clock", "macro", "repair", "logic"]


def read(path):
    units = collections.defaultdict(float)
    kinds = collections.defaultdict(lambda: [0, 0.0])
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"unit", "kind", "cells", "mw"}:
        sys.exit(f"{path}: not a table of power_table.py --tsv")
    for row in rows:
        if row["kind"] not in KINDS:
            sys.exit(f"{path}: unknown kind {row['kind']}")
        units[row["unit"]] += float(row["mw"])
        kinds[row["kind"]][0] += int(row["cells"])
        kinds[row["kind"]][1] += float(row["mw"])
    return units, kinds


def rule(widths):
    return "  ".join("=" * width for width in widths)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [rule(widths), "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule(widths)]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule(widths))
    return "\n".join(lines)


def change(before, after):
    return f"{after - before:+.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    before_units, before_kinds = read(args.before)
    after_units, after_kinds = read(args.after)

    names = sorted(set(before_units) | set(after_units), key=lambda unit: -before_units.get(unit, 0.0))
    rows = [[unit, f"{before_units.get(unit, 0.0):.2f}", f"{after_units.get(unit, 0.0):.2f}",
             change(before_units.get(unit, 0.0), after_units.get(unit, 0.0))] for unit in names]
    total_before, total_after = sum(before_units.values()), sum(after_units.values())
    rows.append(["total", f"{total_before:.2f}", f"{total_after:.2f}", change(total_before, total_after)])
    print(table(["Unit", f"{args.labels[0]} mW", f"{args.labels[1]} mW", "Change"], rows))
    print()

    rows = []
    for kind in KINDS:
        count_before, power_before = before_kinds.get(kind, [0, 0.0])
        count_after, power_after = after_kinds.get(kind, [0, 0.0])
        rows.append([kind, f"{power_before:.2f} ({count_before})", f"{power_after:.2f} ({count_after})",
                     change(power_before, power_after)])
    print(table(["Kind", f"{args.labels[0]} mW (cells)", f"{args.labels[1]} mW (cells)", "Change"], rows))


if __name__ == "__main__":
    main()
