#!/usr/bin/env python3
# ============================================================================
# held_wires.py : untouched nets of a metal-only change, compared
# ============================================================================
"""Usage: held_wires.py --old OLD.def --new NEW.def --touched NETS.txt

Compares the routing of every net that the change did not touch, and the
special nets, between the start DEF and the changed DEF, written the same
way. Exits 1 on a held net whose wires or pins differ, and 2 on an input
that can't be read."""

import argparse
import re
import sys

from splice_def import entries, section


def nets(text, name):
    found, _ = entries(section(text, name).group(2))
    return {key.replace("\\", ""): " ".join(entry.split()) for key, entry in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--touched", required=True)
    arguments = parser.parse_args()

    try:
        old_text = open(arguments.old).read()
        new_text = open(arguments.new).read()
        touched = {line.strip().replace("\\", "") for line in open(arguments.touched) if line.strip()}
        old, new = nets(old_text, "NETS"), nets(new_text, "NETS")
        old_special, new_special = nets(old_text, "SPECIALNETS"), nets(new_text, "SPECIALNETS")
    except (OSError, SystemExit) as error:
        print(f"HELD WIRES ERROR: {error}")
        return 2
    if not touched:
        print("HELD WIRES ERROR: the list of touched nets is empty")
        return 2

    faults = []
    for name in sorted(set(old) | set(new)):
        if name in touched:
            continue
        if name not in old or name not in new:
            faults.append(f"net {name} is in one DEF alone")
        elif old[name] != new[name]:
            faults.append(f"net {name} differs")
    for name in sorted(set(old_special) | set(new_special)):
        if old_special.get(name) != new_special.get(name):
            faults.append(f"special net {name} differs")
    missing = sorted(touched - set(new))
    for name in missing:
        faults.append(f"touched net {name} is not in {arguments.new}")

    held = len(set(old) - touched)
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"HELD WIRES FAIL: {len(faults)} faults in {held} held nets and {len(old_special)} special nets")
        return 1
    print(f"HELD WIRES PASS: {held} held nets and {len(old_special)} special nets as in {arguments.old}, "
          f"{len(touched)} nets rerouted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
