"""Ties the testbench to the reference model.

The testbench, run with +trace, prints every request as accepted and every
output as sent. The requests are replayed through the reference model, whose
prediction must match what the unit sent. A few hand-worked cases from the
interface specification check the model on its own.
"""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import iocu_ref as ref  # noqa: E402

BENCH_BUILD = os.environ.get("BENCH_BUILD", "build/bench")
BENCH = ROOT / BENCH_BUILD / "obj" / "Viocu_tb"


# comparison of a prediction with a trace

def masked(data, mask, nbytes):
    return bytes(data[i] if mask >> i & 1 else 0 for i in range(nbytes))


def observed_memory_writes(outputs):
    writes = []
    beats = outputs["mw"]
    for number, (_, _, line) in enumerate(outputs["maw"]):
        if 2 * number + 1 >= len(beats):
            break
        low, high = beats[2 * number], beats[2 * number + 1]
        strobe = low[2] | high[2] << 32
        data = (low[1] | high[1] << 256).to_bytes(64, "little")
        writes.append((line, strobe, masked(data, strobe, 64)))
    return writes


def observed_messages(beats):
    messages = []
    current = []
    for _, op, addr, data, mask, last in beats:
        current.append((op, addr, data, mask, last))
        if last:
            messages.append(current)
            current = []
    if current:
        messages.append(current)
    return messages


# on one port, a report done precedes every message of younger requests of its line
def reports_owed(port, message, flexible, matched):
    return [f"port {port}: op {message.op} of line {message.line:x} (order {message.seq}) ahead of the report done of order {other.seq}"
            for other in flexible
            if other.op == ref.OP_REPORT_DONE and other.line == message.line and other.seq < message.seq and id(other) not in matched]


def compare_port(port, predicted, beats, reports):
    errors = []
    observed = observed_messages(beats)
    updates = sorted((m for m in predicted if m.op == ref.OP_UPDATE), key=lambda m: m.seq)
    flexible = sorted((m for m in predicted if m.op != ref.OP_UPDATE), key=lambda m: m.seq)
    matched = set()

    # An update that waits for the report done of an earlier report on its line may be passed by messages of
    # other lines ordered after it (interface specification, Ordering).
    def held_by_report(update):
        return any(line == update.line and seq < update.seq for seq, line in reports)

    def updates_owed(seq):
        return [m for m in updates if m.seq < seq and id(m) not in matched and not held_by_report(m)]

    for message in observed:
        op, addr = message[0][0], message[0][1]
        line = addr >> 1
        if op == ref.OP_UPDATE:
            same_line = [m for m in updates if id(m) not in matched and m.line == line]
            if not same_line:
                errors.append(f"port {port}: update of line {line:x} not predicted")
                continue
            expected = same_line[0]
            for owed in updates_owed(expected.seq):
                errors.append(f"port {port}: update of line {line:x} (order {expected.seq}) ahead of the update of line {owed.line:x} (order {owed.seq})")
            matched.add(id(expected))
            got = [(a, d & int.from_bytes(masked(b"\xff" * 32, m, 32), "little"), m, last) for _, a, d, m, last in message]
            want = [(a, d & int.from_bytes(masked(b"\xff" * 32, m, 32), "little"), m, last) for a, d, m, last in expected.beats]
            if got != want:
                errors.append(f"port {port}: update of line {line:x} (order {expected.seq}) differs from the prediction")
            errors += reports_owed(port, expected, flexible, matched)
            continue
        candidates = [m for m in flexible if id(m) not in matched and m.op == op and m.line == line]
        if not candidates or len(message) != 1 or message[0][2:] != (0, 0, 1):
            errors.append(f"port {port}: op {op} of line {line:x} not predicted")
            continue
        expected = candidates[0]
        if op == ref.OP_INVALIDATE:
            errors += reports_owed(port, expected, flexible, matched)
        matched.add(id(expected))
        if updates_owed(expected.seq):
            errors.append(f"port {port}: op {op} of line {line:x} (order {expected.seq}) ahead of an update ordered before it")
        if any(m.line == line and m.seq < expected.seq and id(m) not in matched for m in updates):
            errors.append(f"port {port}: op {op} of line {line:x} (order {expected.seq}) ahead of an update of its line")
        if op == ref.OP_REPORT_DONE:
            for other in flexible:
                if other.op == ref.OP_INVALIDATE and other.seq < expected.seq and id(other) not in matched:
                    errors.append(f"port {port}: report done of line {line:x} ahead of the invalidate of line {other.line:x}")
    unsent = [m for m in updates if id(m) not in matched]
    if unsent:
        errors.append(f"port {port}: {len(unsent)} predicted updates not sent")
    for message in flexible:
        if id(message) not in matched:
            errors.append(f"port {port}: predicted op {message.op} of line {message.line:x} (order {message.seq}) not sent")
    return errors


