# ============================================================================
# top_merge_gds.py : stream the top's DEF with cells, SRAMs and tiles
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tile", default="bdm_tile")
parser.add_argument("--tile-lef", required=True)
parser.add_argument("--tile-gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram_dir, "lef", f"{name}.lef") for name in srams]
lef_files += [os.path.abspath(args.tile_lef)]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram_dir, "gds", f"{name}.gds") for name in srams]
gds_files += [os.path.abspath(args.tile_gds)]

for path in lef_files + gds_files + [args.def_file]:
    if not os.path.isfile(path):
        sys.exit(f"top_merge_gds: {path} is missing")

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The technology file names its LEF files relative to the DEF's folder, and
# a DEF read from elsewhere then loses its vias with a warning only, so the
# LEF and layout files are given here with absolute paths. Every macro is
# taken from its layout, never from its LEF.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"top_merge_gds: the DEF has no cell {args.top}")

# The SRAM layouts hold placeholder cells that are empty by design, and each
# layout that brings them, the tile's too, adds its own numbered copy.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")

faults = []
masters = {}
for instance in top.each_inst():
    masters[instance.cell.name] = masters.get(instance.cell.name, 0) + 1
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell():
        faults.append(f"cell {cell.name} was not found in the cell layouts")
    elif cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        faults.append(f"cell {cell.name} has no layout")

for extra in [index for index in layout.each_top_cell() if index != top.cell_index()]:
    faults.append(f"top cell {layout.cell(extra).name} besides {args.top}")

# Each tile instance must be the tile's own layout, as large as its abstract.
tile = layout.cell(args.tile)
with open(args.tile_lef) as file:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", file.read(), re.M)
if tile is None or not size:
    faults.append(f"no cell {args.tile} or no size in {args.tile_lef}")
else:
    width, height = float(size.group(1)), float(size.group(2))
    box = tile.dbbox()
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        faults.append(f"{args.tile} is {box.width():.2f} x {box.height():.2f} um in its layout, "
                      f"{width:.2f} x {height:.2f} um in its abstract")
    if masters.get(args.tile, 0) != 4:
        faults.append(f"{masters.get(args.tile, 0)} instances of {args.tile}, not 4")

vias = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).name.startswith("VIA_")]
shapes = sum(1 for layer in layout.layer_indexes() for _ in top.shapes(layer).each())

with open(args.report, "w") as report:
    report.write(f"{'DEF':<24} {args.def_file}\n")
    report.write(f"{'GDS':<24} {args.out}\n")
    report.write(f"{'tile layout':<24} {args.tile_gds}\n")
    report.write(f"{'cell masters':<24} {len(masters)}\n")
    report.write(f"{'tile instances':<24} {masters.get(args.tile, 0)}\n")
    report.write(f"{'cells in the hierarchy':<24} {len(list(top.called_cells()))}\n")
    report.write(f"{'via cells':<24} {len(vias)}\n")
    report.write(f"{'top-level shapes':<24} {shapes}\n")
    for fault in faults:
        report.write(f"fault: {fault}\n")

if faults:
    sys.exit("top_merge_gds: " + "; ".join(faults[:10]))
if not vias:
    sys.exit("top_merge_gds: the layout has no vias; the LEF files were not read")

layout.write(args.out)
