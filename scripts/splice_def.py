#!/usr/bin/env python3
# ============================================================================
# splice_def.py : routed nets from one DEF into another
# ============================================================================
"""Replaces the NETS entries of the named nets in a base DEF with those of
a routed DEF, and adds the routed DEF's via definitions that the base
lacks. Both DEFs must hold the same nets with the same connections."""

import argparse
import re
import sys


def section(text, name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.M | re.S)
    if not match:
        raise SystemExit("splice_def: no %s section" % name)
    return match


def entries(body):
    """Entries of a DEF section by name, each from its dash to its ';'."""
    found = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        name = match.group(1)
        found[name] = match.group(0).rstrip("\n") + "\n"
        order.append(name)
    return found, order


def connections(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    unescape = lambda name: name.replace("\\", "")

    base_nets = section(base, "NETS")
    routed_nets = section(routed, "NETS")
    base_entries, base_order = entries(base_nets.group(2))
    routed_entries, _ = entries(routed_nets.group(2))
    base_by_name = {unescape(name): name for name in base_order}
    routed_by_name = {unescape(name): name for name in routed_entries}

    faults = []
    spliced = dict(base_entries)
    for name in names:
        if name not in base_by_name or name not in routed_by_name:
            faults.append("net %s is missing from %s" % (name, args.base if name not in base_by_name else args.routed))
            continue
        old = base_entries[base_by_name[name]]
        new = routed_entries[routed_by_name[name]]
        if connections(old) != connections(new):
            faults.append("net %s has other pins in the routed DEF" % name)
        if "ROUTED" not in new:
            faults.append("net %s is not routed in the routed DEF" % name)
        spliced[base_by_name[name]] = new
    if faults:
        for fault in faults:
            print("splice_def: " + fault, file=sys.stderr)
        return 1

    body = "".join(spliced[name] for name in base_order)
    text = base[:base_nets.start(2)] + body + base[base_nets.end(2):]

    # Via definitions of the routed DEF that the base lacks
    routed_vias, routed_via_order = entries(section(routed, "VIAS").group(2)) if re.search(r"^VIAS ", routed, re.M) else ({}, [])
    if re.search(r"^VIAS ", text, re.M):
        vias = section(text, "VIAS")
        base_vias, base_via_order = entries(vias.group(2))
        added = [name for name in routed_via_order if name not in base_vias]
        body = vias.group(2) + "".join(routed_vias[name] for name in added)
        text = text[:vias.start()] + "VIAS %d ;\n" % (len(base_via_order) + len(added)) + body + "END VIAS\n" + text[vias.end():]
    elif routed_vias:
        raise SystemExit("splice_def: the routed DEF defines vias and the base has no VIAS section")

    with open(args.out, "w") as out:
        out.write(text)
    print("splice_def: %d nets spliced into %s" % (len(names), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
