"""The clock report on small arrival lists, good and broken."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "clock_report.py"
CASES = ROOT / "tests" / "cases" / "clock_report"


def run(*names):
    return subprocess.run([sys.executable, str(SCRIPT), *[str(CASES / name) for name in names]],
                          capture_output=True, text=True)


def test_good_corners_pass():
    result = run("slow.rpt", "fast.rpt")
    assert result.returncode == 0, result.stderr
    assert "insertion delay ps: min 316.0, mean 328.0, max 340.0" in result.stdout
    assert "skew ps: 8.0 between midpoints, 24.0 from earliest to latest" in result.stdout
    east = [line.split() for line in result.stdout.splitlines() if line.split()[:1] == ["east"]]
    assert east == [["east", "1", "0.0", "+4.0"], ["east", "1", "0.0", "+4.0"]]
    assert "u_bank.u_macro/clk" in result.stdout and "+31.0" in result.stdout


def test_late_port_register_fails():
    result = run("slow.rpt", "fast_late_east.rpt")
    assert result.returncode == 1
    assert "u_update_issue.data[1]/CLK on the east edge is +34.0 ps from the mean" in result.stderr


def test_unreadable_line_fails():
    result = run("slow_short_line.rpt")
    assert result.returncode == 1
    assert "slow_short_line.rpt:7: cannot read" in result.stderr


def test_missing_report_fails():
    result = run("slow.rpt", "typical.rpt")
    assert result.returncode == 1
    assert "typical.rpt: missing" in result.stderr
