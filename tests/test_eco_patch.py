"""The ECO patch finder on a small netlist pair whose patch is known, and on inputs it must refuse."""

import copy
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_patch"
sys.path.insert(0, str(ROOT / "scripts"))

import eco_patch  # noqa: E402

TIES = {"1'b0": ("TIELOx1", "L"), "1'b1": ("TIELOx1", "L")}


def design(name):
    cells = eco_patch.read_liberty([CASES / "cells.lib"])
    result = eco_patch.Design(eco_patch.read_verilog(CASES / name, "top"), cells)
    result.simulate()
    return result


def run_script(new, *extra):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_patch.py"), "--base", str(CASES / "base.v"),
                           "--new", str(CASES / new), "--top", "top", "--liberty", str(CASES / "cells.lib"),
                           "--inverter", "INVx1", "--tie-low", "TIELOx1", "--tie-high", "TIELOx1",
                           "--out", "/dev/null", *extra], capture_output=True, text=True, timeout=120)


def apply_patch(base, patch):
    return eco_patch.apply_patch(base, patch)


def mismatches(patched, new):
    return eco_patch.mismatches(patched, new, ignore=["scan_*"])


def test_known_patch():
    base, new = design("base.v"), design("new.v")
    patch = eco_patch.make_patch(base, new, "INVx1", TIES)
    assert patch.changed == [("r1[0]", "D")]
    assert patch.new_registers == ["n0"]
    assert sorted(master for _, master, _ in patch.cells) == ["AND2x2", "DFFHQNx1", "INVx1", "OR2x2"]
    # The AND gate's output is substituted, because the new OR gate is its counterpart with the register clear.
    assert patch.unhooked == ["n1"]
    assert ("n0", "D", "base", "c") in patch.connections
    assert mismatches(apply_patch(base, patch), new) == []


def test_unchanged_design_gives_an_empty_patch():
    base = design("base.v")
    patch = eco_patch.make_patch(base, design("base.v"), "INVx1", TIES, ignore=["scan_*"])
    assert patch.cells == [] and patch.reconnections == [] and patch.unhooked == []


def test_comparison_sees_a_broken_patch():
    base, new = design("base.v"), design("new.v")
    patch = eco_patch.make_patch(base, new, "INVx1", TIES)
    missing = copy.deepcopy(patch)
    missing.connections = [row for row in patch.connections if row[:2] != ("n0", "D")]
    assert mismatches(apply_patch(base, missing), new) == [("n0", "D")]
    wrong = copy.deepcopy(patch)
    wrong.connections = [row[:2] + ("base", "q0") if row[:2] == ("eco_cell_2", "B") else row
                         for row in patch.connections]
    assert mismatches(apply_patch(base, wrong), new) == [("r1[0]", "D")]


def test_script_writes_the_patch(tmp_path):
    out = tmp_path / "patch.tcl"
    result = run_script("new.v", "--out", str(out))
    assert result.returncode == 0, result.stderr
    assert "patch: 4 cells" in result.stdout
    text = out.read_text()
    assert "{n0 DFFHQNx1}" in text and "{eco_cell_2 Y base n1}" in text


@pytest.mark.parametrize("new, message", [
    ("unknown_cell.v", "no Liberty for 1 masters"),
    ("port_change.v", "output port y changes"),
])
def test_script_refuses_bad_input(new, message):
    result = run_script(new)
    assert result.returncode != 0
    assert message in result.stderr + result.stdout


def test_script_stops_over_the_cell_limit():
    result = run_script("new.v", "--max-cells", "3")
    assert result.returncode != 0
    assert "over the limit of 3" in result.stderr + result.stdout


def test_liberty_reads_kit_layout():
    cells = eco_patch.read_liberty([CASES / "cells.lib"])
    assert cells["AO21x1"].inputs == ["A1", "A2", "B"]
    assert cells["SDFHx1"].cut and cells["SDFHx1"].inverted("QN")
    assert not cells["BUFx2"].cut
    assert eco_patch.compile_function("!(A * B) + C'") == "((~(v['A'] & v['B'])) | (~v['C']))"


def test_output_port_net_is_taken_last():
    base, new = design("base_port.v"), design("new_port.v")
    assert eco_patch.driver_rank(base, "y") > eco_patch.driver_rank(base, "z3")
    patch = eco_patch.make_patch(base, new, "INVx1", TIES)
    # The new register must load the buffer's input, never the port net between the buffer and the pin.
    assert ("n0", "D", "base", "z3") in patch.connections
    assert not any(row[2:] == ("base", "y") for row in patch.connections)


