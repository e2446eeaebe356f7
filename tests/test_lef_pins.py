# ============================================================================
# test_lef_pins.py : pin comparison of two small abstracts
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "lef_pins.py"


def abstract(pins, width=100.0):
    lines = ["VERSION 5.8 ;", "MACRO bdm_top", "  CLASS BLOCK ;", f"  SIZE {width} BY 50.0 ;"]
    for name, (layer, box) in pins.items():
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {box} ;", "    END", f"  END {name}"]
    lines += ["END bdm_top", "END LIBRARY", ""]
    return "\n".join(lines)


PINS = {"clk": ("Metal3", "0.0 10.0 0.4 10.4"), "rst_n": ("Metal3", "0.0 20.0 0.4 20.4")}


def compare(tmp_path, before, after, *extra):
    (tmp_path / "before.lef").write_text(before)
    (tmp_path / "after.lef").write_text(after)
    return subprocess.run([sys.executable, str(SCRIPT), *extra, "bdm_top", str(tmp_path / "before.lef"),
                           str(tmp_path / "after.lef")], capture_output=True, text=True)


def test_same_pins_pass(tmp_path):
    result = compare(tmp_path, abstract(PINS), abstract(PINS), "--positions")
    assert result.returncode == 0, result.stdout
    assert result.stdout.startswith("PINS SAME bdm_top: 2 pins and 2 shapes")


def test_moved_pin_is_listed_with_its_shapes(tmp_path):
    moved = dict(PINS, rst_n=("Metal3", "0.0 30.0 0.4 30.4"))
    result = compare(tmp_path, abstract(PINS), abstract(moved), "--positions")
    assert result.returncode == 1
    assert ("lef_pins: pin rst_n differs now at INPUT SIGNAL Metal3 (0.000 30.000 0.400 30.400), "
            "was at INPUT SIGNAL Metal3 (0.000 20.000 0.400 20.400)") in result.stdout
    assert "clk" not in result.stdout.split("PINS DIFFER")[0]


def test_moved_pin_without_positions_is_named_alone(tmp_path):
    moved = dict(PINS, rst_n=("Metal3", "0.0 30.0 0.4 30.4"))
    result = compare(tmp_path, abstract(PINS), abstract(moved))
    assert result.returncode == 1
    assert "lef_pins: pin rst_n differs\n" in result.stdout


def test_new_pin_and_size_are_listed(tmp_path):
    grown = dict(PINS, aclk=("Metal4", "50.0 49.6 50.4 50.0"))
    result = compare(tmp_path, abstract(PINS), abstract(grown, width=120.0), "--positions")
    assert result.returncode == 1
    assert "lef_pins: size 120.0 by 50.0, was 100.0 by 50.0" in result.stdout
    assert "lef_pins: pin aclk is new at INPUT SIGNAL Metal4 (50.000 49.600 50.400 50.000)" in result.stdout


def test_missing_abstract_is_an_error(tmp_path):
    (tmp_path / "after.lef").write_text(abstract(PINS))
    result = subprocess.run([sys.executable, str(SCRIPT), "bdm_top", str(tmp_path / "none.lef"),
                             str(tmp_path / "after.lef")], capture_output=True, text=True)
    assert result.returncode == 2
    assert "lef_pins:" in result.stderr
