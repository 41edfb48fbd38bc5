#!/usr/bin/env python3
"""Clock skew and insertion delay from the clock-tree stage's arrival lists, one file a corner."""

import argparse
import statistics
import sys
from pathlib import Path

EDGES = ("north", "south", "west", "east")


class ReportError(Exception):
    pass


class Corner:
    """Arrivals at one corner: registers with their port edges, macro clock pins and their input registers."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.registers = {}
        self.edges = {}
        self.macros = {}
        self.feeds = {}
        if not path.exists():
            raise ReportError(f"{path}: missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            try:
                self.read_line(line.split())
            except (ValueError, ReportError) as error:
                raise ReportError(f"{path}:{number}: {error}: {line!r}") from None
        if self.name is None:
            raise ReportError(f"{path}: no corner line")
        if not self.registers:
            raise ReportError(f"{path}: no registers")
        if not self.macros:
            raise ReportError(f"{path}: no macro clock pins")
        for macro, registers in self.feeds.items():
            if macro not in self.macros:
                raise ReportError(f"{path}: {macro} has input registers but no arrival")
            unknown = [pin for pin in registers if pin not in self.registers]
            if unknown:
                raise ReportError(f"{path}: {macro} is fed by {unknown[0]}, which has no arrival")

    def read_line(self, fields):
        if not fields:
            raise ReportError("empty line")
        kind = fields[0]
        if kind == "corner" and len(fields) == 2 and self.name is None:
            self.name = fields[1]
        elif kind == "register" and len(fields) == 5:
            pin = fields[1]
            self.registers[pin] = arrival(fields[2], fields[3])
            if fields[4] != "-":
                edges = fields[4].split(",")
                if any(edge not in EDGES for edge in edges):
                    raise ReportError("unknown edge")
                self.edges[pin] = edges
        elif kind == "macro" and len(fields) == 4:
            self.macros[fields[1]] = arrival(fields[2], fields[3])
        elif kind == "feeds" and len(fields) == 3:
            self.feeds.setdefault(fields[1], []).append(fields[2])
        else:
            raise ReportError("cannot read")


def arrival(early, late):
    early = float(early)
    late = float(late)
    if late < early:
        raise ReportError("late arrival before the early one")
    return early, late


def middle(times):
    return (times[0] + times[1]) / 2


def report(corner, limit, lines):
    """Adds the corner's tables to lines and returns its failures."""
    failures = []
    middles = [middle(times) for times in corner.registers.values()]
    mean = statistics.fmean(middles)
    early = min(times[0] for times in corner.registers.values())
    late = max(times[1] for times in corner.registers.values())
    lines.append(f"corner {corner.name}: {len(middles)} registers")
    lines.append(f"  insertion delay ps: min {early:.1f}, mean {mean:.1f}, max {late:.1f}")
    lines.append(f"  skew ps: {max(middles) - min(middles):.1f} between midpoints, "
                 f"{late - early:.1f} from earliest to latest")

    lines.append(f"  {'edge':<6} {'registers':>9} {'skew':>7} {'from mean':>10}")
    for edge in EDGES:
        pins = [pin for pin, edges in corner.edges.items() if edge in edges]
        if not pins:
            failures.append(f"{corner.name}: no port registers on the {edge} edge")
            continue
        times = [middle(corner.registers[pin]) for pin in pins]
        farthest = max(pins, key=lambda pin: abs(middle(corner.registers[pin]) - mean))
        distance = middle(corner.registers[farthest]) - mean
        lines.append(f"  {edge:<6} {len(pins):>9} {max(times) - min(times):>7.1f} {distance:>+10.1f}")
        if abs(distance) > limit:
            failures.append(f"{corner.name}: {farthest} on the {edge} edge is {distance:+.1f} ps from the mean "
                            f"arrival, over {limit:g} ps")

    if corner.macros:
        lines.append(f"  {'macro clock pin':<52} {'arrival':>8} {'inputs':>7} {'lead':>6}")
    for pin in sorted(corner.macros):
        registers = corner.feeds.get(pin, [])
        if not registers:
            failures.append(f"{corner.name}: no input registers listed for {pin}")
            continue
        inputs = statistics.fmean(middle(corner.registers[register]) for register in registers)
        own = middle(corner.macros[pin])
        lines.append(f"  {pin:<52} {own:>8.1f} {inputs:>7.1f} {inputs - own:>+6.1f}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", type=Path, help="arrival list of one corner")
    parser.add_argument("--limit", type=float, default=30.0,
                        help="largest distance of a port register from the mean arrival, ps")
    parser.add_argument("--out", type=Path, help="also write the report here")
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        corners = [Corner(path) for path in arguments.arrivals]
    except ReportError as error:
        print(f"clock report: {error}", file=sys.stderr)
        return 1
    for corner in corners:
        failures += report(corner, arguments.limit, lines)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        arguments.out.write_text(text)
    for failure in failures:
        print(f"clock report: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
