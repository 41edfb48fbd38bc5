"""The target check on small layouts, one for each target it holds, and on the real placement."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "targets"
SETTINGS = ROOT / "flow" / "settings.tcl"
LEF_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lef"
PLACED = ROOT / "build" / "layout" / "3_place.def"


def run_check(layout, start=None):
    layout = Path(layout)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_targets.py"), "--def", str(layout),
                             "--start", str(start or layout), "--settings", str(SETTINGS),
                             "--lef-dir", str(LEF_DIR)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


def test_good_layout_passes():
    code, output = run_check(CASES / "good.def")
    assert code == 0, output
    assert failures(output) == [], output
    assert "target check passed" in output


def test_fill_and_taps_stay_out_of_the_threshold_share():
    # The good case holds 30 SLVT decap and fill cells, which would put the share over 25% if they counted.
    code, output = run_check(CASES / "good.def")
    assert code == 0, output
    assert "SLVT share           10.5% (4 of 38 cells)" in output, output
    assert "34 taps, fill and decap left out" in output, output


@pytest.mark.parametrize("case, start, expected", [
    ("slvt.def", None, "SLVT share           36.8% (14 of 38 cells), at most 25%"),
    ("good.def", "sparse_start.def", "start utilization    24.4%"),
    ("elongated.def", None, "near-square outline  die aspect 1.46"),
    ("extra_chain.def", None, "scan chain count     17 scan inputs, 16 wanted"),
    ("uneven_chains.def", None, "scan chain lengths   1 to 2 flops in 16 chains"),
    ("unknown_cell.def", None, "no LEF size for NOSUCHx1_ASAP7_75t_R"),
    ("truncated.def", None, "unreadable layout"),
])
def test_each_miss_fails(case, start, expected):
    code, output = run_check(CASES / case, start and CASES / start)
    assert code == 1, output
    found = failures(output)
    assert any(expected in line for line in found), output
    assert "target check FAILED" in output


def test_missing_layout_fails(tmp_path):
    code, output = run_check(tmp_path / "final.def", CASES / "good.def")
    assert code == 1
    assert "FAIL  missing" in output


@pytest.mark.skipif(not PLACED.exists(), reason="no placed design in build/layout")
def test_placed_design_meets_the_targets():
    code, output = run_check(PLACED, PLACED.parent / "2_scan.def")
    assert code == 0, output
