# ============================================================================
# test_check_floorplan.py : floorplan check on small good and bad layouts
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"

FLOPS = [("f0", 975000, 11340), ("f1", 975000, 30240), ("f2", 975000, 200340), ("f3", 975000, 250740)]


def layout(pin_y=0, window_orient="N", broken_chain=False, cell_in_halo=False, spare_flop=False):
    rows = "\n".join(f"ROW ROW_{index} CoreSite 0 {index * 3780} N DO 2083 BY 1 STEP 480 0 ;" for index in range(100))
    flops = list(FLOPS)
    if cell_in_halo:
        flops[3] = ("f3", 30000, 160000)
    components = [
        "- deskew0 RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 20000 20000 ) FS ;",
        "- deskew1 RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 460000 20000 ) FS ;",
        f"- window RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 250000 220000 ) {window_orient} ;",
    ] + [f"- {name} sg13g2_sdfrbpq_1 + PLACED ( {x} {y} ) N ;" for name, x, y in flops]
    if spare_flop:
        components.append("- spare_c00_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 975000 300000 ) N ;")
    pins = []
    for index, name in enumerate(["clk", "scan_en", "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]):
        y = pin_y if name == "scan_out[1]" else 0
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) "
                    f"+ FIXED ( {600000 + 10000 * index} {y} ) N ;")
    link = "( f3 SCD )" if not broken_chain else ""
    nets = [
        "- scan_in[0] ( PIN scan_in[0] ) ( f0 SCD ) ;",
        "- q0 ( f0 Q ) ( f1 SCD ) ;",
        "- scan_out[0] ( f1 Q ) ( PIN scan_out[0] ) ;",
        "- scan_in[1] ( PIN scan_in[1] ) ( f2 SCD ) ;",
        f"- q2 ( f2 Q ) {link} ;",
        "- scan_out[1] ( f3 Q ) ( PIN scan_out[1] ) ;",
        "- scan_en ( PIN scan_en ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( f3 SCE ) ;",
        "- clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ;",
    ]
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN bdm_tile ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 1000000 378000 ) ;", rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


def run_check(tmp_path, text, *options):
    path = tmp_path / "placed.def"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "bdm_tile", str(path), "--flow-dir", str(ROOT / "flow"),
                             *options], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_layout_passes(tmp_path):
    code, output = run_check(tmp_path, layout())
    assert code == 0, output
    assert "FLOORPLAN CHECK PASS" in output


@pytest.mark.parametrize("fault, words", [
    ({"pin_y": 378000}, "lies on the north edge"),
    ({"window_orient": "FS"}, "is placed FS, planned N"),
    ({"broken_chain": True}, "chain 1 does not end on scan_out[1]"),
    ({"cell_in_halo": True}, "sits in the keep-out"),
])
def test_bad_layout_fails(tmp_path, fault, words):
    code, output = run_check(tmp_path, layout(**fault))
    assert code == 1, output
    assert words in output


def test_spare_flop_needs_no_chain_only_when_named(tmp_path):
    code, output = run_check(tmp_path, layout(spare_flop=True))
    assert code == 1, output
    assert "1 scan flops are on no chain" in output
    code, output = run_check(tmp_path, layout(spare_flop=True), "--spares", "spare_*")
    assert code == 0, output
    assert "spare_area_pct" in output


def test_unreadable_layout_is_an_error(tmp_path):
    code, output = run_check(tmp_path, "not a layout\n")
    assert code == 2
    assert "ERROR" in output
