# ============================================================================
# test_scan_shift.py : shift simulation on a small good and broken netlist
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_shift.py"
MOVE = ROOT / "tests" / "scan" / "move_scan_input.py"

# Chain 0 runs through a buffer, chain 1 ends on a flop behind a clock gate,
# whose clock arrives a step later than its neighbour's.
NETLIST = r"""module bdm_tile (clk, rst_n, smp_valid, smp_first, smp_data, pcmd_valid, pcmd_kind,
    pcmd_slot, pcmd_src_slot, pcmd_mask, rec_ready, cfg_valid, cfg_addr, cfg_data,
    test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input smp_valid;
 input smp_first;
 input [23:0] smp_data;
 input pcmd_valid;
 input [2:0] pcmd_kind;
 input [3:0] pcmd_slot;
 input [3:0] pcmd_src_slot;
 input [15:0] pcmd_mask;
 input rec_ready;
 input cfg_valid;
 input [4:0] cfg_addr;
 input [15:0] cfg_data;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q1_buffered;
 wire q3;
 wire gated_clk;

 sg13g2_sdfrbpq_1 \u_first.flop$_DFF_  (.Q(q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(smp_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_first.flop2$_DFF_  (.Q(q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(q0),
    .D(q0),
    .SCE(scan_en));
 sg13g2_buf_1 chain_buffer (.A(q1),
    .X(q1_buffered));
 sg13g2_sdfrbpq_1 last0 (.Q(scan_out[0]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(q1_buffered),
    .D(q1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 first1 (.Q(q3),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(smp_first),
    .SCE(scan_en));
 sg13g2_slgcp_1 gate (.GATE(cfg_valid),
    .SCE(test_mode),
    .CLK(clk),
    .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 last1 (.Q(scan_out[1]),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(q3),
    .D(q3),
    .SCE(scan_en));
endmodule
"""

REPORT = """chain 0      3 flops  u_first.flop$_DFF_ -> last0
chain 1      2 flops  first1 -> last1
"""


def simulator():
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/sim.mk", "print-SCAN_SIMULATOR"],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0 and result.stdout.strip(), result.stderr
    return result.stdout.strip()


def run_shift(tmp_path, netlist):
    (tmp_path / "report.rpt").write_text(REPORT)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "bdm_tile", "--netlist", str(netlist), "--report", str(tmp_path / "report.rpt"),
         "--out", str(tmp_path / "out"), "--simulator", simulator()],
        capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_good_chains_pass(tmp_path):
    netlist = tmp_path / "good.v"
    netlist.write_text(NETLIST)
    code, output = run_shift(tmp_path, netlist)
    assert code == 0, output
    assert "SCAN SHIFT PASS bdm_tile" in output
    assert "chain 0 length 3" in output and "chain 1 length 2" in output


def test_moved_scan_input_fails(tmp_path):
    good = tmp_path / "good.v"
    good.write_text(NETLIST)
    broken = tmp_path / "broken.v"
    moved = subprocess.run([sys.executable, str(MOVE), "bdm_tile", str(good), str(broken)],
                           capture_output=True, text=True, cwd=ROOT)
    assert moved.returncode == 0, moved.stderr
    code, output = run_shift(tmp_path, broken)
    assert code == 1, output
    assert "SCAN SHIFT FAIL bdm_tile" in output
    assert "chain 0 length 3" in output and "0 mismatches" not in output.split("chain 0 length 3")[1].splitlines()[0]
    assert "forks" in output


def test_missing_netlist_is_an_error(tmp_path):
    code, output = run_shift(tmp_path, tmp_path / "missing.v")
    assert code == 2
    assert "SCAN SHIFT ERROR" in output


SPARE = """ sg13g2_sdfrbpq_1 spare_c00_flop_0 (.Q(),
    .CLK(1'b0),
    .RESET_B(1'b0),
    .SCD(1'b0),
    .D(1'b0),
    .SCE(1'b0));
endmodule
"""


def run_spares(tmp_path, netlist, *extra):
    (tmp_path / "report.rpt").write_text(REPORT)
    return subprocess.run(
        [sys.executable, str(SCRIPT), "bdm_tile", "--netlist", str(netlist), "--report", str(tmp_path / "report.rpt"),
         "--out", str(tmp_path / "out"), "--simulator", simulator(), *extra],
        capture_output=True, text=True, cwd=ROOT)


def test_spare_flops_stay_off_the_chains(tmp_path):
    netlist = tmp_path / "spare.v"
    netlist.write_text(NETLIST.replace("endmodule\n", SPARE))
    unlisted = run_spares(tmp_path, netlist)
    assert unlisted.returncode == 1 and "scan flops on no chain" in unlisted.stdout
    listed = run_spares(tmp_path, netlist, "--spares", "spare_*")
    assert listed.returncode == 0, listed.stdout
    chained = run_spares(tmp_path, netlist, "--spares", "last*")
    assert chained.returncode == 1 and "spare flop last0 is on chain 0" in chained.stdout


# A spare flop as the speed grade places it: clocked from the tree, every
# other input on a tie cell and Q open
CLOCKED_SPARE = """ wire spare_tie_net;
 sg13g2_tielo spare_c00_tie_0 (.L_LO(spare_tie_net));
 sg13g2_sdfrbpq_1 spare_c00_flop_0 (.CLK(clk),
    .RESET_B(spare_tie_net),
    .SCD(spare_tie_net),
    .D(spare_tie_net),
    .SCE(spare_tie_net));
endmodule
"""


def test_clocked_spare_flops_stay_off_the_chains(tmp_path):
    netlist = tmp_path / "clocked.v"
    netlist.write_text(NETLIST.replace("endmodule\n", CLOCKED_SPARE))
    listed = run_spares(tmp_path, netlist, "--spares", "spare_*")
    assert listed.returncode == 0, listed.stdout
    assert "bdm_tile: 5 scan flops of its own" in listed.stdout
    unlisted = run_spares(tmp_path, netlist)
    assert unlisted.returncode == 1 and "1 scan flops on no chain (first spare_c00_flop_0)" in unlisted.stdout


def test_clocked_spare_flop_on_a_chain_net_fails(tmp_path):
    netlist = tmp_path / "tapped.v"
    netlist.write_text(NETLIST.replace("endmodule\n", CLOCKED_SPARE.replace(".SCD(spare_tie_net)", ".SCD(q0)")))
    tapped = run_spares(tmp_path, netlist, "--spares", "spare_*")
    assert tapped.returncode == 1, tapped.stdout
    assert "forks after 1 flops into" in tapped.stdout and "spare_c00_flop_0" in tapped.stdout
