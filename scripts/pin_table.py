#!/usr/bin/env python3
# ============================================================================
# pin_table.py : tile pins in every placement, with port budgets
# ============================================================================
"""Usage: pin_table.py --tile-def DEF --top-def DEF --budgets TOML --sdc MODE=SDC ... --out CSV

Writes one row per pin of the tile: its layer and edge, the centre of its
shape in the tile's own frame and in each placement at the top, and the
outside and inside budget of each mode. Every placed signal pin must have
a wire of the top's net ending on its shape, or no net at all. Exits 1 on
any fault.
"""

import argparse
import csv
import fnmatch
import io
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

OPPOSITE = {"south": "north", "north": "south", "west": "east", "east": "west"}


class PinTableError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def sections(path):
    """Statements of the DEF, each joined to one line, tagged by the section they stand in."""
    if not path.is_file():
        raise PinTableError(f"missing input: {path}")
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if section is None:
                if words[0] in ("PINS", "COMPONENTS", "NETS"):
                    section = words[0]
                    continue
                yield "HEADER", text
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(text)
            if text.endswith(";"):
                yield section, " ".join(statement)
                statement = []
    if statement:
        raise PinTableError(f"{path}: statement without an end: {statement[0][:60]}")


def read_header(path, text, units, die):
    match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        units.append(int(match.group(1)))
    match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        die.append(tuple(int(value) for value in match.groups()))


def read_tile(path):
    """Units, die box and {pin: {direction, use, shapes [(layer, box)]}} of the tile's DEF."""
    units, die, pins = [], [], {}
    for section, text in sections(path):
        if section == "HEADER":
            read_header(path, text, units, die)
            continue
        if section != "PINS":
            continue
        name = text.split()[1]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
            placed = PLACED.search(port)
            if placed is None:
                raise PinTableError(f"{path}: pin {name} is not placed")
            x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orient != "N":
                raise PinTableError(f"{path}: pin {name} has orientation {orient}, which this script does not turn")
            for layer, x1, y1, x2, y2 in RECT.findall(port):
                shapes.append((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
        if not shapes:
            raise PinTableError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1).lower() if direction else "?",
                      "use": use.group(1).lower() if use else "signal", "shapes": shapes}
    if len(units) != 1 or len(die) != 1:
        raise PinTableError(f"{path}: no UNITS or DIEAREA line")
    if not pins:
        raise PinTableError(f"{path}: no pins")
    return units[0], die[0], pins


def read_top(path, master):
    """Units, {instance: (x, y, orientation)} of the master, and {(instance, pin): [net points]}."""
    units, die, placements, wires = [], [], {}, {}
    for section, text in sections(path):
        if section == "HEADER":
            read_header(path, text, units, die)
        elif section == "COMPONENTS":
            words = text.split()
            if len(words) > 2 and words[2] == master:
                placed = PLACED.search(text)
                if placed is None:
                    raise PinTableError(f"{path}: {words[1]} is not placed")
                placements[words[1]] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
        elif section == "NETS":
            head, _, routing = text.partition("+ ROUTED")
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            ends = [(inst, pin) for inst, pin in connections if inst in placements]
            # A tile output that the top leaves open keeps a net of its own pin alone.
            if not ends or (len(connections) == 1 and not routing.strip()):
                continue
            points = net_points(routing)
            for end in ends:
                wires[end] = points
    if len(units) != 1:
        raise PinTableError(f"{path}: no UNITS line")
    if not placements:
        raise PinTableError(f"{path}: no placed {master}")
    return units[0], placements, wires


def net_points(routing):
    """Every point of the routed wires, with '*' taken from the point before."""
    points = []
    for segment in re.split(r"\bNEW\b", routing):
        segment = re.sub(r"RECT\s+\([^)]*\)", "", segment)
        last = None
        for x, y in POINT.findall(segment):
            if last is None and "*" in (x, y):
                continue
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
    return points


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def place_box(box, size, origin, orient):
    """A box of the tile's frame in die coordinates, for the four orientations the top uses."""
    width, height = size
    x, y = origin
    x1, y1, x2, y2 = box
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    raise PinTableError(f"placement orientation {orient} is not handled")


