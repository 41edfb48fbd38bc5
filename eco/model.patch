--- a/model/iocu_ref.py
+++ b/model/iocu_ref.py
@@ -118,6 +118,7 @@
     mask: int = 0
     targets: int = 0
     parity_error: bool = False
+    fallback: bool = False
 
 
 @dataclass
@@ -143,6 +144,7 @@
     line: int
     seq: int
     beats: list = field(default_factory=list)
+    fallback: bool = False
 
 
 @dataclass
@@ -185,9 +187,18 @@
 
 
 class IocuModel:
-    """Feed events with feed() in trace order, then call finish()."""
+    """Feed events with feed() in trace order, then call finish().
 
-    def __init__(self):
+    With eco set the model is the ECO revision, in which FILTER_CONTROL bit 1
+    (WIDE_SHARE) holds its value and a write hit on three or four clusters
+    invalidates them instead of updating them while it is set. A
+    configuration write takes effect here when its data arrives, so a piece
+    in flight across a change of WIDE_SHARE, which may end either way, can
+    differ from the unit.
+    """
+
+    def __init__(self, eco=False):
+        self.eco = eco
         self.prediction = Prediction()
         self.reset()
         self.memory_error = {}
@@ -235,7 +246,7 @@
                 self.status = 0
                 self.info = 0
         elif offset == 0x040:
-            self.filter_control = ((self.filter_control & ~bits) | (value & bits)) & 1
+            self.filter_control = ((self.filter_control & ~bits) | (value & bits)) & (3 if self.eco else 1)
 
     def log_parity(self, line, way):
         if not self.status & 1:
@@ -319,9 +330,16 @@
         if way >= 0:
             piece.targets = self.filter.presence[piece.line & 3][(piece.line >> 2) & 0xFF][way]
             self.counts["hit"] += 1
+            if self.eco and self.filter_control & 2 and bin(piece.targets).count("1") >= 3:
+                self.fall_back(piece, way)
         else:
             self.counts["miss"] += 1
 
+    # The wide-share fallback leaves the filter as it is: the holders drop the line, their presence bits stay.
+    def fall_back(self, piece, way):
+        piece.fallback = True
+        self.holds.append(Hold(piece.line, piece.seq, piece.targets))
+
     def fill_beats(self):
         while self.w_beats and self.w_fill < len(self.writes):
             data, strobe, last = self.w_beats.pop(0)
@@ -352,11 +370,20 @@
                 self.register_write(write.addr & 0xFFF, data >> (32 * lane) & 0xFFFFFFFF, strobe >> (4 * lane) & 0xF)
         for piece in write.pieces:
             self.prediction.memory_writes.append((piece.line, piece.mask, bytes(piece.data)))
-            self.memory_ops.append((piece.seq, piece.line, bytes(piece.data), piece.mask))
             self.counts["write"] += 1
             resp = worse(resp, self.memory_error.get(piece.line, OKAY))
             if piece.parity_error:
                 resp = worse(resp, SLVERR)
+            if piece.fallback:
+                # the holders' write-backs, which the trace places at seq + 0.5, land before the piece's bytes
+                self.memory_ops.append((piece.seq + 0.75, piece.line, bytes(piece.data), piece.mask))
+                for cluster in range(4):
+                    if piece.targets >> cluster & 1:
+                        self.prediction.ports[cluster].append(
+                            Message(OP_INVALIDATE, piece.line, piece.seq, [(piece.line << 1, 0, 0, 1)], fallback=True))
+                        self.counts["invalidate"] += 1
+                continue
+            self.memory_ops.append((piece.seq, piece.line, bytes(piece.data), piece.mask))
             if piece.mask == 0:
                 continue
             for cluster in range(4):
@@ -414,7 +441,7 @@
             written = way
 
         if self.filter_control & 1:
-            self.filter_control = 0
+            self.filter_control &= ~1
             if written >= 0:
                 flt.bad[bank][index][written] = True
                 flt.valid[bank][index][written] = False
