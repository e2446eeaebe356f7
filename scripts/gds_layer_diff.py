#!/usr/bin/env python3
# ============================================================================
# gds_layer_diff.py : masks changed between two GDS releases
# ============================================================================
"""Compares two GDS files of the same top cell, cell by cell, and writes one
CSV row per mask layer (GDS layer number) whose shapes differ.

Every cell is compared with the cell of the same name in the other file.
Its own shapes are compared per layer and datatype as merged regions, so
that the same geometry held as other shapes or as paths reads equal, and
its texts by string and position. Its instances are compared by child cell
name, transformation and array parameters. Because every cell is compared,
nothing is flattened beyond via cells and the result holds for the whole
hierarchy.

The router writes its vias as cells (VIA_*) placed in the routed cell. A
cell whose shapes, with those of its children, lie on metal and via masks
only is taken as such a via cell. Its placements are part of the parent's
routing, so they are compared as the parent's geometry and their changes
count as mask changes. A changed placement of any other cell is a base-layer
change.

XOR areas are summed over cell definitions, once per cell, and are not
multiplied by the number of placements.

Exits 0 when the comparison ran, 1 when placements of cells other than via
cells differ, 2 on a faulty input.
"""

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

ROUTING_MASK = re.compile(r"^(Top)?(Metal|Via)\d+$")
EXAMPLES = 10


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
def read_layer_names(path):
    """Mask name by GDS layer number, from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Fault("cannot read layer properties %s: %s" % (path, error))
    if root.tag != "layer-properties":
        raise Fault("%s is not a layer properties file" % path)

    entries = []
    pending = list(root.findall("properties"))
    while pending:
        entry = pending.pop(0)
        members = entry.findall("group-members")
        if members:
            pending.extend(members)
            continue
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        layer, _, datatype = source.split("@")[0].partition("/")
        if not (name and layer.isdigit() and datatype.isdigit()):
            raise Fault("unparsed layer properties entry: name '%s', source '%s'" % (name, source))
        entries.append((int(layer), int(datatype), name.split(".")[0]))
    if not entries:
        raise Fault("no layer entries in %s" % path)

    # Datatype 0 names the mask where it is listed.
    candidates = defaultdict(set)
    names = {}
    for layer, datatype, base in entries:
        candidates[layer].add(base)
        if datatype == 0:
            names[layer] = base
    for layer, bases in candidates.items():
        if layer in names:
            continue
        if len(bases) > 1:
            raise Fault("layer %d has no datatype 0 and several names: %s" % (layer, " ".join(sorted(bases))))
        names[layer] = bases.pop()
    return names


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
class Side:
    """One of the two layouts, with its lookups."""

    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise Fault("no such file: %s" % path)
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Fault("cannot read %s: %s" % (path, error))
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Fault("no cell %s in %s" % (top_name, path))

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            key = (info.layer, info.datatype)
            if key in self.layers:
                raise Fault("layer %d/%d is held twice in %s" % (key + (path,)))
            self.layers[key] = index

        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.used = {self.layout.cell(index).name for index in self.top.called_cells()} | {top_name}

    def subtree_layers(self):
        """Layer numbers held by each cell and its children, by cell name."""
        own = defaultdict(set)
        for (layer, _), index in self.layers.items():
            for cell in self.layout.each_cell():
                if not cell.shapes(index).is_empty():
                    own[cell.cell_index()].add(layer)
        found = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            held = set(own[index])
            for child in cell.each_child_cell():
                held |= found[child]
            found[index] = held
        return {self.layout.cell(index).name: held for index, held in found.items()}

    def set_via_cells(self, via_names):
        self.via_names = via_names
        self.placed = [cell.cell_index() for name, cell in self.cells.items() if name not in via_names]

    def has_vias(self, cell):
        return any(self.layout.cell(index).name in self.via_names for index in cell.each_child_cell())

    def region(self, cell, key, search=None):
        """A cell's own shapes on one layer, with those of its via cells that
        touch the search region if one is given."""
        index = self.layers.get(key)
        if index is None:
            return db.Region()
        if search is None:
            return db.Region(cell.shapes(index))
        iterator = db.RecursiveShapeIterator(self.layout, cell, index, search)
        # Unselecting the start cell would drop its own shapes, so it stays out of the list.
        iterator.unselect_cells([other for other in self.placed if other != cell.cell_index()])
        return db.Region(iterator)

    def texts(self, cell, key):
        index = self.layers.get(key)
        found = Counter()
        if index is not None:
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                found[(shape.text.string, str(shape.text.trans))] += 1
        return found

    def instances(self, cell):
        """First instance of each placement key, and how many share the key."""
        names = {}
        counts = Counter()
        first = {}
        for instance in cell.each_inst():
            index = instance.cell_index
            if index not in names:
                names[index] = self.layout.cell(index).name
            trans = instance.cplx_trans
            key = (names[index], trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)
            if instance.is_regular_array():
                key += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
            counts[key] += 1
            first.setdefault(key, instance)
        return counts, first


def describe_instance(key):
    text = "%s at (%d, %d) r%g%s" % (key[0], key[1], key[2], key[3], " mirrored" if key[4] else "")
    if key[5] != 1:
        text += " mag %g" % key[5]
    if len(key) > 6:
        text += " array %dx%d a (%d, %d) b (%d, %d)" % (key[10], key[11], key[6], key[7], key[8], key[9])
    return text


# ----------------------------------------------------------------------------
# Cell comparison
# ----------------------------------------------------------------------------
def compare_cell(old, new, name, layers, changed_boxes):
    """XOR area in database units squared by layer, for the layers that differ.

    The changed boxes are those of the via placements that differ, by layer.

    A layer with texts that differ and no XOR area is given as zero.
    """
    old_cell = old.cells[name]
    new_cell = new.cells[name]
    with_vias = old.has_vias(old_cell) or new.has_vias(new_cell)
    found = {}
    for key in layers:
        old_own = old.region(old_cell, key)
        new_own = new.region(new_cell, key)
        difference = old_own ^ new_own

        # Via geometry is only gathered where it can matter. A point that
        # differs lies where the own shapes differ or where a via placement
        # changed, so both sides are read within that window alone.
        if with_vias:
            window = difference + changed_boxes.get(key, db.Region())
            if not window.is_empty():
                difference = (old.region(old_cell, key, window) ^ new.region(new_cell, key, window)) & window

        area = difference.area()
        if area or old.texts(old_cell, key) != new.texts(new_cell, key):
            found[key] = area
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def write_table(path, old_path, new_path, rows):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w", newline="") as stream:
        stream.write("# generated by scripts/gds_layer_diff.py from %s and %s\n" % (old_path, new_path))
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["mask", "gds_layer", "datatypes", "cells", "xor_area_um2"])
        writer.writerows(rows)


def instance_lines(name, removed, added):
    lines = ["cell %s: %d removed, %d added" % (name, sum(removed.values()), sum(added.values()))]
    examples = [("removed", key) for key in sorted(removed)] + [("added", key) for key in sorted(added)]
    for kind, key in examples[:EXAMPLES]:
        lines.append("    %s %s" % (kind, describe_instance(key)))
    if len(examples) > EXAMPLES:
        lines.append("    ... %d more" % (len(examples) - EXAMPLES))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="List the mask layers that differ between two GDS files.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-names", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    start = time.time()

    names = read_layer_names(args.layer_names)
    old = Side(args.old, args.top)
    new = Side(args.new, args.top)
    if old.layout.dbu != new.layout.dbu:
        raise Fault("database units differ: %g against %g" % (old.layout.dbu, new.layout.dbu))
    dbu = old.layout.dbu

    # Layers and names
    layers = sorted(set(old.layers) | set(new.layers))
    unnamed = sorted({layer for layer, _ in layers if layer not in names})
    if unnamed:
        raise Fault("layer numbers not named in %s: %s" % (args.layer_names, " ".join(map(str, unnamed))))

    # Via cells
    routing = {layer for layer, _ in layers if ROUTING_MASK.match(names[layer])}
    held = defaultdict(list)
    for side in (old, new):
        for name, layer_set in side.subtree_layers().items():
            held[name].append(layer_set)
    via_names = {name for name, sets in held.items() if all(sets) and all(found <= routing for found in sets)}
    old.set_via_cells(via_names)
    new.set_via_cells(via_names)

    # Cells in one layout only
    placement_changes = []
    via_changes = []
    unreferenced = []
    for side, other, kind in ((old, new, "removed"), (new, old, "added")):
        for name in sorted(set(side.cells) - set(other.cells)):
            if name not in side.used:
                unreferenced.append("%s (%s)" % (name, "old only" if kind == "removed" else "new only"))
            elif name in via_names:
                via_changes.append("via cell %s %s" % (name, kind))
            else:
                placement_changes.append("cell %s %s" % (name, kind))

    # Cells in both
    common = sorted(set(old.cells) & set(new.cells))
    areas = defaultdict(int)
    datatypes = defaultdict(set)
    cells = defaultdict(set)
    for name in common:
        old_counts, old_first = old.instances(old.cells[name])
        new_counts, new_first = new.instances(new.cells[name])
        removed = old_counts - new_counts
        added = new_counts - old_counts

        changed_boxes = defaultdict(db.Region)
        for side, keys, first in ((old, removed, old_first), (new, added, new_first)):
            for key in keys:
                if key[0] not in via_names:
                    continue
                for layer_key, index in side.layers.items():
                    box = first[key].bbox(index)
                    if not box.empty():
                        changed_boxes[layer_key].insert(box)
        placed_removed = Counter({key: count for key, count in removed.items() if key[0] not in via_names})
        placed_added = Counter({key: count for key, count in added.items() if key[0] not in via_names})
        if placed_removed or placed_added:
            placement_changes.extend(instance_lines(name, placed_removed, placed_added))
        if len(placed_removed) + len(placed_added) < len(removed) + len(added):
            via_changes.extend(instance_lines(name, removed - placed_removed, added - placed_added))

        for (layer, datatype), area in compare_cell(old, new, name, layers, changed_boxes).items():
            areas[layer] += area
            datatypes[layer].add(datatype)
            cells[layer].add(name)

    rows = []
    for layer in sorted(areas):
        rows.append([names[layer], layer, " ".join(map(str, sorted(datatypes[layer]))),
                     " ".join(sorted(cells[layer])), "%.6f" % (areas[layer] * dbu * dbu)])
    write_table(args.out, args.old, args.new, rows)

    # Printed report
    print("gds_layer_diff: %s against %s, top %s" % (args.old, args.new, args.top))
    print("cells compared: %d (old %d, new %d), layers %d, via cells %d" %
          (len(common), len(old.cells), len(new.cells), len(layers), len(via_names)))
    print("masks that differ: %d" % len(rows))
    for row in rows:
        note = " (texts only)" if areas[row[1]] == 0 else ""
        print("    %-12s %4d  datatypes %-10s xor %s um2 in %d cells%s" %
              (row[0], row[1], row[2], row[4], len(cells[row[1]]), note))
    if unreferenced:
        print("cells in one layout only, outside %s: %s" % (args.top, " ".join(unreferenced)))
    print("via placements that differ: %s" % ("none" if not via_changes else ""))
    for line in via_changes:
        print("    " + line)
    print("instances that differ: %s" % ("none" if not placement_changes else ""))
    for line in placement_changes:
        print("    " + line)
    print("table: %s" % args.out)
    print("time: %.1f s" % (time.time() - start))

    if placement_changes:
        print("gds_layer_diff: instances differ, so the change is not metal-only")
        return 1
    return 0


def run(argv=None):
    try:
        return main(argv)
    except Fault as fault:
        print("gds_layer_diff: %s" % fault, file=sys.stderr)
        return 2
    except Exception as error:
        # A crash must not read as exit 1, which means instances differ.
        print("gds_layer_diff: comparison failed: %r" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(run())