def place_edge(edge, orient):
    if edge not in OPPOSITE:
        return edge
    flips = {"N": set(), "S": {"south", "north", "west", "east"}, "FN": {"west", "east"}, "FS": {"south", "north"}}
    return OPPOSITE[edge] if edge in flips[orient] else edge


def edge_of(box, size):
    width, height = size
    x1, y1, x2, y2 = box
    touched = [name for name, hit in (("south", y1 <= 0), ("north", y2 >= height), ("west", x1 <= 0), ("east", x2 >= width)) if hit]
    if len(touched) > 1:
        raise PinTableError(f"a pin shape touches the {' and '.join(touched)} edges")
    return touched[0] if touched else "face"


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def centre(box, units):
    return (f"{(box[0] + box[2]) / 2 / units:.3f}", f"{(box[1] + box[3]) / 2 / units:.3f}")


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
def sdc_clock(path):
    """(period in ns, clock port) of the SDC's first create_clock."""
    if not path.is_file():
        raise PinTableError(f"missing input: {path}")
    text = path.read_text()
    # Constraints that build on another file of the project read it in place
    for included in re.findall(r"^\s*source\s+(constraints/\S+)\s*$", text, re.MULTILINE):
        if not (ROOT / included).is_file():
            raise PinTableError(f"{path}: sources {included}, which is missing")
        text = (ROOT / included).read_text() + "\n" + text
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+([-0-9.]+)\s*$", text, re.MULTILINE))
    match = re.search(r"^\s*create_clock\b.*?-period\s+(\$?\w[\w.]*).*?\[get_ports\s+\{?(\w+)\}?\]", text, re.MULTILINE)
    if match is None:
        raise PinTableError(f"{path}: no create_clock on a port")
    period = match.group(1)
    period = variables.get(period[1:]) if period.startswith("$") else period
    try:
        return float(period), match.group(2)
    except (TypeError, ValueError):
        raise PinTableError(f"{path}: period {match.group(1)} is no number") from None


def port_budgets(path, modes):
    """{mode: [(pattern, input_ns, output_ns)]} of the [[timing.port]] entries, in file order."""
    if not path.is_file():
        raise PinTableError(f"missing input: {path}")
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    found = {mode: [] for mode in modes}
    for entry in entries:
        for mode in entry.get("modes", modes):
            if mode in found:
                found[mode].append((entry.get("name", "*"), entry.get("input_ns"), entry.get("output_ns")))
    for mode, rows in found.items():
        if not rows:
            raise PinTableError(f"{path}: no port budget for mode {mode}")
    return found


