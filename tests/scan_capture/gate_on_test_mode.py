#!/usr/bin/env python3
# ============================================================================
# gate_on_test_mode.py : one clock gate's test enable back on test_mode
# ============================================================================
"""Usage: gate_on_test_mode.py NETLIST OUT INSTANCE

Writes a copy of a routed netlist in which the named clock gate takes the
port test_mode as its test enable, as every gate of release 3.0 did."""

import re
import sys


def main():
    netlist, out, instance = sys.argv[1:4]
    text = open(netlist).read()
    name = re.escape("\\" + instance) + r"\s"
    match = re.search(r"sg13g2_slgcp_1\s+" + name + r"\s*\((.*?)\);", text, re.S)
    if not match:
        print(f"gate_on_test_mode: no clock gate {instance} in {netlist}")
        return 2
    pins = match.group(1)
    edited, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(test_mode)", pins)
    if count != 1:
        print(f"gate_on_test_mode: {instance} has {count} SCE pins")
        return 2
    open(out, "w").write(text[:match.start(1)] + edited + text[match.end(1):])
    print(f"gate_on_test_mode: {instance} takes test_mode in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
