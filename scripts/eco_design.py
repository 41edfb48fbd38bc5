#!/usr/bin/env python3
"""Design description of the ECO revision: the patched copy's files, and the ECO's bench runs."""

import argparse
import json
import sys


def relocate(path, source):
    for folder in ("rtl/", "tb/", "model/", "doc/"):
        if path.startswith(folder):
            return f"{source}/{path}"
    if path in ("rtl", "tb", "model", "doc"):
        return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the base revision's design.json")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--runs", required=True, help="bench runs of the ECO revision, plusargs separated by ';'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [relocate(path, args.source) for path in design["files"]]
    design["inc"] = [relocate(path, args.source) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [relocate(path, args.source) for path in bench["files"]]
    bench["inc"] = [relocate(path, args.source) for path in bench.get("inc", [])]
    runs = [run.strip() for run in args.runs.split(";") if run.strip()]
    if not runs:
        sys.exit("error: no bench runs given")
    if len(runs) > 12:
        sys.exit(f"error: {len(runs)} bench runs, at most 12")
    bench["plusargs"] = runs
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
