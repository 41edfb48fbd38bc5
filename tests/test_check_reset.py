"""The reset check against a copy of the RTL in which one valid register loses its reset."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WORK = ROOT / "build" / "checks" / "test_reset"

# the reset branch of the memory port's address valid
LOST_RESET = re.compile(r"if \(!reset_n\) begin\s*mem_awvalid <= 1'b0;\s*end else if")


def make_variable(name):
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", f"print-variable: ; @echo $({name})",
                             "print-variable"], cwd=ROOT, capture_output=True, text=True, check=True)
    return result.stdout.strip()


def rtl_copy(name):
    work = WORK / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    return work


def run_check(sources):
    simulator = f"tools/sim_run.sh {make_variable('SIM')}"
    cells = Path(make_variable("ASAP7_DIR")) / "verilog" / "stdcell"
    return subprocess.run(
        [sys.executable, "scripts/check_reset.py", "--design", "design.json", "--sources", str(sources),
         "--only", "rtl", "--cells", str(cells), "--macros", "rtl/macros", "--bench", "scripts/check_reset_tb.sv",
         "--no-assertions", "--simulator", simulator, "--threads", "2", "--out", str(sources / "out")],
        cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_intact_copy_passes():
    work = rtl_copy("intact")
    result = run_check(work)
    print(result.stdout)
    assert result.returncode == 0
    assert "control outputs known in every cycle: 16 of 16" in result.stdout


def test_lost_reset_fails():
    work = rtl_copy("lost_reset")
    path = work / "rtl" / "iocu_memory_issue.sv"
    text, count = LOST_RESET.subn("if", path.read_text(), count=1)
    assert count == 1, "the reset of mem_awvalid is no longer written as this test expects"
    path.write_text(text)

    result = run_check(work)
    print(result.stdout)
    assert result.returncode == 1
    assert "FAIL: rtl: control output mem_awvalid is unknown" in result.stdout