@@ -514,8 +541,8 @@
     return events, outputs
 
 
-def predict(events):
-    model = IocuModel()
+def predict(events, eco=False):
+    model = IocuModel(eco)
     for event in events:
         model.feed(event)
     return model.finish()
--- a/tests/test_reference.py
+++ b/tests/test_reference.py
@@ -73,8 +73,10 @@
     def held_by_report(update):
         return any(line == update.line and seq < update.seq for seq, line in reports)
 
+    # a fallback's invalidates take the place of its updates in that order
     def updates_owed(seq):
-        return [m for m in updates if m.seq < seq and id(m) not in matched and not held_by_report(m)]
+        return [m for m in updates + [f for f in flexible if f.fallback]
+                if m.seq < seq and id(m) not in matched and not held_by_report(m)]
 
     for message in observed:
         op, addr = message[0][0], message[0][1]
@@ -88,6 +90,9 @@
             for owed in updates_owed(expected.seq):
                 errors.append(f"port {port}: update of line {line:x} (order {expected.seq}) ahead of the update of line {owed.line:x} (order {owed.seq})")
             matched.add(id(expected))
+            for other in flexible:
+                if other.fallback and other.seq < expected.seq and id(other) not in matched and not held_by_report(other):
+                    errors.append(f"port {port}: update of line {line:x} (order {expected.seq}) ahead of the invalidate of line {other.line:x} (order {other.seq})")
             got = [(a, d & int.from_bytes(masked(b"\xff" * 32, m, 32), "little"), m, last) for _, a, d, m, last in message]
             want = [(a, d & int.from_bytes(masked(b"\xff" * 32, m, 32), "little"), m, last) for a, d, m, last in expected.beats]
             if got != want:
@@ -159,6 +164,9 @@
     return BENCH
 
 
+ECO = os.environ.get("IOCU_REVISION") == "eco"
+
+
 @pytest.mark.parametrize("plusargs", [
     ["+test=race_upgrade"],
     ["+test=race_victim"],
@@ -169,12 +177,26 @@
     ["+test=random", "+seed=1"],
 ])
 def test_trace_matches_model(bench, plusargs):
+    if ECO:
+        plusargs = plusargs + ["+eco"]
     run = subprocess.run([str(bench), *plusargs, "+trace", "+period_ns=1.0"], cwd=ROOT,
                          capture_output=True, text=True, timeout=300)
     events, outputs = ref.parse_trace(run.stdout)
     assert any(event[0] == "aw" for event in events), "the bench printed no trace"
     assert outputs["b"], "the trace holds no write response"
-    errors = compare(ref.predict(events), outputs)
+    errors = compare(ref.predict(events, eco=ECO), outputs)
+    assert not errors, "\n".join(errors[:20])
+
+
+# The wide-share run needs the ECO revision's RTL in the bench, which IOCU_REVISION=eco states.
+@pytest.mark.skipif(not ECO, reason="base revision: WIDE_SHARE reads 0 (set IOCU_REVISION=eco with the ECO RTL)")
+def test_wide_share_trace_matches_model(bench):
+    run = subprocess.run([str(bench), "+test=wide_share", "+trace", "+period_ns=1.0"], cwd=ROOT,
+                         capture_output=True, text=True, timeout=300)
+    events, outputs = ref.parse_trace(run.stdout)
+    invalidates = sum(1 for port in outputs["upd"] for beat in port if beat[1] == ref.OP_INVALIDATE)
+    assert invalidates >= 20, f"the trace holds {invalidates} invalidates"
+    errors = compare(ref.predict(events, eco=True), outputs)
     assert not errors, "\n".join(errors[:20])
 
 
@@ -280,3 +302,106 @@
     info = 0x80000000 | (1 << 10) | ((LINE_A & 3) << 8) | ((LINE_A >> 2) & 0xFF)
     assert p.read_beats == [(1, info << 96, ref.OKAY, 1)]
     assert [m.op for m in p.ports[0]] == [ref.OP_REPORT_DONE, ref.OP_UPDATE]
