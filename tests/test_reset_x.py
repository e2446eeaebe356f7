# ============================================================================
# test_reset_x.py : four-state reset simulation, with and without a reset
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RUNNER = ROOT / "tests" / "reset_x" / "run_reset_x.py"


def simulator():
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/sim.mk", "print-RESET_X_SIMULATOR"],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0 and result.stdout.strip(), result.stderr
    return result.stdout.strip()


def run_reset(tmp_path, *extra):
    result = subprocess.run([sys.executable, str(RUNNER), "rtl", "--out", str(tmp_path), "--simulator", simulator(),
                             *extra], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_rtl_outputs_known_after_every_reset(tmp_path):
    code, output = run_reset(tmp_path)
    assert code == 0, output
    assert "RESET X PASS rtl" in output
    assert output.count("0 cycles with an unknown control output") == 3


def test_missing_reset_fails(tmp_path):
    code, output = run_reset(tmp_path, "--remove-line", "rtl/top/bdm_output_skid.sv", "pix_keep    <= 2'd0;")
    assert code == 1, output
    assert "unknown pix_keep" in output
    assert "RESET X FAIL rtl" in output


def test_absent_line_is_an_error(tmp_path):
    code, output = run_reset(tmp_path, "--remove-line", "rtl/top/bdm_output_skid.sv", "no such line")
    assert code == 2, output


def test_missing_reset_fails_in_sources_behind_a_link(tmp_path):
    # The sources of a patched release lie under the build link.
    link = tmp_path / "linked"
    link.symlink_to(ROOT / "rtl")
    design = json.loads((ROOT / "design.json").read_text())
    design["files"] = [str(link / name[len("rtl/"):]) for name in design["files"]]
    (tmp_path / "design.json").write_text(json.dumps(design))
    code, output = run_reset(tmp_path / "out", "--design-file", str(tmp_path / "design.json"),
                             "--remove-line", str(link / "top" / "bdm_output_skid.sv"), "pix_keep    <= 2'd0;")
    assert code == 1, output
    assert "unknown pix_keep" in output
