#!/usr/bin/env python3
"""Holds the final layout to the specification's targets that sign-off does not measure."""

import argparse
import glob
import os
import re
import sys

import check_floorplan as floorplan

# We take near-square as each side within 10% of the side of a square of the same area, so the long side may be
# at most 1.1 squared times the short one. The outline's height is fixed by the two filter rows and the band,
# and its width moves with the netlist, so the bound leaves that width some room.
ASPECT_LIMIT = 1.1 ** 2

# Taps, fill and decap are physical only and would dilute the share.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Report:
    def __init__(self):
        self.lines = []
        self.misses = 0

    def add(self, verdict, name, text):
        self.lines.append(f"{verdict:<5} {name:<20} {text}")
        if verdict == "FAIL":
            self.misses += 1

    def judge(self, passed, name, text):
        self.add("PASS" if passed else "FAIL", name, text)


def box_figures(box):
    width, height = box[2] - box[0], box[3] - box[1]
    return width, height, width * height


def check_threshold_share(report, design, settings, classes):
    limit = float(settings["slvt_share_limit"])
    counts = {"R": 0, "L": 0, "SL": 0}
    left_out = 0
    unknown = set()
    for component in design.components.values():
        master = component["master"]
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
            continue
        if kind == "BLOCK":
            continue
        if kind in PHYSICAL_CLASSES:
            left_out += 1
            continue
        match = THRESHOLD.search(master)
        if not match:
            unknown.add(master)
            continue
        counts[match.group(1)] += 1
    if unknown:
        report.add("FAIL", "SLVT share", f"no LEF class or threshold voltage for {', '.join(sorted(unknown)[:3])}")
        return
    total = sum(counts.values())
    if total == 0:
        report.add("FAIL", "SLVT share", "no standard cells in the layout")
        return
    share = counts["SL"] / total
    report.judge(share <= limit, "SLVT share",
                 f"{100 * share:.1f}% ({counts['SL']:,} of {total:,} cells), at most {100 * limit:.0f}% "
                 f"(LVT {counts['L']:,}, RVT {counts['R']:,}, {left_out:,} taps, fill and decap left out)")


def check_utilization(report, start, design, settings, sizes, classes):
    target = float(settings["core_utilization"])
    band = float(settings["utilization_band"])

    def physical(master):
        return classes.get(master) in PHYSICAL_CLASSES

    for label, layout in (("start", start), ("layout", design)):
        share, cell_area, free, missing = floorplan.utilization(layout, settings, sizes, physical)
        name = f"{label} utilization"
        if missing:
            report.add("FAIL", name, f"no LEF size for {', '.join(missing[:3])}")
            continue
        figure = f"{100 * share:.1f}% ({cell_area:,.0f} um2 of cells over {free:,.0f} um2 outside the macros)"
        if label == "start":
            report.judge(abs(share - target) <= band, name,
                         f"{figure}, target {100 * target:.0f}% +- {100 * band:.0f} points")
        else:
            report.add("INFO", name, f"{figure}, no target")


def check_outline(report, design, settings):
    die_width, die_height, die_area = box_figures(design.die)
    core_width, core_height, core_area = box_figures(floorplan.core_box(design, settings))
    report.add("INFO", "die", f"{die_width:.3f} x {die_height:.3f} um, {die_area:,.0f} um2")
    report.add("INFO", "core", f"{core_width:.3f} x {core_height:.3f} um, {core_area:,.0f} um2, "
                               f"aspect {max(core_width, core_height) / min(core_width, core_height):.2f}")
    aspect = max(die_width, die_height) / min(die_width, die_height)
    report.judge(aspect <= ASPECT_LIMIT, "near-square outline",
                 f"die aspect {aspect:.2f} (long side over short), at most {ASPECT_LIMIT:.2f}, so that each side "
                 f"is within 10% of the side of a square of the same area")


def check_chains(report, design, settings):
    chains = int(settings["scan_chains"])
    tolerance = float(settings["scan_chain_tolerance"])
    ports = [name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)]
    report.judge(len(ports) == chains, "scan chain count", f"{len(ports)} scan inputs, {chains} wanted")

    lengths, failures = floorplan.chain_lengths(design, chains)
    if failures:
        report.add("FAIL", "scan chain lengths", f"{len(failures)} chains not followed, such as: {failures[0]}")
        return
    spread = max(lengths) / min(lengths) - 1 if min(lengths) else float("inf")
    report.judge(spread <= tolerance, "scan chain lengths",
                 f"{min(lengths)} to {max(lengths)} flops in {len(lengths)} chains, "
                 f"{100 * spread:.1f}% apart, at most {100 * tolerance:.0f}%")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final or placed DEF")
    parser.add_argument("--start", help="DEF of the scan netlist before placement (default: 2_scan.def beside it)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef"))
    arguments = parser.parse_args(argv)

    start_path = arguments.start or os.path.join(os.path.dirname(arguments.layout), "2_scan.def")
    for path in (arguments.layout, start_path, arguments.settings):
        if not os.path.isfile(path):
            print(f"FAIL  missing {path}")
            print("target check FAILED")
            return 1
    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
    if not lefs:
        print(f"FAIL  no LEF files in {arguments.lef_dir}")
        print("target check FAILED")
        return 1
    settings = floorplan.read_settings(arguments.settings)
    sizes = floorplan.read_lef_sizes(lefs)
    classes = floorplan.read_lef_classes(lefs)
    try:
        design = floorplan.Design(arguments.layout)
        start = design if os.path.samefile(start_path, arguments.layout) else floorplan.Design(start_path)
    except (ValueError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  unreadable layout: {error}")
        print("target check FAILED")
        return 1
    for layout, path in ((design, arguments.layout), (start, start_path)):
        if not layout.components:
            print(f"FAIL  {path} has no components")
            print("target check FAILED")
            return 1

    report = Report()
    print(f"layout {arguments.layout}, start {start_path}")
    check_threshold_share(report, design, settings, classes)
    check_utilization(report, start, design, settings, sizes, classes)
    check_outline(report, design, settings)
    check_chains(report, design, settings)
    for line in report.lines:
        print(line)
    print("target check " + (f"FAILED ({report.misses} missed)" if report.misses else "passed"))
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