def test_patch_without_substitution_leaves_base_nets_alone():
    base, new = design("base.v"), design("new.v")
    patch = eco_patch.make_patch(base, new, "INVx1", TIES, substitute=False)
    assert patch.unhooked == [] and patch.merged == []
    assert [row[:2] for row in patch.reconnections] == [("r1[0]", "D")]
    # The copied OR gate takes the base's AND value as it is, before or after the buffer.
    assert [row[3] for row in patch.connections if row[:2] == ("eco_cell_2", "A")] in (["n1"], ["d1"])
    assert mismatches(apply_patch(base, patch), new) == []
    broken = copy.deepcopy(patch)
    broken.reconnections = []
    assert mismatches(apply_patch(base, broken), new) == [("r1[0]", "D")]


def test_duplicated_cells_keep_every_base_net_as_it_is():
    base, new = design("base.v"), design("new.v")
    patch = eco_patch.make_patch(base, new, "INVx1", TIES, duplicate=True)
    assert patch.unhooked == [] and patch.merged == []
    assert [row[:2] for row in patch.reconnections] == [("r1[0]", "D")]
    # New cells drive new nets alone, and the copy of the buffer g2 feeds r1.
    assert not any(row[1] == "Y" and row[2] == "base" for row in patch.connections)
    assert ("eco_cell_2", "BUFx2", "g2") in patch.cells
    assert mismatches(apply_patch(base, patch), new) == []
    broken = copy.deepcopy(patch)
    broken.connections = [row for row in patch.connections if row[:2] != ("eco_cell_2", "A")]
    assert mismatches(apply_patch(base, broken), new) == [("r1[0]", "D")]


def test_rare_nets_are_never_matched_by_signature():
    base, new = design("base_rare.v"), design("new_rare.v")
    # Both compares read 0 in every random vector, so their signatures agree though the gates differ.
    assert eco_patch.rare(base.values["t19"]) and eco_patch.rare(new.values["u19"])
    patch = eco_patch.make_patch(base, new, "INVx1", TIES)
    assert ("n0", "D", "base", "t19") not in patch.connections
    # The lower gates, which both trees share, are found by structure, and the rest is copied.
    assert ("gu1", "AND2x2") not in [(source, master) for _, master, source in patch.cells]
    assert ("gu19", "AND2x2") in [(source, master) for _, master, source in patch.cells]


def hidden_change(tmp_path):
    """base_rare.v with one bit of its compare constant flipped: the register's input changes in one vector of
    2**20, which random signatures never show."""
    text = (CASES / "base_rare.v").read_text().replace(".B(n19), .Y(t10)", ".B(x19), .Y(t10)")
    path = tmp_path / "new_hidden.v"
    path.write_text(text)
    cells = eco_patch.read_liberty([CASES / "cells.lib"])
    result = eco_patch.Design(eco_patch.read_verilog(path, "top"), cells)
    result.simulate()
    return result


def test_wrong_match_is_refused():
    base, new = design("base_rare.v"), design("new_rare.v")
    # The two compares agree on every random vector, so only the proof tells them apart.
    assert eco_patch.signature(base.values["t19"]) == eco_patch.signature(new.values["u19"])
    prover = eco_patch.Prover(base, new)
    assert prover.match("u1", "t1")
    assert not prover.match("u19", "t19")
    assert eco_patch.sweep(eco_patch.Prover(base, new), base, new).get("u19") is None
    # A patch that takes the base compare for the new one passes the random comparison but not the proof.
    patch = eco_patch.make_patch(base, new, "INVx1", TIES)
    source = next(row for row in patch.connections if row[:2] == ("n0", "D"))
    wrong = copy.deepcopy(patch)
    wrong.connections = [row[:2] + ("base", "t19") if row == source else row for row in patch.connections]
    assert mismatches(apply_patch(base, wrong), new) == []
    assert eco_patch.prove_patch(eco_patch.Prover(base, new), base, new, wrong) == [("n0", "D")]
    assert eco_patch.prove_patch(eco_patch.Prover(base, new), base, new, patch) == []


def test_change_seen_only_by_proof_is_patched(tmp_path):
    base, new = design("base_rare.v"), hidden_change(tmp_path)
    assert mismatches(base, new) == []
    assert eco_patch.prove_patch(eco_patch.Prover(base, new), base, new, eco_patch.Patch()) == [("r1", "D")]
    patch = eco_patch.make_patch(base, new, "INVx1", TIES)
    assert patch.changed == [("r1", "D")]
    assert patch.proved == len(new.points())
    # Only the changed gate is copied. Its base twin gives up its output net, and the gates above it are kept.
    assert [source for _, _, source in patch.cells] == ["gt10"]
    assert patch.unhooked == ["t10"] and patch.reconnections == []
    assert mismatches(apply_patch(base, patch), new) == []
