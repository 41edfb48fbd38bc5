"""The floorplan check against a small design made here, good and broken, and against the real placement."""

import math
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan as check  # noqa: E402

SETTINGS = ROOT / "flow" / "settings.tcl"
LEF_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lef"
PLACED = ROOT / "build" / "layout" / "3_place.def"
DBU = 1000
FLOP = "SDFHx1_ASAP7_75t_R"
FILLER = "DECAPx10_ASAP7_75t_R"
CHAINS = 16
CHAIN_LENGTH = 4


def filter_names():
    return [f"g_bank\\[{bank}\\].u_bank.g_macro\\[{half}\\].u_sram.u_macro" for bank in range(4) for half in range(2)]


def merge_names():
    return [f"u_merge_buffer.g_data\\[{index}\\].u_data.u_macro" for index in range(8)] + [
        "u_merge_buffer.u_mask.u_macro"]


def dbu(value):
    return int(round(value * DBU))


def make_def(macros, settings, sizes, die, flops, fillers, pins, blockages, stripes):
    """Writes a DEF text with the given macros (name: (master, x, y, orient)), cells and pins."""
    margin = float(settings["core_margin"])
    halo = dbu(float(settings["macro_halo"]))
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN iocu ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;"]
    rows = int((die[1] - 2 * margin) / 0.27)
    sites = int((die[0] - 2 * margin) / 0.054)
    for row in range(0, rows, 40):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {dbu(margin)} {dbu(margin + row * 0.27)} N DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(macros) + len(flops) + len(fillers)} ;")
    for name, (master, x, y, orient) in macros.items():
        lines.append(f"    - {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} + HALO {halo} {halo} {halo} {halo} ;")
    for name, x, y in flops:
        lines.append(f"    - {name} {FLOP} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    for name, x, y in fillers:
        lines.append(f"    - {name} {FILLER} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 -200 ) ( 12 200 ) + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    for density, rect in blockages:
        corners = " ".join(str(dbu(value)) for value in rect)
        lines.append("    - PLACEMENT + PARTIAL %.1f RECT ( %s %s ) ( %s %s ) ;" % (density, *corners.split()))
    lines.append("END BLOCKAGES")
    lines.append("SPECIALNETS 1 ;")
    wires = [f"( {dbu(margin)} {dbu(margin)} ) ( {dbu(die[0] - margin)} * )"]
    lines.append(f"    - VDD + ROUTED M1 18 + SHAPE FOLLOWPIN {wires[0]}")
    lines.append(f"      NEW M2 18 + SHAPE FOLLOWPIN {wires[0]}")
    for layer in stripes:
        lines.append(f"      NEW {layer} 1000 + SHAPE STRIPE ( {dbu(die[0] / 2)} {dbu(margin)} ) ( * {dbu(die[1] - margin)} )")
    lines.append("      + USE POWER ;")
    lines.append("END SPECIALNETS")
    nets = []
    for chain in range(CHAINS):
        names = [name for name, _, _ in flops if name.startswith(f"chain_{chain}_")]
        if not names:
            continue
        nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {names[0]} SI ) ;")
        for first, second in zip(names, names[1:]):
            nets.append(f"    - {first}_q ( {first} QN ) ( {second} SI ) ( {second} D ) ;")
        nets.append(f"    - {names[-1]}_q ( {names[-1]} QN ) ( PIN scan_out[{chain}] ) ;")
    lines.append(f"NETS {len(nets)} ;")
    lines.extend(nets)
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    """A design that keeps every rule: macros where the floorplan puts them, pins by edge, 16 equal chains."""
    settings = check.read_settings(SETTINGS)
    sizes = check.read_lef_sizes(sorted(str(path) for path in LEF_DIR.glob("*.lef")))
    margin = float(settings["core_margin"])
    filter_width, filter_height = sizes[settings["filter_master"]]
    core_height = round((2 * filter_height + float(settings["centre_band"])) / 0.27 + 0.5) * 0.27
    core_width = 190.998
    die = (core_width + 2 * margin, core_height + 2 * margin)

    macros = {name: (settings["filter_master"], 0, 0, "N") for name in filter_names()}
    macros.update({name: (settings["merge_master"], 0, 0, "N") for name in merge_names()})
    directory = tmp_path_factory.mktemp("floorplan")
    draft = directory / "draft.def"
    draft.write_text(make_def(macros, settings, sizes, die, [], [], [], [], ["M9"]))
    placed = check.expected_macros(check.Design(str(draft)), settings, sizes)
    macros = {name: (master, *placed[name]) for name, (master, _, _, _) in macros.items()}

    # cells in the free part of the centre band, enough for the utilization target
    band_y = margin + filter_height + 2 * float(settings["macro_halo"]) + sizes[settings["merge_master"]][1] + 3
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in macros.values())
    wanted = float(settings["core_utilization"]) * (core_width * core_height - macro_area)
    flops = [(f"chain_{chain}_{index}", margin + 10 + 2 * index, band_y + 0.27 * chain)
             for chain in range(CHAINS) for index in range(CHAIN_LENGTH)]
    flop_area = len(flops) * sizes[FLOP][0] * sizes[FLOP][1]
    filler_count = math.ceil((wanted - flop_area) / (sizes[FILLER][0] * sizes[FILLER][1]))
    fillers = [(f"fill_{index}", margin + 20 + 1.3 * (index % 100), band_y + 0.27 * (index // 100 % 40))
               for index in range(filler_count)]

    centre = die[0] / 2
    pins = [("clk", "M5", centre - 0.3, 0.2), ("rst_n", "M7", centre + 0.3, 0.2),
            ("io_awvalid", "M5", 20, 0.2), ("io_rdata[0]", "M7", 40, 0.2), ("scan_en", "M5", centre - 5, 0.2),
            ("mem_awvalid", "M5", 30, die[1] - 0.2), ("mem_wdata[3]", "M7", 60, die[1] - 0.2),
            ("upd0_valid", "M4", 0.2, 150), ("rpt1_valid", "M6", 0.2, 60),
            ("upd2_data[7]", "M4", die[0] - 0.2, 150), ("rpt3_addr[6]", "M6", die[0] - 0.2, 60)]
    for chain in range(CHAINS):
        pins.append((f"scan_in[{chain}]", "M5", centre - 20 + chain, 0.2))
        pins.append((f"scan_out[{chain}]", "M7", centre + 5 + chain, 0.2))
    room = [centre - 6, band_y + 12, centre + 6, band_y + 24]
    parts = dict(macros=macros, settings=settings, sizes=sizes, die=die, flops=flops, fillers=fillers, pins=pins,
                 blockages=[(100 * float(settings["eco_room_density"]), room)], stripes=["M9"])
    path = directory / "good.def"
    path.write_text(make_def(**parts))
    return path, parts


def run_check(path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(path),
                             "--start", str(path), "--settings", str(SETTINGS), "--lef-dir", str(LEF_DIR)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def broken(path, good_parts, **changes):
    parts = dict(good_parts)
    parts.update(changes)
    broken_path = path.parent / "broken.def"
    broken_path.write_text(make_def(**parts))
    return broken_path


def test_good_design_passes(good):
    code, output = run_check(good[0])
    assert code == 0, output
    assert "16 chains of 4 to 4 flops" in output


def test_pin_on_the_wrong_edge_fails(good):
    path, parts = good
    pins = [(name, "M5", x, 0.2) if name == "mem_awvalid" else (name, layer, x, y)
            for name, layer, x, y in parts["pins"]]
    code, output = run_check(broken(path, parts, pins=pins))
    assert code == 1
    assert re.search(r"pin mem_awvalid is on the south edge, its prefix wants north", output), output


def test_flipped_macro_fails(good):
    path, parts = good
    name = filter_names()[0]
    master, x, y, _ = parts["macros"][name]
    macros = dict(parts["macros"])
    macros[name] = (master, x, y, "N")
    code, output = run_check(broken(path, parts, macros=macros))
    assert code == 1
    assert "is N, designed FN" in output, output


def test_uneven_chains_fail(good):
    path, parts = good
    flops = [flop for flop in parts["flops"] if flop[0] != "chain_0_3"]
    code, output = run_check(broken(path, parts, flops=flops))
    assert code == 1
    assert "chain lengths 3 to 4 differ by more than 5%" in output, output


def test_strap_below_m8_fails(good):
    path, parts = good
    code, output = run_check(broken(path, parts, stripes=["M9", "M6"]))
    assert code == 1
    assert "supply straps on M6" in output, output


def test_cell_in_a_macro_halo_fails(good):
    path, parts = good
    name = filter_names()[0]
    _, x, y, _ = parts["macros"][name]
    fillers = parts["fillers"] + [("fill_in_halo", x - 0.5, y + 10)]
    code, output = run_check(broken(path, parts, fillers=fillers))
    assert code == 1
    assert "in macro keep-outs" in output, output


@pytest.mark.skipif(not PLACED.exists(), reason="no placed design in build/layout")
def test_placed_design_passes():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(PLACED),
                             "--settings", str(SETTINGS), "--lef-dir", str(LEF_DIR)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
