# ============================================================================
# merge_gds.py : stream the final DEF to GDS with the kit's cells
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--gds", action="append", help="cell layouts in place of the kit's")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram_dir, "lef", f"{name}.lef") for name in srams]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram_dir, "gds", f"{name}.gds") for name in srams]
if args.gds:
    gds_files = args.gds

# The SRAM layouts hold a few placeholder cells that are empty by design.
# Both SRAM libraries bring them, so the second copies get a suffix.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The technology file names its LEF files relative to the DEF's folder, and a
# DEF read from elsewhere then loses its vias with a warning only. The
# reader is set up here with absolute paths instead, and the layer map of
# the technology file.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files

for path in lef_files + gds_files + [args.def_file]:
    if not os.path.isfile(path):
        sys.exit(f"merge_gds: {path} is missing")

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: the DEF has no cell {args.top}")

faults = []
masters = set()
for instance in top.each_inst():
    masters.add(instance.cell.name)
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        faults.append(f"cell {cell.name} has no layout")
    if cell.is_ghost_cell():
        faults.append(f"cell {cell.name} was not found in the cell layouts")

vias = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).name.startswith("VIA_")]
wires = sum(1 for layer in layout.layer_indexes() for _ in top.shapes(layer).each())

for extra in [index for index in layout.each_top_cell() if index != top.cell_index()]:
    faults.append(f"top cell {layout.cell(extra).name} besides {args.top}")

with open(args.report, "w") as report:
    report.write(f"{'DEF':<24} {args.def_file}\n")
    report.write(f"{'GDS':<24} {args.out}\n")
    report.write(f"{'cell masters':<24} {len(masters)}\n")
    report.write(f"{'via cells':<24} {len(vias)}\n")
    report.write(f"{'top-level shapes':<24} {wires}\n")
    for fault in faults:
        report.write(f"fault: {fault}\n")

if faults:
    sys.exit("merge_gds: " + "; ".join(faults[:10]))
if not vias:
    sys.exit("merge_gds: the layout has no vias; the LEF files were not read")

layout.write(args.out)
