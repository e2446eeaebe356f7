# ============================================================================
# test_metal_eco.py : spare rewiring finder and DEF splice
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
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

# r takes a AND b, s is a register that r will read.
OLD = HEADER + """ wire n1;
 wire q;
 sg13g2_and2_1 g1 (.A(a), .B(b), .X(n1));
 sg13g2_dfrbpq_1 \\r$_DFF_  (.Q(y), .CLK(clk), .D(n1), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \\s$_DFF_  (.Q(q), .CLK(clk), .D(c), .RESET_B(rst_n));
endmodule
"""

# r takes (a AND b) OR s.
NEW = HEADER + """ wire m1;
 wire m2;
 wire q;
 sg13g2_and2_1 h1 (.A(a), .B(b), .X(m1));
 sg13g2_or2_1 h2 (.A(m1), .B(q), .X(m2));
 sg13g2_dfrbpq_1 \\r$_DFF_  (.Q(y), .CLK(clk), .D(m2), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \\s$_DFF_  (.Q(q), .CLK(clk), .D(c), .RESET_B(rst_n));
endmodule
"""

SPARES = {"or2": "sg13g2_or2_1", "and2": "sg13g2_and2_1", "inv": "sg13g2_inv_1", "mux2": "sg13g2_mux2_1"}
INPUTS = {"or2": "AB", "and2": "AB", "inv": "A", "mux2": ["A0", "A1", "S"]}
OUTPUT = {"or2": "X", "and2": "X", "inv": "Y", "mux2": "X"}


def start_netlist(kinds):
    """The old netlist with one cluster of tied spares of the given kinds."""
    lines = [" wire spare_c00_tie_0_net;", " sg13g2_tielo spare_c00_tie_0 (.L_LO(spare_c00_tie_0_net));"]
    for kind in kinds:
        pins = ", ".join(".%s(spare_c00_tie_0_net)" % pin for pin in INPUTS[kind])
        lines.append(" wire spare_c00_%s_0_out;" % kind)
        lines.append(" %s spare_c00_%s_0 (%s, .%s(spare_c00_%s_0_out));" % (SPARES[kind], kind, pins, OUTPUT[kind], kind))
    return OLD.replace("endmodule", "\n".join(lines) + "\nendmodule")


def start_def(kinds):
    places = {"g1": 10, "r$_DFF_": 20, "s$_DFF_": 30, "spare_c00_tie_0": 40}
    places.update({"spare_c00_%s_0" % kind: 50 + index for index, kind in enumerate(kinds)})
    rows = ["- %s CELL + PLACED ( %d 0 ) N ;" % (name.replace("[", "\\["), x * 1000) for name, x in places.items()]
    return "\n".join(["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
                      "COMPONENTS %d ;" % len(rows), *rows, "END COMPONENTS", "END DESIGN", ""])


def run_finder(tmp_path, new, kinds):
    (tmp_path / "old.v").write_text(OLD)
    (tmp_path / "new.v").write_text(new)
    (tmp_path / "start.v").write_text(start_netlist(kinds))
    (tmp_path / "start.def").write_text(start_def(kinds))
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "metal_eco.py"), "--old", str(tmp_path / "old.v"),
         "--new", str(tmp_path / "new.v"), "--start", str(tmp_path / "start.v"), "--def", str(tmp_path / "start.def"),
         "--liberty", str(LIBERTY), "--out", str(tmp_path / "rewire.tcl"), "--report", str(tmp_path / "eco.rpt"),
         "--used", str(tmp_path / "used.txt"), "--vectors", "1024"],
        capture_output=True, text=True, cwd=ROOT)


def needs_kit():
    if not LIBERTY.exists():
        pytest.fail(f"{LIBERTY} is missing")


def test_gating_is_found_and_built_from_a_spare(tmp_path):
    needs_kit()
    result = run_finder(tmp_path, NEW, ["or2", "and2", "inv", "mux2"])
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "eco.rpt").read_text()
    assert "gating   n1 | s" in report
    rewire = (tmp_path / "rewire.tcl").read_text()
    assert "{join {spare_c00_or2_0} A {n1}}" in rewire
    assert "{join {spare_c00_or2_0} B {q}}" in rewire
    assert "{move {r$_DFF_} D {eco2_spare_c00_or2_0}}" in rewire
    assert (tmp_path / "used.txt").read_text().splitlines()[1:] == ["spare_c00_or2_0"]


def test_missing_spare_kind_is_a_miss(tmp_path):
    needs_kit()
    result = run_finder(tmp_path, NEW, ["and2", "inv", "mux2"])
    assert result.returncode == 1
    assert "no placement of the gatings within the unused spares" in (tmp_path / "eco.rpt").read_text()
    assert not (tmp_path / "rewire.tcl").exists()


def test_change_beyond_a_gating_is_a_miss(tmp_path):
    needs_kit()
    new = NEW.replace("sg13g2_or2_1 h2 (.A(m1), .B(q), .X(m2));", "sg13g2_xor2_1 h2 (.A(m1), .B(c), .X(m2));")
    result = run_finder(tmp_path, new, ["or2", "and2", "inv", "mux2"])
    assert result.returncode == 1
    assert "fault" in (tmp_path / "eco.rpt").read_text()


# ----------------------------------------------------------------------------
# DEF splice
# ----------------------------------------------------------------------------
BASE = """VERSION 5.8 ;
DESIGN top ;
VIAS 1 ;
    - via_a + RECT Metal1 ( 0 0 ) ( 10 10 ) ;
END VIAS
NETS 2 ;
    - n1 ( g1 X ) ( r D ) + USE SIGNAL ;
    - n2 ( g2 X ) ( s D ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( 100 0 ) ;
END NETS
END DESIGN
"""

ROUTED = """VERSION 5.8 ;
DESIGN top ;
VIAS 2 ;
    - via_a + RECT Metal1 ( 0 0 ) ( 10 10 ) ;
    - via_b + RECT Metal2 ( 0 0 ) ( 20 20 ) ;
END VIAS
NETS 2 ;
    - n1 ( g1 X ) ( r D ) + USE SIGNAL
      + ROUTED Metal3 ( 0 50 ) ( 200 50 ) via_b ;
    - n2 ( g2 X ) ( s D ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def splice(tmp_path, routed):
    (tmp_path / "base.def").write_text(BASE)
    (tmp_path / "routed.def").write_text(routed)
    (tmp_path / "nets.txt").write_text("n1\n")
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "splice_def.py"), "--base", str(tmp_path / "base.def"),
         "--routed", str(tmp_path / "routed.def"), "--nets", str(tmp_path / "nets.txt"), "--out", str(tmp_path / "out.def")],
        capture_output=True, text=True)


def test_splice_takes_only_the_named_nets(tmp_path):
    result = splice(tmp_path, ROUTED)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.def").read_text()
    assert "+ ROUTED Metal3 ( 0 50 ) ( 200 50 ) via_b ;" in text
    assert "+ ROUTED Metal2 ( 0 0 ) ( 100 0 ) ;" in text
    assert "VIAS 2 ;" in text and "- via_b" in text


def test_splice_refuses_other_pins_and_unrouted_nets(tmp_path):
    result = splice(tmp_path, ROUTED.replace("( r D ) + USE SIGNAL\n", "( t D ) + USE SIGNAL\n"))
    assert result.returncode == 1 and "other pins" in result.stderr
    result = splice(tmp_path, ROUTED.replace("\n      + ROUTED Metal3 ( 0 50 ) ( 200 50 ) via_b ;", " ;"))
    assert result.returncode == 1 and "not routed" in result.stderr
