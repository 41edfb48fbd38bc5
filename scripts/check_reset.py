#!/usr/bin/env python3
"""Simulates reset and the filter clear with idle inputs from an all-X start, and finds unknown outputs."""

import argparse
import json
import os
import re
import sys

import simulation


def top_outputs(files, top):
    """Output ports of the top module, read from its ANSI port list."""
    header = re.compile(rf"^\s*module\s+{top}\b(.*?)\);", re.S | re.M)
    for path in files:
        with open(path) as handle:
            match = header.search(handle.read())
        if match:
            return set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(1)))
    raise SystemExit(f"error: no module {top} in the design files")


def judge(label, status, checks, seconds, log, outputs):
    """Prints the outputs that were unknown and returns the reasons to fail."""
    print(f"{label}: simulation {seconds:.0f} s, exit {status}, log {log}")
    results = {}
    end = None
    for kind, words in checks:
        values = simulation.fields(words)
        if kind == "output":
            results[values["name"]] = values
        elif kind == "end":
            end = values
    failed = []
    if status != 0:
        failed.append(f"the simulator exited with {status}")
    if end is None:
        failed.append("the testbench did not finish")
        print(simulation.tail(log))
        return failed
    missing = sorted(outputs - set(results))
    if missing:
        failed.append(f"outputs not watched by the testbench: {', '.join(missing)}")

    samples = int(end["samples"])
    print(f"  {samples} cycles judged: {end['in_reset']} of the {end['reset_edges']} in reset, from the second "
          f"rising edge after rst_n fell, and {samples - int(end['in_reset'])} after the release")
    controls = [name for name, values in results.items() if values["kind"] == "CONTROL"]
    unknown = [values for values in results.values() if int(values["unknown"])]
    allowed = sorted(values["name"] for values in unknown
                     if values["kind"] == "DATA" and not int(values["unknown_with_valid"]))
    shown = [values for values in unknown if values["name"] not in allowed]
    if shown:
        print("  outputs unknown at some cycle (edges count from the release, 0 and below are in reset):")
        print(f"  {'output':<12} {'kind':<8} {'cycles X':>8} {'with valid':>10} {'first edge':>10}  valid")
    for values in sorted(shown, key=lambda item: item["name"]):
        print(f"  {values['name']:<12} {values['kind'].lower():<8} {values['unknown']:>8} "
              f"{values['unknown_with_valid']:>10} {values['first_unknown']:>10}  {values['valid']}")
        if values["kind"] == "CONTROL":
            failed.append(f"control output {values['name']} is unknown in {values['unknown']} cycles")
        elif values["kind"] == "DATA":
            failed.append(f"data output {values['name']} is unknown while {values['valid']} is not low")
    clean = [name for name in controls if not int(results[name]["unknown"])]
    print(f"  control outputs known in every cycle: {len(clean)} of {len(controls)}")
    if allowed:
        print(f"  data outputs unknown only while their valid is low, which is allowed: {', '.join(allowed)}")
    others = [values["name"] for values in unknown if values["kind"] == "OTHER"]
    if others:
        print(f"  other outputs unknown: {', '.join(sorted(others))}")

    # The run must reach past the filter clear, or it judged only the reset.
    readies = sorted(name for name in controls if name.endswith("ready"))
    edges = {int(results[name]["high_after"]) for name in readies}
    never = [name for name in readies if int(results[name]["high_after"]) <= 0]
    if never:
        failed.append(f"ready outputs never high after the release: {', '.join(never)}")
    else:
        print(f"  ready outputs high after edge {', '.join(str(edge) for edge in sorted(edges))} from the release")
    return failed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--sources", help="folder that the RTL paths start from, by default the design's")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--top", default="iocu")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", required=True, help="folder of the macro models")
    parser.add_argument("--bench", required=True, help="reset testbench")
    parser.add_argument("--simulator", required=True, help="simulator hook command")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--only", choices=["rtl", "netlist"], help="run one of the two")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation")
    # The RTL's assertions are disabled by the control reset, which is unknown until the first clock edge in
    # reset, so from an all-X start they fail at the edges before it.
    parser.add_argument("--no-assertions", dest="assertions", action="store_false",
                        help="drop the design's assertions")
    args = parser.parse_args(argv)

    with open(args.design) as handle:
        design = json.load(handle)
    sources = args.sources or os.path.dirname(os.path.abspath(args.design))
    rtl = [os.path.join(sources, name) for name in design["files"]]
    outputs = top_outputs(rtl, args.top)
    cells = simulation.kit_models(args.cells)
    macros = simulation.macro_models(args.macros)
    os.makedirs(args.out, exist_ok=True)

    runs = []
    if args.only != "netlist":
        runs.append(("rtl", rtl))
    if args.only != "rtl":
        if not args.netlist or not os.path.exists(args.netlist or ""):
            print(f"FAIL: no synthesized netlist {args.netlist}")
            return 1
        netlist = os.path.join(args.out, "netlist_rvt.v")
        simulation.rvt_copy(args.netlist, netlist)
        runs.append(("netlist", [netlist]))

    failed = []
    for label, design_files in runs:
        file_list = os.path.join(args.out, f"{label}.f")
        simulation.write_file_list(file_list, cells + macros + design_files + [args.bench])
        log = os.path.join(args.out, f"{label}.log")
        status, checks, seconds = simulation.simulate(args.simulator, args.threads, "iocu_reset_check",
                                                      file_list, log, args.timeout, args.assertions)
        reasons = judge(label, status, checks, seconds, log, outputs)
        failed.extend(f"{label}: {reason}" for reason in reasons)
        print(f"  {label}: {'FAIL' if reasons else 'pass'}")

    for reason in failed:
        print(f"FAIL: {reason}")
    if not failed:
        print(f"PASS: no control output unknown after reset in {' and '.join(label for label, _ in runs)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
