#!/usr/bin/env python3
# ============================================================================
# antenna_report.py : summary and verdict of an antenna marker database
# ============================================================================
"""Counts the markers of a KLayout report database by rule and fails on any
marker whose ratio is above the limit, or on any marker without a ratio."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

VALUE = re.compile(r"\[#(\w+)\] float: ([-+0-9.eE]+)")

# Cumulative sums of the metal and via rules, bottom up
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]


def marker_ratio(rule, item):
    """The cumulative ratio that a metal or via rule's marker breaks, or None."""
    values = {}
    for value in item.iter("value"):
        match = VALUE.search(value.text or "")
        if match:
            values[match[1]] = float(match[2])
    layer = rule.split("_", 1)[-1]
    if layer in METALS:
        names = METAL_RATIOS[:METALS.index(layer) + 1]
    elif layer in VIAS:
        names = VIA_RATIOS[:VIAS.index(layer) + 1]
    else:
        return None
    if not all(f"{name}_ratio" in values for name in names):
        return None
    return sum(values[f"{name}_ratio"] for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()

    try:
        root = ElementTree.parse(arguments.database).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA STRICT ERROR: {error}")
        return 2

    categories = [element.findtext("name", "").strip("'") for element in root.iter("category")]
    if not categories:
        print("ANTENNA STRICT ERROR: the database lists no rule")
        return 2

    counts = Counter()
    over = []
    unmeasured = 0
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] += 1
        ratio = marker_ratio(rule, item)
        if ratio is None:
            unmeasured += 1
        elif ratio > arguments.limit:
            over.append((rule, ratio))

    for rule in sorted(counts):
        ratios = [ratio for name, ratio in over if name == rule]
        worst = f", worst ratio {max(ratios):.0f}" if ratios else ""
        print(f"{rule:24s} {counts[rule]:6d} markers{worst}")
    total = sum(counts.values())
    print(f"{len(categories)} rules, {total} markers, {len(over)} above a ratio of {arguments.limit:g}, "
          f"{unmeasured} without a ratio")
    if over or unmeasured:
        print("ANTENNA STRICT FAIL")
        return 1
    print("ANTENNA STRICT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
