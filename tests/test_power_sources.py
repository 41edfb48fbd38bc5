"""The feed points of the drop analysis, from a small grid."""

import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "power_sources"


def run(def_file, out, *options):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_sources.py"), "--def", str(def_file),
                           "--out", str(out), *options], capture_output=True, text=True)


def test_each_bump_feeds_the_straps_of_its_net(tmp_path):
    out = tmp_path / "power.toml"
    result = run(CASES / "grid.def", out)
    assert result.returncode == 0, result.stderr
    sources = tomllib.loads(out.read_text())["power"]["sources"]
    # a 2 x 2 array at 40 um: VDD at (20, 20) and (60, 60), VSS at (60, 20) and (20, 60)
    assert sorted({point[1] for point in sources["VDD"]}) == [20.0, 60.0]
    assert sorted({point[1] for point in sources["VSS"]}) == [22.0, 58.0]
    assert all(point[0] == "M9" for point in sources["VDD"] + sources["VSS"])
    assert len(sources["VDD"]) == 6 and len(sources["VSS"]) == 6


def test_a_bump_without_a_strap_of_its_net_fails(tmp_path):
    grid = (CASES / "grid.def").read_text().replace("( 58000 1000 ) ( 58000 79000 )", "( 40000 1000 ) ( 40000 79000 )")
    bad = tmp_path / "bad.def"
    bad.write_text(grid)
    result = run(bad, tmp_path / "power.toml")
    assert result.returncode == 1
    assert "no VSS strap under the bump" in result.stderr


def test_a_def_without_special_nets_fails(tmp_path):
    bad = tmp_path / "bad.def"
    bad.write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 80000 80000 ) ;\nEND DESIGN\n")
    result = run(bad, tmp_path / "power.toml")
    assert result.returncode == 1
