# ============================================================================
# test_flat_report.py : flat timing judge on small sessions
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "flat_report.py"

BUDGETS = """[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]
"""

TOP_DEF = """VERSION 5.8 ;
DESIGN bdm_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
- u_tile0 bdm_tile + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
"""

COLUMNS = ["instance", "port", "direction", "check", "status", "outside_ns", "transition", "launch", "capture",
           "slack_ns", "startpoint", "endpoint", "boundary", "uncertainty_ns"]


def write_session(folder, mode, period):
    folder.mkdir(parents=True)
    facts = [("mode", mode), ("corner", "slow"), ("tiles", "u_tile0"), ("period", "clk", f"{period:.6f}"),
             ("unannotated_loaded", "0"), ("unresolved_annotation", "0"), ("setup_wns", "0.4"), ("setup_tns", "0.0"),
             ("hold_wns", "0.1"), ("hold_tns", "0.0"), ("unmeasured_registers", "0"),
             ("mean_arrival", "top", "1.0", "10", "0.9", "1.1"), ("mean_arrival", "u_tile0", "1.1", "10", "1.0", "1.2"),
             ("end", "complete")]
    (folder / "session.tsv").write_text("".join("\t".join(fact) + "\n" for fact in facts))
    rows = [["u_tile0", "smp_valid", "input", check, "timed", outside, "rise", "clk", "clk", "1.0", "a/Q", "b/D",
             "c/A", "0.1"] for check, outside in (("setup", "1.2"), ("hold", "0.3"))]
    (folder / "ports.tsv").write_text("\t".join(COLUMNS) + "\n" + "".join("\t".join(row) + "\n" for row in rows))


def judge(tmp_path, periods, *extra):
    (tmp_path / "budgets.toml").write_text(BUDGETS)
    (tmp_path / "top.def").write_text(TOP_DEF)
    for name, period in periods.items():
        write_session(tmp_path / "flat" / name, name.split("_")[0], period)
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--flat-dir", str(tmp_path / "flat"), "--sessions", *periods,
         "--budgets", str(tmp_path / "budgets.toml"), "--top-def", str(tmp_path / "top.def"), *extra],
        capture_output=True, text=True, cwd=ROOT)


def test_sessions_pass_without_a_period(tmp_path):
    result = judge(tmp_path, {"func_slow": 7.299, "shift_slow": 40.0})
    assert result.returncode == 0, result.stdout
    assert result.stdout.endswith("FLAT TIMING PASS\n")
    assert "clk period" not in result.stdout


def test_grade_period_passes(tmp_path):
    result = judge(tmp_path, {"func_slow": 6.25, "func_fast": 6.25, "shift_slow": 40.0}, "--period", "func=6.25")
    assert result.returncode == 0, result.stdout
    assert re.search(r"func_slow +6\.250 +6\.250\n", result.stdout), result.stdout
    assert re.search(r"shift_slow +40\.000 +-\n", result.stdout), result.stdout


@pytest.mark.parametrize("periods, required, words", [
    ({"func_slow": 7.299}, "func=6.25", "func_slow: clk period 7.299 ns, where func mode requires 6.25 ns"),
    ({"func_slow": 6.25, "func_fast": 7.299}, "func=6.25", "func_fast: clk period 7.299 ns"),
    ({"shift_slow": 40.0}, "func=6.25", "no session of func mode, whose clk period is required"),
])
def test_wrong_or_missing_period_fails(tmp_path, periods, required, words):
    result = judge(tmp_path, periods, "--period", required)
    assert result.returncode == 1, result.stdout
    assert "FLAT TIMING FAIL" in result.stdout
    assert words in result.stdout


def test_unreadable_period_is_refused(tmp_path):
    result = judge(tmp_path, {"func_slow": 6.25}, "--period", "func")
    assert result.returncode == 2
    assert "give MODE=NS" in result.stderr
