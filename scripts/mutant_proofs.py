#!/usr/bin/env python3
"""Formal checks behind the mutants that no bench run can catch, each run on the RTL and on its mutants."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# RTL sources come from here, so that a patched copy of rtl/ can be checked with the same proofs
RTL_ROOT = ROOT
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

ALLOCATION_RESET = ("rtl/iocu_tracker.sv", "allocation_number <= '0;", "allocation_number <= 8'h08;")
TRACKER_CLOCK = "  input  logic                                   clk,"
CLAIM_POP = "assign claim_pop  = claim_done || allocate_victim;"
CLAIM_NUMBER = "claim_numbers[claim_tail] <= allocation_number;"
CLAIM_DONE = "claim_done   <= report_lookup && claims && !back_invalidate;"
CLAIMS_OPEN = "always_comb if (age != 2'd0) assume (!cut_claim_pop || u_gold.claim_count != '0);"
WRITE_READY = "((write_settled[index] && (memory_done[index] || response_now[index]))"
OLDER_RESPONSE = "    assume (unanswered[mem_bid] >= 5'd2);"

PROOFS = [
    {
        "name": "config_counters",
        "kind": "property",
        "top": "config_counters_check",
        "sources": ["rtl/iocu_pkg.sv", "rtl/iocu_config.sv", "scripts/proofs/config_counters_check.sv"],
        "variants": [
            ("rtl", None, "pass"),
            ("mutant 27, MISS_COUNT bit 29 carries past a clear bit 13",
             ("rtl/iocu_config.sv", COUNTER_LINE,
              carry_mutant(2, "counter[index][28:14] == '1 && counter[index][12:3] == '1 && !counter[index][13]")),
             "fail"),
            ("mutant 25, INVALIDATE_COUNT bit 29 ignores bits 3 to 16",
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
            ("mutant 29 at the tracker's ports, claims closed at any time", ALLOCATION_RESET, "fail"),
        ],
    },
    {
        "name": "claim_limit_cut",
        "kind": "equivalence",
        "top": "tracker_cut",
        "wrapper": ("rtl/iocu_tracker.sv", "iocu_tracker", "tracker_cut",
                    "  iocu_tracker #(.ENTRIES(ENTRIES)) u_tracker (.*);\n"
                    "  assign claim_events = {u_tracker.allocate_any, u_tracker.claim_push, u_tracker.claim_pop};\n",
                    [("parameter int ENTRIES = 16", "parameter int ENTRIES = 12"),
                     (TRACKER_CLOCK, TRACKER_CLOCK + "\n  input  logic claim_limit_cut,\n"
                      "  output logic [2:0] claim_events,")]),
        # The claim limit register is replaced by an input that both sides share.
        "script": ["connect -set u_tracker.claim_limit claim_limit_cut"],
        "sources": ["rtl/iocu_pkg.sv", "rtl/iocu_tracker.sv"],
        "variants": [
            ("mutant 29 with the claim limit cut", ALLOCATION_RESET, "pass"),
            ("a victim that leaves its claim open, with the claim limit cut",
             ("rtl/iocu_tracker.sv", CLAIM_POP, "assign claim_pop  = claim_done;"), "fail"),
        ],
    },
    {
        "name": "claim_numbers",
        "kind": "property",
        "top": "claim_numbers_check",
        "mutant": ("rtl/iocu_tracker.sv", "iocu_tracker", "iocu_tracker_mutant"),
        "sources": ["rtl/iocu_pkg.sv", "rtl/iocu_tracker.sv", "scripts/proofs/claim_numbers_check.sv"],
        "depth": 1,
        "script": ["flatten", "hierarchy -top claim_numbers_check"]
                  + [f"connect -set u_{copy}.{event} cut_{event}" for copy in ("gold", "gate")
                     for event in ("allocate_any", "claim_push", "claim_pop")] + ["opt_clean"],
        "variants": [
            ("mutant 29, claims closed only while one is open", ALLOCATION_RESET, "pass"),
            ("mutant 29 with a claim closed while none is open",
             [ALLOCATION_RESET, ("scripts/proofs/claim_numbers_check.sv", CLAIMS_OPEN, "")], "fail", {"depth": 8}),
            ("mutant 29 with claim numbers taken one allocation late",
             [ALLOCATION_RESET, ("rtl/iocu_tracker.sv", CLAIM_NUMBER, CLAIM_NUMBER.replace(
                 "allocation_number;", "allocation_number + 8'd1;"))], "fail", {"depth": 8}),
        ],
    },
    {
        "name": "claims_open",
        "kind": "property",
        "top": "claims_open_check",
        "sources": ["rtl/iocu_pkg.sv", "rtl/iocu_tracker.sv", "rtl/iocu_filter_bank.sv", "rtl/iocu_filter_ctrl.sv",
                    "scripts/proofs/sram_filter_free.sv", "scripts/proofs/claims_open_check.sv"],
        "depth": 1,
        "facts": 22,
        # These signals only choose, hold back or time a request, a lookup or a retire, so they are left free.
        "script": ["flatten"] + [f"cutpoint w:u_tracker.{name}" for name in (
            "chosen", "chosen_valid", "claim_limit", "candidate_free", "evict_waits", "victim_clear", "retire_upper",
            "match", "head_line", "compare_line", "compare_copies", "message_pending", "inv_pending",
            "chain_blocked", "victim_blocked", "victim_waiting", "victim_after", "predecessor_valid", "held_count",
            "held_before", "memory_done", "response_now")]
                  + [f"cutpoint w:g_bank[{bank}].u_bank.read_word" for bank in range(4)]
                  + ["setundef -undriven -anyseq", "opt_clean"],
        "variants": [
            ("rtl", None, "pass"),
            ("claim_done after every report lookup, the filter clear cut short",
             [("rtl/iocu_filter_ctrl.sv", CLAIM_DONE, CLAIM_DONE.replace(" && claims", "")),
              ("rtl/iocu_filter_ctrl.sv", "clear_done <= clear_set == '1;", "clear_done <= 1'b1;")],
             "fail", {"mode": "bmc", "depth": 12}),
        ],
    },
    {
        "name": "direct_entry",
        "kind": "property",
        "top": "direct_entry_check",
        "sources": ["rtl/iocu_pkg.sv", "rtl/iocu_tracker.sv", "rtl/iocu_report_intake.sv", "rtl/iocu_inbound.sv",
                    "rtl/iocu_memory_issue.sv", "scripts/proofs/direct_entry_check.sv"],
        "depth": 1,
        "facts": 102,
        # Yices takes minutes over the chains of lines, which Z3 proves in seconds, and Z3 is the slower on the rest.
        "engine": lambda fact: "smtbmc z3" if 2 <= fact < 27 else "smtbmc yices",
        # These signals only choose, hold back or time a request, a beat or a retire, so they are left free.
        "script": ["flatten"] + [f"cutpoint w:u_tracker.{name}" for name in (
            "claim_limit", "retire_upper", "lookup_done", "message_pending", "inv_pending", "victim_blocked",
            "victim_waiting", "victim_after", "chain_blocked", "held_count", "held_before", "victim_clear")]
                  + [f"cutpoint w:u_inbound.{name}" for name in (
            "head_valid", "head_last", "head_line_next", "head_write", "head_lookup", "head_direct", "head_slot",
            "piece_first", "queue_full", "queue_valid", "w_count", "burst_write", "burst_direct", "beat_piece_first",
            "beat_piece_last")]
                  + ["cutpoint w:entry_memory_hold", "setundef -undriven -anyseq", "opt_clean"],
        "variants": [
            ("rtl", None, "pass"),
            ("a write entry retires without its memory response",
             ("rtl/iocu_tracker.sv", WRITE_READY, "(write_settled[index]"), "fail", {"mode": "bmc", "depth": 10}),
            ("the memory queue takes direct pieces only",
             ("scripts/proofs/direct_entry_check.sv", ".push (memory_push)", ".push (memory_push && head_direct)"),
             "fail", {"mode": "bmc", "depth": 10}),
            ("memory may answer a write before its last beat",
             ("scripts/proofs/direct_entry_check.sv", OLDER_RESPONSE, "    assume (1'b1);"),
             "fail", {"mode": "bmc", "depth": 10}),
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
    for old, new in replace if isinstance(replace, list) else [replace] if replace else []:
        if old not in header:
            raise SystemExit(f"error: '{old}' is not in the header of {module}")
        header = header.replace(old, new)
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
    """Copies the sources into FOLDER with the changes applied, and returns their names."""
    os.makedirs(folder, exist_ok=True)
    changes = change if isinstance(change, list) else [change] if change else []
    mutant = proof.get("mutant")
    for path, old, _ in changes:
        if path not in proof["sources"]:
            raise SystemExit(f"error: {path} is not a source of {proof['name']}")
    names = []
    for path in proof["sources"]:
        with open(os.path.join(RTL_ROOT if path.startswith("rtl/") else ROOT, path)) as handle:
            original = handle.read()
        copies = [(path, original, False)]
        if mutant and mutant[0] == path:
            copies.append((path, original.replace(f"module {mutant[1]}", f"module {mutant[2]}", 1), True))
        for path, text, is_mutant in copies:
            for changed, old, new in changes:
                if changed == path and (is_mutant or not mutant or mutant[0] != path):
                    if text.count(old) != 1:
                        raise SystemExit(f"error: the text to change is not found once in {path}")
                    text = text.replace(old, new)
            if enables:
                text = gates_as_enables(text)
            if "lemmas" in proof and proof["lemmas"][0] == path:
                end = text.rindex("endmodule")
                text = text[:end] + proof["lemmas"][1] + "\n" + text[end:]
            if path.startswith("rtl/"):
                text = re.sub(r"^\s*assert property\b.*?;[ \t]*$", "", text, flags=re.S | re.M)
            name = os.path.basename(path)
            if is_mutant:
                name = name.replace(".sv", "_mutant.sv")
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


def sby_check(top, names, folder, settings, timeout, fact):
    files = "\n".join(os.path.join(folder, "src", name) for name in names)
    # A cutpoint that matches nothing would leave its signal bound without a word, so each must match.
    script = "".join((f"select -assert-any {command.split(None, 1)[1]}\n" if command.startswith("cutpoint ") else "")
                     + f"{command}\n" for command in settings["script"])
    select = "" if fact is None else f" -G FACT={fact}"
    name = "check" if fact is None or fact < 0 else f"fact{fact}"
    engine = settings["engine"](fact) if callable(settings["engine"]) else settings["engine"]
    with open(os.path.join(folder, name + ".sby"), "w") as handle:
        handle.write(f"[options]\nmode {settings['mode']}\ndepth {settings['depth']}\n\n"
                     f"[engines]\n{engine}\n\n"
                     f"[script]\nread_slang --top {top}{select} {SLANG} {' '.join(names)}\n"
                     f"prep -top {top}\n{script}\n[files]\n{files}\n")
    status = run(["sby", "-f", "-d", os.path.join(folder, name), os.path.join(folder, name + ".sby")],
                 os.path.join(folder, name + ".log"), folder, timeout)
    with open(os.path.join(folder, name + ".log")) as handle:
        log = handle.read()
    if status == 0 and "DONE (PASS" in log:
        return "bounded" if settings["mode"] == "bmc" else "pass"
    if "DONE (FAIL" in log:
        return "fail"
    return "undecided" if status is None else "error"


def property_check(proof, change, folder, timeout, options, jobs):
    """Proves the check's assertions, or each of its facts in a run of its own, JOBS runs at a time."""
    names = write_sources(proof, change, os.path.join(folder, "src"), enables=True)
    settings = {"depth": 6, "script": [], "mode": "prove", "engine": "smtbmc yices"}
    settings.update({key: value for key, value in proof.items() if key in settings})
    settings.update(options)
    if "facts" not in proof:
        return sby_check(proof["top"], names, folder, settings, timeout, None)
    # A bounded search for a failure asserts all facts in one run.
    if settings["mode"] == "bmc":
        return sby_check(proof["top"], names, folder, settings, timeout, -1)
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        verdicts = list(pool.map(lambda fact: sby_check(proof["top"], names, folder, settings, timeout, fact),
                                 range(proof["facts"])))
    if "fail" in verdicts:
        return "fail"
    return "pass" if set(verdicts) == {"pass"} else "error" if "error" in verdicts else "undecided"