def budget_of(pin, direction, entries):
    for pattern, inputs, outputs in entries:
        if fnmatch.fnmatchcase(pin, pattern):
            limits = inputs if direction == "input" else outputs
            if limits is not None:
                return float(limits[1])
    return None


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def build_table(tile_def, top_def, budgets_path, sdcs, master):
    units, die, pins = read_tile(tile_def)
    top_units, placements, wires = read_top(top_def, master)
    if top_units != units:
        raise PinTableError(f"{tile_def} counts {units} units a micron, {top_def} {top_units}")
    size = (die[2] - die[0], die[3] - die[1])
    clocks = {mode: sdc_clock(path) for mode, path in sdcs.items()}
    budgets = port_budgets(budgets_path, list(sdcs))
    instances = sorted(placements)

    faults = []
    rows = []
    for name, pin in pins.items():
        shapes = [(layer, (b[0] - die[0], b[1] - die[1], b[2] - die[0], b[3] - die[1])) for layer, b in pin["shapes"]]
        layers = sorted({layer for layer, _ in shapes})
        box = bounding([b for _, b in shapes])
        supply = pin["use"] in ("power", "ground")
        edge = "face" if supply else edge_of(box, size)
        row = {"pin": name, "direction": pin["direction"], "use": pin["use"], "layer": " ".join(layers),
               "shapes": len(shapes), "edge": edge}
        row["tile_x_um"], row["tile_y_um"] = centre(box, units)

        landed, open_at = 0, []
        for instance in instances:
            x, y, orient = placements[instance]
            placed = place_box(box, size, (x, y), orient)
            row[f"{instance}_edge"] = place_edge(edge, orient)
            row[f"{instance}_x_um"], row[f"{instance}_y_um"] = centre(placed, units)
            if supply:
                continue
            if (instance, name) not in wires:
                open_at.append(instance)
                continue
            targets = [place_box(b, size, (x, y), orient) for _, b in shapes]
            if any(t[0] <= px <= t[2] and t[1] <= py <= t[3] for px, py in wires[(instance, name)] for t in targets):
                landed += 1
            else:
                faults.append(f"{instance}/{name}: no wire of the top's net ends on the placed pin shape")
        row["top_wires"] = "supply grid" if supply else f"{landed} of {len(instances)}" + \
            (f", open at {' '.join(open_at)}" if open_at else "")

        for mode, (period, clock) in clocks.items():
            if supply:
                outside = inside = "-"
            elif name == clock:
                outside = inside = "clock"
            else:
                limit = budget_of(name, pin["direction"], budgets[mode])
                if limit is None:
                    faults.append(f"{name}: no {mode} budget")
                    outside = inside = "?"
                else:
                    outside, inside = f"{limit:.3f}", f"{period - limit:.3f}"
            row[f"{mode}_outside_ns"] = outside
            row[f"{mode}_inside_ns"] = inside
        rows.append(row)

    order = {"south": 0, "east": 1, "north": 2, "west": 3, "face": 4}
    rows.sort(key=lambda row: (order[row["edge"]], float(row["tile_x_um"]), float(row["tile_y_um"]), row["pin"]))
    columns = ["pin", "direction", "use", "layer", "shapes", "edge", "tile_x_um", "tile_y_um"]
    for instance in instances:
        columns += [f"{instance}_edge", f"{instance}_x_um", f"{instance}_y_um"]
    for mode in clocks:
        columns += [f"{mode}_outside_ns", f"{mode}_inside_ns"]
    columns.append("top_wires")
    periods = ", ".join(f"{mode} {period:g} ns ({sdcs[mode]})" for mode, (period, _) in clocks.items())
    notes = [
        f"generated by scripts/pin_table.py from {tile_def} and {top_def}; do not edit",
        f"budgets: [[timing.port]] of {budgets_path}, periods {periods}",
        f"positions: centre of the pin shape in um, in the tile's own frame and in die coordinates of each placement "
        f"({', '.join(f'{i} {placements[i][2]}' for i in instances)})",
        "outside: the largest share of the period outside the tile, counted from the mean clock arrival at the "
        "tile's registers; the smallest is 0; inside: the period less the outside share",
    ]
    return notes, columns, rows, faults, placements


def main():
    parser = argparse.ArgumentParser(description="Table of the tile's pins in every placement.")
    parser.add_argument("--tile-def", required=True, type=Path)
    parser.add_argument("--top-def", required=True, type=Path)
    parser.add_argument("--budgets", required=True, type=Path, help="the tile's sign-off configuration")
    parser.add_argument("--sdc", required=True, action="append", metavar="MODE=SDC", help="a mode's constraints")
    parser.add_argument("--master", default="bdm_tile")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    sdcs = {}
    for item in arguments.sdc:
        mode, _, path = item.partition("=")
        if not mode or not path:
            parser.error(f"--sdc {item}: give MODE=FILE")
        sdcs[mode] = Path(path)

    try:
        notes, columns, rows, faults, placements = build_table(arguments.tile_def, arguments.top_def,
                                                               arguments.budgets, sdcs, arguments.master)
    except PinTableError as error:
        print(f"PIN TABLE FAIL: {error}")
        return 1

    text = io.StringIO()
    for note in notes:
        text.write(f"# {note}\n")
    writer = csv.DictWriter(text, fieldnames=columns, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text.getvalue())

    signals = [row for row in rows if row["use"] not in ("power", "ground")]
    print(f"pin_table.py generated {arguments.out} from {arguments.tile_def} and {arguments.top_def}")
    print(f"  {len(rows)} pins, {len(signals)} of them signals, in {len(placements)} placements")
    for edge in ("south", "east", "north", "west", "face"):
        on_edge = [row for row in rows if row["edge"] == edge]
        if on_edge:
            print(f"  {edge:6} {len(on_edge):4d} pins on {', '.join(sorted({row['layer'] for row in on_edge}))}")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"PIN TABLE FAIL: {len(faults)} faults, first: {faults[0]}")
        return 1
    print("PIN TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
