# ============================================================================
# test_antenna_report.py : verdicts of the antenna marker summary
# ============================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "antenna_report.py"

CATEGORIES = """
 <categories>
  <category><name>'Ant.b_Metal1'</name></category>
  <category><name>'Ant.b_Metal2'</name></category>
  <category><name>'Ant.g'</name></category>
 </categories>
"""


def marker(rule, ratios):
    values = "".join(f"<value>[#{name}_ratio] float: {ratio}</value>" for name, ratio in ratios.items())
    return f"<item><category>'{rule}'</category><values><value>polygon: (0,0;0,1;1,1;1,0)</value>{values}</values></item>"


def run(tmp_path, items, categories=CATEGORIES):
    database = tmp_path / "antenna.lyrdb"
    database.write_text(f"<report-database>{categories}<items>{''.join(items)}</items></report-database>")
    result = subprocess.run([sys.executable, str(SCRIPT), str(database), "--limit", "200"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_no_marker_passes(tmp_path):
    status, output = run(tmp_path, [])
    assert status == 0
    assert "ANTENNA STRICT PASS" in output


def test_cumulative_ratio_over_the_limit_fails(tmp_path):
    status, output = run(tmp_path, [marker("Ant.b_Metal2", {"m1": 150, "m2": 80})])
    assert status == 1
    assert "worst ratio 230" in output


def test_marker_within_the_limit_passes(tmp_path):
    status, _ = run(tmp_path, [marker("Ant.b_Metal2", {"m1": 120, "m2": 60})])
    assert status == 0


def test_marker_without_a_ratio_fails(tmp_path):
    status, output = run(tmp_path, [marker("Ant.g", {})])
    assert status == 1
    assert "1 without a ratio" in output


def test_missing_or_empty_database_is_an_error(tmp_path):
    status, output = run(tmp_path, [], categories="")
    assert status == 2
    missing = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.lyrdb"), "--limit", "200"],
                             capture_output=True, text=True)
    assert missing.returncode == 2
