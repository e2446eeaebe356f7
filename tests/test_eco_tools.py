# ============================================================================
# test_eco_tools.py : ECO cone finder, frozen table and start check
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import eco_cones  # noqa: E402

LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib" / \
    "sg13g2_stdcell_slow_1p08V_125C.lib"

HEADER = """module top (clk, rst_n, a, b, c, y);
 input clk;
 input rst_n;
 input a;
 input b;
 input c;
 output y;
"""

# r takes a AND b; s takes a XOR c.
OLD = HEADER + """ wire n1;
 wire n2;
 sg13g2_and2_1 g1 (.A(a), .B(b), .X(n1));
 sg13g2_xor2_1 g2 (.A(a), .B(c), .X(n2));
 sg13g2_dfrbpq_1 \\r$_DFF_  (.Q(y), .CLK(clk), .D(n1), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \\s$_DFF_  (.Q(q), .CLK(clk), .D(n2), .RESET_B(rst_n));
endmodule
"""

# r takes a OR b, s is unchanged though built from other gates, and t is new.
NEW = HEADER + """ wire m1;
 wire m2;
 wire m3;
 wire m4;
 sg13g2_or2_1 h1 (.A(a), .B(b), .X(m1));
 sg13g2_xnor2_1 h2 (.A(a), .B(c), .Y(m2));
 sg13g2_inv_1 h3 (.A(m2), .Y(m3));
 sg13g2_nand2_1 h4 (.A(m3), .B(b), .Y(m4));
 sg13g2_dfrbpq_1 \\r$_DFF_  (.Q(y), .CLK(clk), .D(m1), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \\s$_DFF_  (.Q(q), .CLK(clk), .D(m3), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \\t$_DFF_  (.Q(p), .CLK(clk), .D(m4), .RESET_B(rst_n));
endmodule
"""


def needs_kit():
    if not LIBERTY.exists():
        pytest.fail(f"{LIBERTY} is missing")


def run_cones(tmp_path, old, new, start):
    for name, text in (("old.v", old), ("new.v", new), ("start.v", start)):
        (tmp_path / name).write_text(text)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "eco_cones.py"), "--old", str(tmp_path / "old.v"),
         "--new", str(tmp_path / "new.v"), "--start", str(tmp_path / "start.v"), "--liberty", str(LIBERTY),
         "--out", str(tmp_path / "patch.tcl"), "--report", str(tmp_path / "cones.rpt"),
         "--work", str(tmp_path / "proofs"), "--vectors", "1024"],
        capture_output=True, text=True, cwd=ROOT)


def test_changed_and_new_registers_are_found(tmp_path):
    needs_kit()
    result = run_cones(tmp_path, OLD, NEW, OLD)
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "cones.rpt").read_text()
    assert "changed r$_DFF_/D" in report
    assert "changed s$_DFF_/D" not in report
    assert "new     t$_DFF_" in report
    # t's cone reads the XNOR of a and c, whose inverse the start netlist holds
    patch = (tmp_path / "patch.tcl").read_text()
    assert "start:n2" in patch


def test_prover_refutes_a_false_match(tmp_path):
    needs_kit()
    cells = eco_cones.read_liberty(str(LIBERTY))
    (tmp_path / "old.v").write_text(OLD)
    (tmp_path / "new.v").write_text(NEW)
    old = eco_cones.Graph(eco_cones.Netlist(str(tmp_path / "old.v")), cells)
    new = eco_cones.Graph(eco_cones.Netlist(str(tmp_path / "new.v")), cells)
    verdicts = eco_cones.prove_pairs(new, old, {"m1": "n1", "m3": "n2"}, str(tmp_path / "proofs"), "yosys-abc")
    assert verdicts == {"m1": "differs", "m3": "equal"}


def test_changed_clock_pin_is_refused(tmp_path):
    needs_kit()
    new = NEW.replace(".CLK(clk), .D(m1)", ".CLK(a), .D(m1)")
    result = run_cones(tmp_path, OLD, new, OLD)
    assert result.returncode == 1
    assert "cannot be patched" in (tmp_path / "cones.rpt").read_text()


# ----------------------------------------------------------------------------
# Frozen table and start check
# ----------------------------------------------------------------------------
def frozen(tmp_path, *extra):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "frozen_table.py"), "--removed", str(tmp_path / "removed.txt"),
         "--start", "build/start.def", "--keep", "pins", "placement", "--reason", "swept",
         "--out", str(tmp_path / "frozen.toml"), *extra], capture_output=True, text=True, cwd=ROOT)


def test_frozen_table_check_fails_on_a_stale_table(tmp_path):
    (tmp_path / "removed.txt").write_text("b\na\n")
    assert frozen(tmp_path).returncode == 0
    assert '  "a",\n  "b",\n' in (tmp_path / "frozen.toml").read_text()
    assert frozen(tmp_path, "--check").returncode == 0
    (tmp_path / "removed.txt").write_text("a\nb\nc\n")
    result = frozen(tmp_path, "--check")
    assert result.returncode == 1
    assert "differs" in result.stdout


def test_start_check_fails_on_another_file(tmp_path):
    script = str(ROOT / "scripts" / "check_sha256.sh")
    good = tmp_path / "start.def"
    good.write_text("DESIGN top ;\n")
    digest = subprocess.run(["sha256sum", str(good)], capture_output=True, text=True).stdout.split()[0]
    assert subprocess.run([script, str(good), digest], capture_output=True).returncode == 0
    good.write_text("DESIGN other ;\n")
    changed = subprocess.run([script, str(good), digest], capture_output=True, text=True)
    assert changed.returncode == 1 and "DIFFERS" in changed.stdout
    missing = subprocess.run([script, str(tmp_path / "none.def"), digest], capture_output=True, text=True)
    assert missing.returncode == 1 and "MISSING" in missing.stdout
