#!/usr/bin/env python3
"""Formal checks behind the mutants that no bench run can catch, each run on the RTL and on its mutants."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLANG = "--unroll-limit 100000"

# counter next values of two mutants of the carry chain, for bit 29 of one counter
COUNTER_LINE = "counter[index] <= 32'(add_small(64'(counter[index]), increment[index]));"


def carry_mutant(index, ones):
    carry = "({1'b0, counter[index][2:0]} + {1'b0, increment[index]}) >= 4'd8"
    return (COUNTER_LINE + f"\n        if (index == {index} && {carry} && {ones}) "
            "counter[index][29] <= !counter[index][29];")


PIECE_FULL = "piece_full  <= step_count(8'(piece_count), piece_push, piece_pop) == 8'(PIECE_DEPTH);"
PIECE_COUNT = "piece_count <= 4'(step_count(8'(piece_count), piece_push, piece_pop));"
UP_LOW_CLEAR = "((piece_push && !piece_pop) ? ((8'(piece_count) + 8'd1) & 8'hFE) : " \
               "step_count(8'(piece_count), piece_push, piece_pop))"

PROOFS = [
    {
        "name": "config_counters",
        "kind": "property",
        "top": "config_counters_check",
        "sources": ["rtl/iocu_pkg.sv", "rtl/iocu_config.sv", "scripts/proofs/config_counters_check.sv"],
        "variants": [
            ("rtl", None, "pass"),
            ("mutant 28, MISS_COUNT bit 29 carries past a clear bit 13",
             ("rtl/iocu_config.sv", COUNTER_LINE,
              carry_mutant(2, "counter[index][28:14] == '1 && counter[index][12:3] == '1 && !counter[index][13]")),
             "fail"),
            ("mutant 26, INVALIDATE_COUNT bit 29 ignores bits 3 to 16",
             ("rtl/iocu_config.sv", COUNTER_LINE,
              carry_mutant(4, "counter[index][28:17] == '1 && counter[index][16:3] != '1")),
             "fail"),
        ],
    },
    {
        "name": "tracker_take",
        "kind": "property",
        "top": "tracker_take_check",
        # The order queue has no reset, and its entries are rewritten in the cycle after the reset.
        "lemmas": ("rtl/iocu_tracker.sv",
                   "  logic [1:0] lemma_age = 2'd0;\n"
                   "  always_ff @(posedge clk) if (lemma_age != 2'd3) lemma_age <= lemma_age + 2'd1;\n"
                   "  always_comb if (lemma_age == 2'd3) begin\n"
                   "    for (int position = 0; position < ORDER_DEPTH; position++)\n"
                   "      assert ((order[position] & (order[position] - 1'b1)) == '0);\n"
                   "    assert ((chosen & (chosen - 1'b1)) == '0);\n"
                   "  end\n"),
        "wrapper": ("rtl/iocu_tracker.sv", "iocu_tracker", "tracker_take_check",
                    "  iocu_tracker #(.ENTRIES(ENTRIES)) u_tracker (.*);\n"
                    "  logic [1:0] age = 2'd0;\n"
                    "  always_ff @(posedge clk) if (age != 2'd3) age <= age + 2'd1;\n"
                    "  always_comb if (age == 2'd0) assume (!reset_n);\n"
                    "  always_comb if (age == 2'd3) assert (!inbound_take || inbound_room);\n",
                    ("parameter int ENTRIES = 16", "parameter int ENTRIES = 12")),
        "sources": ["rtl/iocu_pkg.sv", "rtl/iocu_tracker.sv"],
        "variants": [
            ("rtl", None, "pass"),
            ("take without inbound room",
             ("rtl/iocu_tracker.sv", "chosen_can_go = inbound_room && room && merge_available;",
              "chosen_can_go = room && merge_available;"),
             "fail"),
        ],
    },
    {
        "name": "allocation_number",
        "kind": "equivalence",
        "top": "tracker_entries",
        "wrapper": ("rtl/iocu_tracker.sv", "iocu_tracker", "tracker_entries",
                    "  iocu_tracker #(.ENTRIES(ENTRIES)) u_tracker (.*);\n",
                    ("parameter int ENTRIES = 16", "parameter int ENTRIES = 12")),
        "sources": ["rtl/iocu_pkg.sv", "rtl/iocu_tracker.sv"],
        "variants": [
            ("mutant 30, allocation number reset to 8, at the tracker's ports",
             ("rtl/iocu_tracker.sv", "allocation_number <= '0;", "allocation_number <= 8'h08;"),
             "pass"),
        ],
    },
    {
        "name": "piece_full",
        "kind": "equivalence",
        "top": "inbound_taken",
        "wrapper": ("rtl/iocu_inbound.sv", "iocu_inbound", "inbound_taken",
                    "  iocu_inbound u_inbound (.*, .head_take(head_take && head_room));\n", None),
        "sources": ["rtl/iocu_pkg.sv", "rtl/iocu_report_intake.sv", "rtl/iocu_inbound.sv"],
        "variants": [
            ("mutant 5, bit 0 of the piece count plus one cleared for piece_full",
             ("rtl/iocu_inbound.sv", PIECE_FULL, PIECE_FULL.replace(
                 "step_count(8'(piece_count), piece_push, piece_pop)", UP_LOW_CLEAR)),
             "pass"),
            ("the same bit cleared for piece_count",
             ("rtl/iocu_inbound.sv", PIECE_COUNT, PIECE_COUNT.replace(
                 "step_count(8'(piece_count), piece_push, piece_pop)", UP_LOW_CLEAR)),
             "fail"),
        ],
    },
]


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            return result.returncode
        except subprocess.TimeoutExpired:
            return None


def wrapper_text(text, module, name, body, replace):
    """A module with the ports of MODULE around one instance of it."""
    match = re.search(rf"^module {module}\b(.*?\);)", text, re.S | re.M)
    if not match:
        raise SystemExit(f"error: no header of {module}")
    header = match.group(1)
    if replace:
        if replace[0] not in header:
            raise SystemExit(f"error: '{replace[0]}' is not in the header of {module}")
        header = header.replace(*replace)
    return f"module {name}{header}\n{body}endmodule\n"


def gates_as_enables(text):
    """Turns each clock gate into the load enable of the registers on its clock."""
    pattern = re.compile(r"iocu_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
                         r"\.test_enable\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)
    clocks = [clock for _, clock in pattern.findall(text)]
    text = pattern.sub(lambda m: f"logic {m.group(2)}_load;\n  assign {m.group(2)}_load = ({m.group(1)}) || scan_en;",
                       text)
    for clock in clocks:
        text = text.replace(f"@(posedge {clock})", f"@(posedge clk) if ({clock}_load)")
    if "iocu_clock_gate" in text.replace("module iocu_clock_gate", ""):
        raise SystemExit("error: a clock gate is left that the enable model does not match")
    return text


def write_sources(proof, change, folder, enables):
    """Copies the sources into FOLDER with the change applied, and returns their names."""
    os.makedirs(folder, exist_ok=True)
    names = []
    for path in proof["sources"]:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        if change and change[0] == path:
            if text.count(change[1]) != 1:
                raise SystemExit(f"error: the text to change is not found once in {path}")
            text = text.replace(change[1], change[2])
        if enables:
            text = gates_as_enables(text)
        if "lemmas" in proof and proof["lemmas"][0] == path:
            end = text.rindex("endmodule")
            text = text[:end] + proof["lemmas"][1] + "\n" + text[end:]
        if path.startswith("rtl/"):
            text = re.sub(r"^\s*assert property\b.*?;[ \t]*$", "", text, flags=re.S | re.M)
        name = os.path.basename(path)
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
        names.append(name)
    if "wrapper" in proof:
        path, module, name, body, replace = proof["wrapper"]
        with open(os.path.join(folder, os.path.basename(path))) as handle:
            text = wrapper_text(handle.read(), module, name, body, replace)
        with open(os.path.join(folder, name + ".sv"), "w") as handle:
            handle.write(text)
        names.append(name + ".sv")
    return names


def property_check(proof, change, folder, timeout):
    names = write_sources(proof, change, os.path.join(folder, "src"), enables=True)
    files = "\n".join(os.path.join(folder, "src", name) for name in names)
    with open(os.path.join(folder, "check.sby"), "w") as handle:
        handle.write(f"[options]\nmode prove\ndepth 6\n\n[engines]\nsmtbmc yices\n\n"
                     f"[script]\nread_slang --top {proof['top']} {SLANG} {' '.join(names)}\n"
                     f"prep -top {proof['top']}\n\n[files]\n{files}\n")
    status = run(["sby", "-f", "-d", os.path.join(folder, "sby"), os.path.join(folder, "check.sby")],
                 os.path.join(folder, "sby.log"), folder, timeout)
    with open(os.path.join(folder, "sby.log")) as handle:
        log = handle.read()
    if status == 0 and "DONE (PASS" in log:
        return "pass"
    if "DONE (FAIL" in log:
        return "fail"
    return "undecided" if status is None else "error"


def equivalence_check(proof, change, folder, timeout):
    gold = write_sources(proof, None, os.path.join(folder, "gold"), enables=True)
    gate = write_sources(proof, change, os.path.join(folder, "gate"), enables=True)
    top = proof["top"]
    script = []
    for side, names in (("gold", gold), ("gate", gate)):
        script += [f"read_slang --top {top} {SLANG} --ignore-assertions " + " ".join(f"{side}/{name}" for name in names),
                   "proc", "flatten", "opt_clean", f"rename {top} {side}", f"design -stash {side}"]
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
               "miter -equiv -flatten -ignore_gold_x gold gate miter", "hierarchy -top miter",
               "opt -fast", "setundef -init -zero", "dffunmap", "techmap", "opt -fast -keepdc",
               "abc -g AND", "opt_clean", "dffunmap", "aigmap", "write_aiger -zinit -map miter.map miter.aig"]
    with open(os.path.join(folder, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    if run(["yosys", "-ql", "yosys.log", "miter.ys"], os.path.join(folder, "yosys.out"), folder, timeout) != 0:
        return "error"
    status = run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; dprove -r -m -j -F 2 -V 0 -A 8 -E 500"],
                 os.path.join(folder, "abc.log"), folder, timeout)
    with open(os.path.join(folder, "abc.log")) as handle:
        log = handle.read()
    if status == 0 and "Networks are equivalent" in log:
        return "pass"
    if "Networks are NOT EQUIVALENT" in log or re.search(r"Output \d+ of miter .* was asserted", log):
        return "fail"
    return "undecided" if status is None or "UNDECIDED" in log else "error"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/mutant_proofs")
    parser.add_argument("--only", nargs="*", help="proof names")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()

    results = []
    for proof in PROOFS:
        if args.only and proof["name"] not in args.only:
            continue
        for number, (label, change, expected) in enumerate(proof["variants"]):
            folder = os.path.abspath(os.path.join(args.out, proof["name"], str(number)))
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
            start = time.time()
            check = property_check if proof["kind"] == "property" else equivalence_check
            verdict = check(proof, change, folder, args.timeout)
            seconds = time.time() - start
            good = verdict == expected
            print(f"{'ok  ' if good else 'MISS'} {proof['name']:16} {label:64} {verdict:9} "
                  f"(expected {expected}) {seconds:5.0f} s  {folder}")
            results.append({"proof": proof["name"], "variant": label, "verdict": verdict, "expected": expected,
                            "seconds": round(seconds, 1)})
    if not results:
        raise SystemExit("error: no proof selected")
    with open(os.path.join(args.out, "results.json"), "w") as handle:
        json.dump(results, handle, indent=1)
    missed = [result for result in results if result["verdict"] != result["expected"]]
    print(f"{len(results) - len(missed)} of {len(results)} as expected")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