def compare(prediction, outputs):
    errors = []
    if prediction.responses != outputs["b"]:
        for number, (want, got) in enumerate(zip(prediction.responses, outputs["b"])):
            if want != got:
                errors.append(f"B {number}: predicted {want}, sent {got}")
                break
        if len(prediction.responses) != len(outputs["b"]):
            errors.append(f"{len(prediction.responses)} B predicted, {len(outputs['b'])} sent")
    if prediction.read_beats != outputs["r"]:
        errors.append(f"R beats differ: predicted {prediction.read_beats[:4]}..., sent {outputs['r'][:4]}...")
    predicted_writes = [(line, strobe, masked(data, strobe, 64)) for line, strobe, data in prediction.memory_writes]
    observed_writes = observed_memory_writes(outputs)
    if predicted_writes != observed_writes:
        for number, (want, got) in enumerate(zip(predicted_writes, observed_writes)):
            if want != got:
                errors.append(f"memory write {number}: predicted line {want[0]:x} strobe {want[1]:x}, sent line {got[0]:x} strobe {got[1]:x}")
                break
        if len(predicted_writes) != len(observed_writes):
            errors.append(f"{len(predicted_writes)} memory writes predicted, {len(observed_writes)} sent")
    reports = [(m.seq, m.line) for port in range(4) for m in prediction.ports[port] if m.op == ref.OP_REPORT_DONE]
    for port in range(4):
        errors += compare_port(port, prediction.ports[port], outputs["upd"][port], reports)
    lines = set(prediction.final_memory) | set(outputs["mem"])
    for line in sorted(lines):
        want = prediction.final_memory.get(line, ref.initial_line(line))
        got = outputs["mem"].get(line, ref.initial_line(line))
        if bytes(want) != bytes(got):
            errors.append(f"memory line {line:x} ends differing from the prediction")
    return errors


# traces of the testbench

@pytest.fixture(scope="session")
def bench():
    subprocess.run(["make", "-f", "tb/Makefile.inc", "bench-build", f"BENCH_BUILD={BENCH_BUILD}"], cwd=ROOT, check=True)
    return BENCH


@pytest.mark.parametrize("plusargs", [
    ["+test=race_upgrade"],
    ["+test=race_victim"],
    ["+test=same_line"],
    ["+test=bursts"],
    ["+test=config"],
    ["+test=parity"],
    ["+test=random", "+seed=1"],
])
def test_trace_matches_model(bench, plusargs):
    run = subprocess.run([str(bench), *plusargs, "+trace", "+period_ns=1.0"], cwd=ROOT,
                         capture_output=True, text=True, timeout=300)
    events, outputs = ref.parse_trace(run.stdout)
    assert any(event[0] == "aw" for event in events), "the bench printed no trace"
    assert outputs["b"], "the trace holds no write response"
    errors = compare(ref.predict(events), outputs)
    assert not errors, "\n".join(errors[:20])


# hand-worked cases from the interface specification

LINE_A = (0x21 << 10) | (0x01 << 2)
FULL = (1 << 32) - 1


def full_line_write(cycle, ident, line, kind=ref.KIND_LINE_UNIQUE, data=0x11):
    snoop, domain = {ref.KIND_LINE_UNIQUE: (1, 1), ref.KIND_UNIQUE: (0, 2), ref.KIND_NOSNOOP: (0, 0)}[kind]
    return [("aw", cycle, ident, line << 6, 1, 5, ref.BURST_INCR, snoop, domain),
            ("w", cycle, int.from_bytes(bytes([data]) * 32, "little"), FULL, 0),
            ("w", cycle + 1, int.from_bytes(bytes([data + 1]) * 32, "little"), FULL, 1)]


def report(cycle, cluster, op, line):
    return [("rpt", cycle, cluster, op, line)]


def predict(*groups):
    events = [event for group in groups for event in group]
    return ref.predict(events)


def test_write_and_upgrade_in_one_cycle():
    # the write is first, so its update reaches cluster 0 ahead of the upgrade's report done
    p = predict(report(10, 0, ref.REPORT_ALLOCATE, LINE_A), full_line_write(20, 1, LINE_A), report(20, 0, ref.REPORT_UPGRADE, LINE_A))
    ops = [(m.op, m.seq) for m in sorted(p.ports[0], key=lambda m: m.seq)]
    assert ops == [(ref.OP_REPORT_DONE, 0), (ref.OP_UPDATE, 1), (ref.OP_REPORT_DONE, 2)]
    assert [len(m.beats) for m in p.ports[0] if m.op == ref.OP_UPDATE] == [2]
    assert p.responses == [(1, ref.OKAY)]


def test_report_before_write_gets_no_update():
    p = predict(report(20, 0, ref.REPORT_ALLOCATE, LINE_A), full_line_write(21, 1, LINE_A))
    assert [m.op for m in p.ports[0]] == [ref.OP_REPORT_DONE, ref.OP_UPDATE]
    p = predict(full_line_write(20, 1, LINE_A), report(20, 0, ref.REPORT_ALLOCATE, LINE_A))
    assert [m.op for m in p.ports[0]] == [ref.OP_REPORT_DONE]


