#!/usr/bin/env python3
# ============================================================================
# move_scan_input.py : netlist copy with one chain link moved
# ============================================================================
"""Usage: move_scan_input.py MODULE IN.v OUT.v [--chain N]

The second flop of chain N takes its scan input from the net that feeds the
first, so the first flop drops out of the chain and the chain is one flop
shorter. The shift simulation must fail on the copy.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("module")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()

    module = scan_shift.read_netlist(arguments.source)[arguments.module]
    outputs = scan_shift.lef_outputs(scan_shift.kit_paths()["lefs"])
    view = scan_shift.Netview(module, outputs, {})

    stops = scan_shift.next_stops(view, module.canonical(f"scan_in[{arguments.chain}]"), outputs)
    first = [target for kind, target, _ in stops if kind == "flop"]
    if len(first) != 1:
        sys.exit(f"chain {arguments.chain} has no single first flop")
    stops = scan_shift.next_stops(view, view.net_of(first[0], "Q"), outputs)
    second = [target for kind, target, _ in stops if kind == "flop"]
    if len(second) != 1:
        sys.exit(f"chain {arguments.chain} has no single second flop")

    feed = module.instances[first[0]][1]["SCD"].strip()
    text = arguments.source.read_text()
    name = re.escape("\\" + second[0] + " ") if re.search(r"[^\w$]", second[0]) else re.escape(second[0]) + r"\b"
    statement = re.search(rf"^ \S+ {name}\s*\((?:\\\S+\s|[^;\\])*;", text, re.M)
    if not statement:
        sys.exit(f"instance {second[0]} not found in the text")
    moved, count = re.subn(r"\.SCD\((?:\\\S+\s|[^()\s]+)\s*\)", f".SCD({feed} )", statement[0])
    if count != 1:
        sys.exit(f"{second[0]} has {count} scan inputs")
    arguments.target.write_text(text[:statement.start()] + moved + text[statement.end():])
    print(f"chain {arguments.chain}: {second[0]} now takes its scan input from {feed}, "
          f"so {first[0]} drops out")


if __name__ == "__main__":
    main()
