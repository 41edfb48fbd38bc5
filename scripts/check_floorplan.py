#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

PIN_SIDES = [
    (r"io_|scan_|clk$|rst_n$", "south"),
    (r"mem_", "north"),
    (r"upd[01]_|rpt[01]_", "west"),
    (r"upd[23]_|rpt[23]_", "east"),
]
SIDE_LAYERS = {"south": "vertical", "north": "vertical", "west": "horizontal", "east": "horizontal"}
CENTRE_PINS = ("clk", "rst_n")
CENTRE_TOLERANCE = 2.0
SIGNAL_TOP = 7
RAIL_LAYERS = {"M1", "M2"}
STRAP_LAYERS = {"M8", "M9"}
TRACK_Y = 0.048
BUFFER_MASTERS = r"(CK)?(BUF|INV|HB)[0-9A-Za-z]*_"


def read_settings(path):
    """Reads the plain `set name value` lines of a Tcl settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_lef_classes(paths):
    """LEF class of every cell and macro, such as CORE, CORE WELLTAP, CORE SPACER or BLOCK."""
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:])
                    macro = None
    return classes


def statements(text):
    """Splits a DEF section body into statements ending in ';'."""
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def section(text, name):
    match = re.search(r"^%s\b[^\n]*\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise ValueError(f"{path}: no UNITS line")
        self.dbu = float(units.group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y = int(match.group(2)) / self.dbu, int(match.group(3)) / self.dbu
            count, step = int(match.group(5)), int(match.group(7)) / self.dbu
            self.rows.append((x, y, x + count * step))
        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
            self.components[name] = {
                "master": master,
                "placed": bool(place),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.dbu for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for statement in statements(section(text, "PINS")):
            match = re.match(r"-\s+(\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                self.pins[match.group(1)] = {
                    "supply": bool(re.search(r"\+ USE (POWER|GROUND)", statement)),
                    "layer": layer.group(1) if layer else None,
                    "x": int(place.group(2)) / self.dbu if place else None,
                    "y": int(place.group(3)) / self.dbu if place else None,
                }
        self.blockages = []
        for statement in statements(section(text, "BLOCKAGES")):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            partial = re.search(r"\+ PARTIAL ([\d.]+)", statement)
            if rect:
                self.blockages.append({
                    "placement": "PLACEMENT" in statement,
                    "partial": float(partial.group(1)) if partial else None,
                    "rect": [int(value) / self.dbu for value in rect.groups()],
                })
        self.special_wires = []
        for statement in statements(section(text, "SPECIALNETS")):
            for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                     statement):
                self.special_wires.append((match.group(1), match.group(3)))
        self.nets = {}
        self.net_layers = set()
        for statement in statements(section(text, "NETS")):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, rest = match.groups()
            head = rest.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", rest):
                self.net_layers.add(layer)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def overlaps(first, second, slack=0.0005):
    return (first[0] < second[2] - slack and second[0] < first[2] - slack
            and first[1] < second[3] - slack and second[1] < first[3] - slack)


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def plain(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


def core_box(design, settings):
    margin = float(settings["core_margin"])
    return [design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin]


def utilization(design, settings, sizes, skipped):
    """Standard-cell area over the core area outside the macros, leaving out the masters that skipped() names.

    Returns the utilization, the cell area, the free core area and the masters that have no LEF size.
    """
    core = core_box(design, settings)
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for component in design.components.values():
        master = component["master"]
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master in (settings["filter_master"], settings["merge_master"]):
            macro_area += width * height
        elif not skipped(master):
            cell_area += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    return cell_area / free, cell_area, free, sorted(missing)


def check_utilization(check, start, settings, sizes):
    target = float(settings["core_utilization"])
    band = float(settings["utilization_band"])
    tap = settings["tap_master"].split("_")[0]
    share, cell_area, free, missing = utilization(start, settings, sizes, lambda master: master.startswith(tap))
    for master in missing:
        check.fail(f"no LEF size for {master}")
    check.note(f"start utilization {100 * share:.1f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2)")
    if abs(share - target) > band:
        check.fail(f"start utilization {share:.3f} is outside {target} +- {band}")
    core = core_box(start, settings)
    width, height = core[2] - core[0], core[3] - core[1]
    check.note(f"core {width:.3f} x {height:.3f} um, aspect {height / width:.2f}")


def expected_macros(design, settings, sizes):
    """Macro origins and orientations as the floorplan places them, from the settings and the die."""
    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    channel = float(settings["filter_channel"])
    merge_channel = float(settings["merge_channel"])
    east_facing = {int(index) for index in settings.get("merge_east_facing", "").split()}
    snap_x = 0.432
    core_x, core_y = design.die[0] + margin, design.die[1] + margin
    core_width = design.die[2] - design.die[0] - 2 * margin
    core_top = design.die[3] - margin
    filter_width, filter_height = sizes[settings["filter_master"]]
    merge_width, merge_height = sizes[settings["merge_master"]]
    pair = 2 * filter_width + channel
    strip = (core_width - 2 * pair) / 3

    def snap(value, grid, how=lambda v: math.floor(v + 0.5)):
        return how(value / grid) * grid

    expected = {}
    banks = defaultdict(list)
    data = {}
    masks = []
    for name, component in design.components.items():
        if component["master"] == settings["filter_master"]:
            match = re.search(settings["filter_bank_regexp"], plain(name))
            if match:
                banks[int(match.group(1))].append(name)
        elif component["master"] == settings["merge_master"]:
            match = re.search(settings["merge_data_regexp"], plain(name))
            if match:
                data[int(match.group(1))] = name
            elif re.search(settings["merge_mask_regexp"], plain(name)):
                masks.append(name)
    north_y = snap(core_top - filter_height, TRACK_Y, math.floor)
    south_y = snap(core_y, TRACK_Y, math.ceil)
    pair_x = {0: core_x + strip, 1: core_x + 2 * strip + pair}
    for bank in range(4):
        names = sorted(banks.get(bank, []), key=plain)
        if len(names) != 2:
            raise ValueError(f"bank {bank}: {len(names)} filter macros")
        x = pair_x[bank % 2]
        y = north_y if bank < 2 else south_y
        expected[names[0]] = (snap(x, snap_x), y, "FN")
        expected[names[1]] = (snap(x + filter_width + channel, snap_x), y, "N")
    merge_y = snap(core_y + filter_height + 2 * halo, TRACK_Y, math.ceil)
    south_x = sorted(expected[name][0] for bank in (2, 3) for name in banks[bank])
    for slice_index in range(4):
        if slice_index not in data or slice_index + 4 not in data:
            raise ValueError(f"merge slice {slice_index}: data macros missing")
        centre = south_x[slice_index] + filter_width / 2
        x = centre - merge_width - merge_channel / 2
        expected[data[slice_index]] = (snap(x, snap_x), merge_y, "FN")
        high_orient = "FN" if slice_index + 4 in east_facing else "N"
        expected[data[slice_index + 4]] = (snap(x + merge_width + merge_channel, snap_x), merge_y, high_orient)
    if len(masks) != 1:
        raise ValueError(f"{len(masks)} merge mask macros")
    centre_x = (design.die[0] + design.die[2]) / 2
    west_edge = max(expected[name][0] + merge_width for name in data.values()
                    if expected[name][0] + merge_width <= centre_x)
    expected[masks[0]] = (snap(west_edge + 2 * halo, snap_x, math.ceil), merge_y, "FN")
    return expected


def check_macros(check, design, settings, sizes):
    macros = {name: component for name, component in design.components.items()
              if component["master"] in (settings["filter_master"], settings["merge_master"])}
    if len(macros) != 17:
        check.fail(f"expected 17 macros, found {len(macros)}")
    try:
        expected = expected_macros(design, settings, sizes)
    except ValueError as error:
        check.fail(f"macros: {error}")
        return
    margin = float(settings["core_margin"])
    core = [design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin]
    boxes = {}
    for name, component in macros.items():
        if not component["placed"] or component["status"] != "FIXED":
            check.fail(f"macro {plain(name)} is not fixed")
            continue
        boxes[name] = box(component, sizes)
        x, y, orient = expected[name]
        if abs(component["x"] - x) > 0.002 or abs(component["y"] - y) > 0.002:
            check.fail(f"macro {plain(name)} at ({component['x']}, {component['y']}), designed at ({x:.3f}, {y:.3f})")
        if component["orient"] != orient:
            check.fail(f"macro {plain(name)} is {component['orient']}, designed {orient}")
        if round(component["y"] / TRACK_Y, 6) % 1:
            check.fail(f"macro {plain(name)} is off the M4 track pitch in y")
        low = boxes[name]
        if low[0] < core[0] - 1e-6 or low[1] < core[1] - 1e-6 or low[2] > core[2] + 1e-6 or low[3] > core[3] + 1e-6:
            check.fail(f"macro {plain(name)} lies outside the core")
        halo = component["halo"]
        if halo is None or min(halo) < float(settings["macro_halo"]) - 1e-6:
            check.fail(f"macro {plain(name)} has halo {halo}, less than {settings['macro_halo']}")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(boxes[name], boxes[other]):
                check.fail(f"macros {plain(name)} and {plain(other)} overlap")
    return boxes


def check_keepouts(check, design, settings, sizes, macro_boxes, start=None):
    halo = float(settings["macro_halo"])
    keepouts = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in macro_boxes.values()]
    cells = 0
    inside = []
    unplaced = []
    for name, component in design.components.items():
        if name in macro_boxes:
            continue
        if not component["placed"]:
            unplaced.append(plain(name))
            continue
        if component["master"] not in sizes:
            check.fail(f"no LEF size for {component['master']}")
            continue
        cells += 1
        cell = box(component, sizes)
        if any(overlaps(cell, keepout) for keepout in keepouts):
            inside.append(plain(name))
        for blockage in design.blockages:
            if blockage["placement"] and blockage["partial"] is None and overlaps(cell, blockage["rect"]):
                inside.append(plain(name))
    if unplaced:
        check.fail(f"{len(unplaced)} cells unplaced, such as {unplaced[:3]}")
    if inside:
        check.fail(f"{len(inside)} cells in macro keep-outs or blockages, such as {inside[:3]}")
    rooms = [b for b in design.blockages if b["placement"] and b["partial"] is not None]
    # The routing stage lifts the room's blockage for the filler, so a routed layout is held to the room of the
    # floorplan that it started from.
    if not rooms and start is not None:
        rooms = [b for b in start.blockages if b["placement"] and b["partial"] is not None]
        if rooms:
            check.note("room taken from the starting floorplan, since this layout has no blockage of its own")
    room_density = 100 * float(settings["eco_room_density"])
    if not any(abs(b["partial"] - room_density) < 0.5 for b in rooms):
        check.fail(f"no partial placement blockage of {room_density:.0f}% for the change's room")
    for room in rooms:
        area = (room["rect"][2] - room["rect"][0]) * (room["rect"][3] - room["rect"][1])
        cell_area = 0.0
        for component in design.components.values():
            if component["placed"] and component["master"] in sizes \
                    and not re.match(r"(FILLER|DECAP|TAPCELL)", component["master"]):
                cell = box(component, sizes)
                if overlaps(cell, room["rect"]):
                    cell_area += ((min(cell[2], room["rect"][2]) - max(cell[0], room["rect"][0]))
                                  * (min(cell[3], room["rect"][3]) - max(cell[1], room["rect"][1])))
        check.note(f"room at {room['rect']}: logic cells fill {100 * cell_area / area:.0f}% (cap {room['partial']:.0f}%,"
                   " filler and decaps left out)")
    check.note(f"{cells} placed cells outside the keep-outs")


def check_pins(check, design, settings):
    die = design.die
    centre = (die[0] + die[2]) / 2
    layers = {
        "vertical": settings["pin_layers_vertical"].split(),
        "horizontal": settings["pin_layers_horizontal"].split(),
    }
    counts = defaultdict(int)
    for name, pin in design.pins.items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            check.fail(f"pin {name} is not placed")
            continue
        edges = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                 "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
        side = min(edges, key=edges.get)
        wanted = next((want for pattern, want in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            check.fail(f"pin {name} has no side by its prefix")
            continue
        if side != wanted:
            check.fail(f"pin {name} is on the {side} edge, its prefix wants {wanted}")
        if pin["layer"] not in layers[SIDE_LAYERS[wanted]]:
            check.fail(f"pin {name} on {pin['layer']}, the {wanted} edge takes {layers[SIDE_LAYERS[wanted]]}")
        counts[side] += 1
    for name in CENTRE_PINS:
        pin = design.pins.get(name)
        if pin and pin["x"] is not None and abs(pin["x"] - centre) > CENTRE_TOLERANCE:
            check.fail(f"pin {name} at x {pin['x']:.3f}, not within {CENTRE_TOLERANCE} um of the centre {centre:.3f}")
    check.note("pins by edge: " + ", ".join(f"{side} {counts[side]}" for side in ("south", "north", "west", "east")))


def chain_lengths(design, chains):
    """Follows each chain from scan_in to scan_out through scan inputs and any buffers that repair put in.

    Returns the flop count of each chain that could be followed, and the faults found on the others.
    """
    failures = []
    pins_of = defaultdict(dict)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_of[instance][pin] = net
    scan_loads = defaultdict(list)
    buffer_loads = defaultdict(list)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if pin == "SI":
                scan_loads[net].append(instance)
            elif pin == "A" and instance in design.components \
                    and re.match(BUFFER_MASTERS, design.components[instance]["master"]):
                buffer_loads[net].append(instance)

    def next_scan_input(net):
        """The scan inputs that a net reaches directly or through buffers and inverters."""
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            found.extend(scan_loads[current])
            for buffer in buffer_loads[current]:
                if "Y" in pins_of[buffer]:
                    nets.append(pins_of[buffer]["Y"])
        return found, seen

    lengths = []
    for chain in range(chains):
        net = pins_of["PIN"].get(f"scan_in[{chain}]")
        end = pins_of["PIN"].get(f"scan_out[{chain}]")
        if net is None or end is None:
            failures.append(f"chain {chain}: scan_in or scan_out has no net")
            continue
        flops = set()
        while True:
            found, reached = next_scan_input(net)
            if end in reached and not found:
                lengths.append(len(flops))
                break
            if len(found) != 1:
                failures.append(f"chain {chain}: net {plain(net)} reaches {len(found)} scan inputs")
                break
            instance = found[0]
            if instance in flops:
                failures.append(f"chain {chain}: loops at {plain(instance)}")
                break
            flops.add(instance)
            net = pins_of[instance].get("QN")
            if net is None:
                failures.append(f"chain {chain}: {plain(instance)} drives no net")
                break
    return lengths, failures


def check_chains(check, design, settings):
    chains = int(settings["scan_chains"])
    tolerance = float(settings["scan_chain_tolerance"])
    lengths, failures = chain_lengths(design, chains)
    for failure in failures:
        check.fail(failure)
    if len(lengths) == chains:
        check.note(f"{chains} chains of {min(lengths)} to {max(lengths)} flops")
        if max(lengths) > (1 + tolerance) * min(lengths):
            check.fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {100 * tolerance:.0f}%")


def check_layers(check, design, settings):
    strap = settings["strap_layer"]
    if strap not in STRAP_LAYERS:
        check.fail(f"supply straps set on {strap}, not M8 or M9")
    low, high = settings["signal_layers"].split()
    if layer_number(high) > SIGNAL_TOP:
        check.fail(f"signal layers set up to {high}, above M{SIGNAL_TOP}")
    for layer, shape in set(design.special_wires):
        if shape == "FOLLOWPIN" and layer not in RAIL_LAYERS:
            check.fail(f"supply rails on {layer}")
        if shape == "STRIPE" and layer not in STRAP_LAYERS:
            check.fail(f"supply straps on {layer}")
    stripes = {layer for layer, shape in design.special_wires if shape == "STRIPE"}
    if not stripes:
        check.fail("no supply straps")
    for name, pin in design.pins.items():
        if pin["supply"]:
            continue
        number = layer_number(pin["layer"])
        if number is None or number > SIGNAL_TOP:
            check.fail(f"pin {name} on {pin['layer']}, above M{SIGNAL_TOP}")
    for layer in design.net_layers:
        if layer_number(layer) > SIGNAL_TOP:
            check.fail(f"signal wiring on {layer}")
    check.note(f"supply straps on {sorted(stripes)}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start", help="DEF of the scan netlist before placement (default: 2_scan.def beside it)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef"))
    arguments = parser.parse_args(argv)

    start_path = arguments.start or os.path.join(os.path.dirname(arguments.placed), "2_scan.def")
    for path in (arguments.placed, start_path, arguments.settings):
        if not os.path.isfile(path):
            print(f"FAIL missing {path}")
            return 1
    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
    if not lefs:
        print(f"FAIL no LEF files in {arguments.lef_dir}")
        return 1
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(lefs)
    design = Design(arguments.placed)
    start = Design(start_path)

    check = Check()
    check_utilization(check, start, settings, sizes)
    macro_boxes = check_macros(check, design, settings, sizes) or {}
    check_keepouts(check, design, settings, sizes, macro_boxes, start)
    check_pins(check, design, settings)
    check_chains(check, design, settings)
    check_layers(check, design, settings)

    for note in check.notes:
        print(f"note  {note}")
    for failure in check.failures:
        print(f"FAIL  {failure}")
    print("floorplan check " + ("FAILED" if check.failures else "passed"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