def equivalence_check(proof, change, folder, timeout, options, jobs):
    gold = write_sources(proof, None, os.path.join(folder, "gold"), enables=True)
    gate = write_sources(proof, change, os.path.join(folder, "gate"), enables=True)
    top = proof["top"]
    script = []
    for side, names in (("gold", gold), ("gate", gate)):
        script += [f"read_slang --top {top} {SLANG} --ignore-assertions " + " ".join(f"{side}/{name}" for name in names),
                   "proc", "flatten", f"hierarchy -top {top}", *proof.get("script", []), "opt_clean",
                   f"rename {top} {side}", f"design -stash {side}"]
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
    parser.add_argument("--rtl-root", help="folder whose rtl/ holds the sources to check, the project's by default")
    parser.add_argument("--jobs", type=int, default=3, help="fact runs at a time, each with up to two solvers")
    args = parser.parse_args()
    if args.rtl_root:
        global RTL_ROOT
        RTL_ROOT = os.path.abspath(args.rtl_root)
        if not os.path.isdir(os.path.join(RTL_ROOT, "rtl")):
            raise SystemExit(f"error: no rtl folder in {RTL_ROOT}")
        print(f"RTL from {RTL_ROOT}")

    results = []
    for proof in PROOFS:
        if args.only and proof["name"] not in args.only:
            continue
        for number, (label, change, expected, *options) in enumerate(proof["variants"]):
            folder = os.path.abspath(os.path.join(args.out, proof["name"], str(number)))
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
            start = time.time()
            check = property_check if proof["kind"] == "property" else equivalence_check
            verdict = check(proof, change, folder, args.timeout, options[0] if options else {}, args.jobs)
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
