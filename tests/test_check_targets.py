# ============================================================================
# test_check_targets.py : layout target check on small good and bad inputs
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_targets.py"

TILE_WIDTH = 1446.72
TILE_HEIGHT = 786.24


def tile_lef():
    return "\n".join([
        "VERSION 5.8 ;", "MACRO bdm_tile", "  CLASS BLOCK ;",
        f"  SIZE {TILE_WIDTH} BY {TILE_HEIGHT} ;", "END bdm_tile", "END LIBRARY", ""])


def top_def(channel_um=39.84, die_height_um=1958.04):
    west = 20160
    east = west + round((TILE_WIDTH + channel_um) * 1000)
    south = 22680
    north = 1149120
    components = [
        f"- u_tile0 bdm_tile + FIXED ( {west} {north} ) N ;",
        f"- u_tile1 bdm_tile + FIXED ( {east} {north} ) FN ;",
        f"- u_tile2 bdm_tile + FIXED ( {west} {south} ) FS ;",
        f"- u_tile3 bdm_tile + FIXED ( {east} {south} ) S ;",
    ]
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN bdm_top ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( 2973600 {round(die_height_um * 1000)} ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN", ""])


def tile_def(rows=57):
    # One 256x16 buffer (57,521 um^2) in a core 1,000 sites wide
    lines = [f"ROW ROW_{index} CoreSite 0 {index * 3780} N DO 1000 BY 1 STEP 480 0 ;" for index in range(rows)]
    components = [
        "- deskew RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 0 0 ) N ;",
        "- filler sg13g2_fill_8 + PLACED ( 430080 0 ) N ;",
    ]
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN bdm_tile ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( 480000 {rows * 3780} ) ;", *lines,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN", ""])


def signoff_report(name, ir_pct=None):
    # As the sign-off command writes it: a check's figure as a table, the
    # report's as a number
    checks = {}
    figures = {}
    if ir_pct is not None:
        checks["ir"] = {"status": "pass", "items": [], "notes": [],
                        "figures": {"ir_drop_pct": {"value": ir_pct, "recorded": False, "scale": None}}}
        figures["ir_drop_pct"] = ir_pct
    return json.dumps({"name": name, "top": name, "verdict": "FAIL", "not_run": [], "figures": figures,
                       "checks": checks})


def tile_view(insertion_ns):
    arcs = "".join(
        f"      timing() {{\n        timing_sense : positive_unate;\n        timing_type : {kind};\n"
        f"        cell_rise(scalar) {{\n          values(\"{insertion_ns:.5f}\");\n        }}\n"
        f"        cell_fall(scalar) {{\n          values(\"{insertion_ns:.5f}\");\n        }}\n      }}\n"
        for kind in ("min_clock_tree_path", "max_clock_tree_path"))
    return ("library (bdm_tile_slow) {\n  cell (bdm_tile) {\n    pin(\"clk\") {\n      direction : input;\n"
            f"{arcs}    }}\n  }}\n}}\n")


def write_inputs(tmp_path, channel_um=39.84, die_height_um=1958.04, rows=57, tile_ir=1.6, top_ir=0.8,
                 top_report=True):
    (tmp_path / "bdm_tile.lef").write_text(tile_lef())
    (tmp_path / "top.def").write_text(top_def(channel_um, die_height_um))
    (tmp_path / "tile.def").write_text(tile_def(rows))
    (tmp_path / "tile.json").write_text(signoff_report("bdm_tile", tile_ir))
    if top_report:
        (tmp_path / "top.json").write_text(signoff_report("bdm_top", top_ir))


def run_check(tmp_path, items, *extra):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--only", items,
         "--tile-def", str(tmp_path / "tile.def"), "--tile-floorplan-def", str(tmp_path / "tile.def"),
         "--top-def", str(tmp_path / "top.def"),
         "--tile-lef", str(tmp_path / "bdm_tile.lef"), "--tile-view", str(tmp_path / "bdm_tile_slow.lib"),
         "--tile-signoff", str(tmp_path / "tile.json"), "--top-signoff", str(tmp_path / "top.json"),
         "--tile-database", str(tmp_path / "missing.odb"), "--top-database", str(tmp_path / "missing.odb"),
         "--out", str(tmp_path / "out"), *extra],
        capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_good_layout_passes(tmp_path):
    write_inputs(tmp_path)
    code, output = run_check(tmp_path, "utilization,channel,aspect,ir")
    assert code == 0, output
    assert output.count("PASS  ") == 4
    assert "55.6%" in output


@pytest.mark.parametrize("fault, item, words", [
    ({"channel_um": 60.0}, "channel", "u_tile0 to u_tile1 60.00 um"),
    ({"channel_um": -5.0}, "channel", "-5.00 um"),
    ({"die_height_um": 1487.0}, "aspect", "2.000"),
    ({"rows": 40}, "utilization", "79.3%"),
    ({"tile_ir": 2.4}, "ir", "tile 2.40%"),
    ({"tile_ir": 1.9, "top_ir": 1.2}, "ir", "top 1.20%"),
    ({"top_report": False}, "ir", "input missing"),
    ({"tile_ir": None}, "ir", "the ir check did not run"),
])
def test_bad_input_fails(tmp_path, fault, item, words):
    write_inputs(tmp_path, **fault)
    code, output = run_check(tmp_path, item)
    assert code == 1, output
    assert "FAIL  " in output
    assert words in output


def test_view_before_the_clock_tree_fails(tmp_path):
    write_inputs(tmp_path)
    (tmp_path / "bdm_tile_slow.lib").write_text(tile_view(0.0))
    code, output = run_check(tmp_path, "insertion")
    assert code == 1, output
    assert "written before the clock tree" in output


def test_missing_databases_fail(tmp_path):
    write_inputs(tmp_path)
    (tmp_path / "bdm_tile_slow.lib").write_text(tile_view(1.7))
    code, output = run_check(tmp_path, "insertion,port_skew", "--timer", "true")
    assert code == 1, output
    assert output.count("input missing") == 2
    assert "TARGETS FAIL: 2 of 2 failed" in output


def test_missing_layout_fails(tmp_path):
    code, output = run_check(tmp_path, "utilization,channel,aspect")
    assert code == 1, output
    assert output.count("input missing") == 3


# The timer stands in for the layout tool: it notes the speed grade that
# it was given and gives the tile's port registers a clock arrival.
FAKE_TIMER = """import os, sys
with open(sys.argv[1] + ".grade", "w") as handle:
    handle.write(os.environ.get("GRADE", "none"))
print("arrival register 1.70")
print("arrival register 1.75")
"""


@pytest.mark.parametrize("extra, grade", [((), "none"), (("--grade", "160"), "160")])
def test_grade_reaches_the_timer(tmp_path, monkeypatch, extra, grade):
    monkeypatch.delenv("GRADE", raising=False)
    write_inputs(tmp_path)
    (tmp_path / "bdm_tile_slow.lib").write_text(tile_view(1.7))
    (tmp_path / "tile.odb").write_text("database")
    (tmp_path / "timer.py").write_text(FAKE_TIMER)
    code, output = run_check(tmp_path, "insertion", "--timer", f"{sys.executable} {tmp_path / 'timer.py'}",
                             "--tile-database", str(tmp_path / "tile.odb"), *extra)
    assert code == 0, output
    assert (tmp_path / "out" / "tile_clock_arrival.tcl.grade").read_text() == grade