+
+
+# the wide-share fallback of the ECO revision
+
+def config_write(cycle, ident, offset, value):
+    lane = (offset >> 2) & 7
+    return [("aw", cycle, ident, ref.CONFIG_BASE + offset, 0, 2, ref.BURST_INCR, 0, 0),
+            ("w", cycle, value << (32 * lane), 0xF << (4 * lane), 1)]
+
+
+def register_read(cycle, ident, offset):
+    return [("ar", cycle, ident, ref.CONFIG_BASE + offset, 0, 2)]
+
+
+def register_value(beat, offset):
+    return beat[1] >> (32 * ((offset >> 2) & 7)) & 0xFFFFFFFF
+
+
+def predict_eco(*groups):
+    events = [event for group in groups for event in group]
+    return ref.predict(events, eco=True)
+
+
+def shared(cycle, line, clusters):
+    return [event for c in clusters for event in report(cycle, c, ref.REPORT_ALLOCATE, line)]
+
+
+def ops(prediction, port):
+    return [(m.op, m.seq) for m in sorted(prediction.ports[port], key=lambda m: m.seq)]
+
+
+def test_wide_share_reads_back_only_in_the_eco_revision():
+    events = config_write(10, 1, 0x040, 2) + register_read(20, 2, 0x040)
+    assert register_value(ref.predict(events).read_beats[0], 0x040) == 0
+    assert register_value(ref.predict(events, eco=True).read_beats[0], 0x040) == 2
+    # a write to byte lane 0 alone sets both bits; one to the other lanes changes neither
+    events = config_write(10, 1, 0x040, 3) + [("aw", 30, 2, ref.CONFIG_BASE + 0x40, 0, 2, ref.BURST_INCR, 0, 0),
+                                              ("w", 30, 0, 0xE << 64, 1)] + register_read(40, 3, 0x040)
+    assert register_value(ref.predict(events, eco=True).read_beats[0], 0x040) == 3
+
+
+def test_three_holders_are_invalidated_and_keep_their_bits():
+    p = predict_eco(shared(10, LINE_A, (0, 1, 2)), config_write(20, 1, 0x040, 2), full_line_write(30, 2, LINE_A),
+                    full_line_write(40, 3, LINE_A), register_read(60, 4, 0x014), register_read(61, 5, 0x018),
+                    register_read(62, 6, 0x01C), register_read(63, 7, 0x020), register_read(64, 8, 0x010))
+    # the filter keeps the way, so the second write hits the old bits and falls back too
+    for port in range(3):
+        assert ops(p, port) == [(ref.OP_REPORT_DONE, port), (ref.OP_INVALIDATE, 3), (ref.OP_INVALIDATE, 4)]
+    assert p.ports[3] == []
+    assert [line for line, _, _ in p.memory_writes] == [LINE_A, LINE_A]
+    counts = [register_value(beat, offset) for beat, offset in zip(p.read_beats, (0x14, 0x18, 0x1C, 0x20, 0x10))]
+    assert counts == [2, 0, 0, 6, 2]
+    assert p.responses == [(1, ref.OKAY), (2, ref.OKAY), (3, ref.OKAY)]
+
+
+def test_two_holders_are_updated_and_the_bit_clear_updates_all():
+    p = predict_eco(shared(10, LINE_A, (1, 3)), config_write(20, 1, 0x040, 2), full_line_write(30, 2, LINE_A))
+    assert [m.op for m in p.ports[1]] == [ref.OP_REPORT_DONE, ref.OP_UPDATE]
+    p = predict_eco(shared(10, LINE_A, (0, 1, 2, 3)), full_line_write(30, 2, LINE_A))
+    assert all([m.op for m in p.ports[port]] == [ref.OP_REPORT_DONE, ref.OP_UPDATE] for port in range(4))
+    # the base revision ignores the bit
+    p = predict(shared(10, LINE_A, (0, 1, 2)), config_write(20, 1, 0x040, 2), full_line_write(30, 2, LINE_A))
+    assert all([m.op for m in p.ports[port]] == [ref.OP_REPORT_DONE, ref.OP_UPDATE] for port in range(3))
+
+
+def test_dirty_holder_is_written_back_before_the_piece():
+    # the write-back answers the invalidate of order 3, the piece, and the piece's bytes land over it
+    old = bytes([0xAA]) * 64
+    events = shared(10, LINE_A, (0, 1, 2)) + config_write(20, 1, 0x040, 2) + [
+        ("aw", 30, 2, LINE_A << 6, 0, 3, ref.BURST_INCR, 0, 2), ("w", 30, 0x55, 0xFF, 1),
+        ("wb", 45, 0, LINE_A, old, 3)]
+    p = ref.predict(events, eco=True)
+    assert p.final_memory[LINE_A] == bytes([0x55]) + bytes(7) + bytes([0xAA]) * 56
+    p = ref.predict(events, eco=False)
+    assert p.final_memory[LINE_A] == bytes([0xAA]) * 64
+
+
+def test_fallback_leaves_a_corrupted_way_and_the_injection():
+    line_b = LINE_A + (1 << 10)
+    line_c = LINE_A + (2 << 10)
+    p = predict_eco(shared(10, LINE_A, (0, 1, 3)), config_write(20, 1, 0x040, 3), report(30, 2, ref.REPORT_ALLOCATE, line_b),
+                    full_line_write(40, 2, LINE_A), full_line_write(50, 3, line_c), register_read(60, 4, 0x040))
+    # the corrupted way stays, so the set still reads with a parity error
+    assert p.responses == [(1, ref.OKAY), (2, ref.SLVERR), (3, ref.SLVERR)]
+    assert register_value(p.read_beats[0], 0x040) == 2
+    p = predict_eco(shared(10, LINE_A, (0, 1, 3)), config_write(20, 1, 0x040, 3), full_line_write(40, 2, LINE_A),
+                    register_read(60, 3, 0x040), report(70, 2, ref.REPORT_ALLOCATE, line_c), register_read(80, 4, 0x040),
+                    full_line_write(90, 5, line_c))
+    # the injection waits for the allocate, whose way then reads as corrupted
+    assert [register_value(beat, 0x040) for beat in p.read_beats] == [3, 2]
+    assert p.responses == [(1, ref.OKAY), (2, ref.OKAY), (5, ref.SLVERR)]
+
+
+def test_bits_left_by_a_fallback_and_a_failed_upgrade_count():
+    # the upgrade is ordered after the write, so it fails; the next write still finds three bits
+    p = predict_eco(shared(10, LINE_A, (0, 1, 2)), config_write(20, 1, 0x040, 2), full_line_write(30, 2, LINE_A),
+                    report(30, 1, ref.REPORT_UPGRADE, LINE_A), full_line_write(60, 3, LINE_A))
+    assert ops(p, 1) == [(ref.OP_REPORT_DONE, 1), (ref.OP_INVALIDATE, 3), (ref.OP_REPORT_DONE, 4), (ref.OP_INVALIDATE, 5)]
+    assert ops(p, 0) == [(ref.OP_REPORT_DONE, 0), (ref.OP_INVALIDATE, 3), (ref.OP_INVALIDATE, 5)]
+    # with the bit cleared the same bits get updates, which the clusters drop
+    p = predict_eco(shared(10, LINE_A, (0, 1, 2)), config_write(20, 1, 0x040, 2), full_line_write(30, 2, LINE_A),
+                    config_write(40, 3, 0x040, 0), full_line_write(60, 4, LINE_A))
+    assert all(ops(p, port) == [(ref.OP_REPORT_DONE, port), (ref.OP_INVALIDATE, 3), (ref.OP_UPDATE, 4)] for port in range(3))
