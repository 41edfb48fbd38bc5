"""The scan check against broken copies of the stitched netlist."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_scan  # noqa: E402
import simulation  # noqa: E402

NETLIST = ROOT / "build" / "layout" / "place.v"
WORK = ROOT / "build" / "checks" / "test_scan"

if not NETLIST.exists():
    message = f"scan check tests skipped: no stitched netlist {NETLIST.relative_to(ROOT)} (run make place first)"
    print(message, file=sys.__stderr__)
    pytest.skip(message, allow_module_level=True)


def make_variable(name):
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", f"print-variable: ; @echo $({name})",
                             "print-variable"], cwd=ROOT, capture_output=True, text=True, check=True)
    return result.stdout.strip()


def cell_models():
    return Path(make_variable("ASAP7_DIR")) / "verilog" / "stdcell"


@pytest.fixture(scope="module")
def traced():
    """The good netlist's text and chains."""
    models = simulation.kit_models(str(cell_models())) + simulation.macro_models(str(ROOT / "rtl" / "macros"))
    chains = check_scan.Chains(check_scan.Netlist(str(NETLIST), "iocu"), check_scan.cell_outputs(models))
    assert not chains.errors, chains.errors
    return NETLIST.read_text(), chains


def instance_span(text, name):
    """Start and end of an instance statement, found by its name."""
    match = re.search(r"(?<=[\s\\])" + re.escape(name) + r"\s+\(.*?\);", text, re.S)
    assert match, f"no instance {name} in the netlist"
    return match.start(), match.end()


def set_pin(text, name, pin, value):
    """Connects a pin of an instance to the given text and returns the new netlist and the old connection."""
    start, end = instance_span(text, name)
    block = text[start:end]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    assert match, f"{name} has no pin {pin}"
    block = block[:match.start(1)] + value + block[match.end(1):]
    return text[:start] + block + text[end:], match.group(1)


def run_check(netlist, work):
    simulator = f"tools/sim_run.sh {make_variable('SIM')}"
    return subprocess.run(
        [sys.executable, "scripts/check_scan.py", "--netlist", str(netlist), "--cells", str(cell_models()),
         "--macros", "rtl/macros", "--bench", "scripts/check_scan_tb.sv", "--simulator", simulator,
         "--threads", "2", "--out", str(work / "out")],
        cwd=ROOT, capture_output=True, text=True, timeout=1200)


def fresh(name):
    work = WORK / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    return work


def test_swapped_scan_inputs_fail(traced):
    """Two flops of one chain trade scan inputs, which shortens the chain and closes the rest into a ring."""
    text, chains = traced
    order = chains.order[5]
    first, second = order[100], order[600]
    text, first_input = set_pin(text, first, "SI", "@SWAP@")
    text, second_input = set_pin(text, second, "SI", first_input)
    text = text.replace("@SWAP@", second_input, 1)
    work = fresh("swapped")
    broken = work / "place.v"
    broken.write_text(text)

    result = run_check(broken, work)
    print(result.stdout)
    assert result.returncode == 1
    assert "lie on no chain" in result.stdout


def test_clock_gate_without_test_enable_fails(traced):
    """A clock gate whose test enable is tied low leaves its flops unclocked in shift, which only the
    simulation can see."""
    text, chains = traced
    gates = {}
    for name, (cell, pins) in chains.netlist.instances.items():
        if cell.startswith("ICG"):
            gates[pins["GCLK"][0]] = name
    loads = {}
    for flop in chains.flops:
        clock = chains.netlist.instances[flop][1]["CLK"][0]
        if clock in gates:
            loads[gates[clock]] = loads.get(gates[clock], 0) + 1
    assert loads, "no flop is clocked through a clock gate"
    gate = max(loads, key=loads.get)
    text, _ = set_pin(text, gate, "SE", "1'b0")
    work = fresh("gate")
    broken = work / "place.v"
    broken.write_text(text)

    result = run_check(broken, work)
    print(result.stdout)
    assert result.returncode == 1
    assert "simulation:" in result.stdout
    assert re.search(r"FAIL: chain \d+: [1-9]\d* of \d+ bits wrong", result.stdout)
