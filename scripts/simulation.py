"""Common parts of the project's own simulation checks."""

import glob
import os
import re
import shlex
import subprocess
import time

# The kit ships cell models for the RVT flavour only. The LVT and SLVT cells have the same function, so a
# netlist copy renames them to their RVT twins for simulation.
FLAVOUR = re.compile(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)\b", re.M)
CHECK_LINE = re.compile(r"^CHECK\s+(\S+)\s*(.*)$")


def kit_models(directory):
    """Cell models of the kit, without the stand-ins for other simulators beside them."""
    models = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.v")))
    if not models:
        raise SystemExit(f"error: no cell models in {directory}")
    return models


def macro_models(directory):
    models = sorted(glob.glob(os.path.join(directory, "*.sv")))
    if not models:
        raise SystemExit(f"error: no macro models in {directory}")
    return models


def rvt_copy(netlist, output):
    """Writes a copy of the netlist with every cell in its RVT flavour and returns how many were renamed."""
    with open(netlist) as handle:
        text = handle.read()
    text, renamed = FLAVOUR.subn(r"\1R", text)
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)
    return renamed


def write_file_list(path, files):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        for name in files:
            handle.write(os.path.abspath(name) + "\n")


def simulate(command, threads, top, file_list, log, timeout, assertions=True):
    """Runs the simulator hook on a file list and returns (exit code, CHECK lines, seconds).

    The hook takes the thread count, the top module, the file list and, to drop the design's assertions,
    the word no-assert. A run that times out counts as failed.
    """
    arguments = shlex.split(command) + [str(threads), top, os.path.abspath(file_list)]
    if not assertions:
        arguments.append("no-assert")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nsimulation stopped after {timeout} s\n")
            status = -1
    seconds = time.monotonic() - start
    checks = []
    with open(log, errors="replace") as handle:
        for line in handle:
            match = CHECK_LINE.match(line.strip())
            if match:
                checks.append((match.group(1), match.group(2).split()))
    return status, checks, seconds


def fields(words):
    """Turns ['a=1', 'b=x'] into {'a': '1', 'b': 'x'}."""
    result = {}
    for word in words:
        key, _, value = word.partition("=")
        result[key] = value
    return result


def tail(path, lines=20):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])