def test_full_set_back_invalidates_by_pointer():
    lines = [(tag << 10) | (0x33 << 2) | 2 for tag in range(1, 19)]
    groups = [report(10 + n, n % 4, ref.REPORT_ALLOCATE, line) for n, line in enumerate(lines)]
    p = predict(*groups)
    invalidates = [(port, m.line) for port in range(4) for m in p.ports[port] if m.op == ref.OP_INVALIDATE]
    # the 17th allocate takes way 0 (line 1, cluster 0), the 18th way 1 (line 2, cluster 1)
    assert sorted(invalidates) == [(0, lines[0]), (1, lines[1])]


def test_evict_is_answered_with_an_invalidate():
    p = predict(report(10, 2, ref.REPORT_ALLOCATE, LINE_A), report(30, 2, ref.REPORT_EVICT, LINE_A),
                report(50, 2, ref.REPORT_EVICT, LINE_A))
    ops = [m.op for m in sorted(p.ports[2], key=lambda m: m.seq)]
    assert ops == [ref.OP_REPORT_DONE, ref.OP_INVALIDATE, ref.OP_REPORT_DONE, ref.OP_REPORT_DONE]


def test_wrap_write_no_snoop_splits_into_three_pieces():
    # WRAP of four 32-byte beats from 0xA0 in a 128-byte window: lines A, B, B, A
    base = 0x12_3400_0000
    beats = [("w", 20 + n, n + 1, FULL, int(n == 3)) for n in range(4)]
    events = [("memerr", 0, (base + 0xC0) >> 6, ref.SLVERR), ("memerr", 0, (base + 0x80) >> 6, ref.DECERR),
              ("aw", 20, 7, base + 0xA0, 3, 5, ref.BURST_WRAP, 0, 0)] + beats
    p = ref.predict(events)
    assert [line for line, _, _ in p.memory_writes] == [(base + 0x80) >> 6, (base + 0xC0) >> 6, (base + 0x80) >> 6]
    assert [strobe for _, strobe, _ in p.memory_writes] == [0xFFFFFFFF << 32, MASK_ALL, 0xFFFFFFFF]
    assert p.responses == [(7, ref.DECERR)]


MASK_ALL = (1 << 64) - 1


def test_malformed_writes_write_nothing():
    events = [("aw", 10, 1, LINE_A << 6, 0, 5, ref.BURST_INCR, 1, 1), ("w", 10, 0, FULL, 1),
              ("aw", 11, 2, LINE_A << 6, 1, 4, ref.BURST_FIXED, 0, 2), ("w", 11, 0, FULL, 0), ("w", 12, 0, FULL, 1),
              ("aw", 13, 3, LINE_A << 6, 1, 5, ref.BURST_INCR, 2, 1), ("w", 13, 0, FULL, 0), ("w", 14, 0, FULL, 1)]
    p = ref.predict(events)
    assert p.responses == [(1, ref.SLVERR), (2, ref.SLVERR), (3, ref.SLVERR)]
    assert p.memory_writes == []


def test_zero_strobes_write_memory_and_send_no_update():
    events = report(10, 1, ref.REPORT_ALLOCATE, LINE_A) + [
        ("aw", 20, 4, LINE_A << 6, 1, 5, ref.BURST_INCR, 0, 2), ("w", 20, 5, 0, 0), ("w", 21, 6, 0, 1)]
    p = ref.predict(events)
    assert p.memory_writes == [(LINE_A, 0, bytes(64))]
    assert [m.op for m in p.ports[1]] == [ref.OP_REPORT_DONE]


def test_register_read_covers_its_bytes():
    # a 4-byte read at 0x014 returns HIT_COUNT in lanes 20 to 23
    p = predict(report(10, 0, ref.REPORT_ALLOCATE, LINE_A), full_line_write(20, 1, LINE_A),
                [("ar", 40, 9, ref.CONFIG_BASE + 0x14, 0, 2), ("ar", 41, 9, ref.CONFIG_BASE + 0x16, 0, 0)])
    assert p.read_beats == [(9, 1 << 160, ref.OKAY, 1), (9, 0, ref.OKAY, 1)]


def test_parity_injection_on_an_allocate():
    line_b = LINE_A + (1 << 10)
    config = [("aw", 15, 3, ref.CONFIG_BASE + 0x40, 0, 2, ref.BURST_INCR, 0, 0), ("w", 15, 1 << 0, 0xF, 1)]
    p = predict(report(10, 0, ref.REPORT_ALLOCATE, LINE_A), config, report(20, 1, ref.REPORT_ALLOCATE, line_b),
                full_line_write(30, 4, LINE_A), [("ar", 60, 1, ref.CONFIG_BASE + 0x0C, 0, 2)])
    assert p.responses == [(3, ref.OKAY), (4, ref.SLVERR)]
    info = 0x80000000 | (1 << 10) | ((LINE_A & 3) << 8) | ((LINE_A >> 2) & 0xFF)
    assert p.read_beats == [(1, info << 96, ref.OKAY, 1)]
    assert [m.op for m in p.ports[0]] == [ref.OP_REPORT_DONE, ref.OP_UPDATE]
