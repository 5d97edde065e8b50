diff -ruN a/model/equalizer.py b/model/equalizer.py
--- a/model/equalizer.py	2026-12-26 00:22:37.077446837 +0000
+++ b/model/equalizer.py	2026-12-26 00:22:59.642010528 +0000
@@ -5,7 +5,7 @@
 
 from model import constellation
 from model.booth import booth_mult
-from model.stream import KIND_DATA, Abort, FrameTag, Sym
+from model.stream import KIND_DATA, KIND_FILL, Abort, FrameTag, Sym
 
 FIR_WIDTH = 10
 ERROR_WIDTH = 12
@@ -134,7 +134,7 @@
         # Send the symbol one slot behind it
         out = []
         sent = self._at(self.reference + 1)
-        if sent is not None:
+        if sent is not None and sent.token.kind != KIND_FILL:
             if sent.token.first:
                 self.out_tag = self.incoming_tag
             sent.tag = self.out_tag
@@ -142,7 +142,7 @@
 
         # Write the update of the symbol three slots behind that
         updated = self._at(self.reference + UPDATE_SLOT)
-        if updated is not None and not updated.tag.eq_freeze:
+        if updated is not None and updated.token.kind != KIND_FILL and not updated.tag.eq_freeze:
             self._update(updated)
         return out
 
diff -ruN a/model/frame_sync.py b/model/frame_sync.py
--- a/model/frame_sync.py	2026-12-26 00:22:37.077486492 +0000
+++ b/model/frame_sync.py	2026-12-26 00:22:59.641107284 +0000
@@ -3,7 +3,7 @@
 from dataclasses import dataclass
 
 from model import plheader
-from model.stream import KIND_DATA, KIND_HEADER, KIND_PILOT, Abort, FrameTag, Sym
+from model.stream import KIND_DATA, KIND_FILL, KIND_HEADER, KIND_PILOT, Abort, FrameTag, Sym
 
 # Fixed lag of the delay line in input symbols
 DELAY = 224
@@ -15,6 +15,9 @@
 # first symbol taken
 CLEAR_HOLDOFF = 89
 
+# Payload symbols sent after a dummy header as fill, the equalizer's lag at TAPS = 4
+FILL = 2
+
 # Differential soft value limit and the default correlation threshold
 SOFT_LIMIT = 3
 DEFAULT_THRESHOLD = 96
@@ -216,6 +219,8 @@
         self.expect = None
         self.pending = None
         self.active = None
+        self.fill = 0
+        self.fill_tag = None
 
     def step(self, token):
         """Tokens of one cycle go in the order Quiesce, Restart."""
@@ -296,7 +301,8 @@
     def _emit(self, index):
         if self.active is None:
             if self.pending is None or self.pending.start != index:
-                return []
+                return self._fill(index)
+            self.fill = 0
             self.active = self._start(self.pending)
             self.emitted.append((index, self.pending.tag))
             self.pending = None
@@ -313,6 +319,8 @@
             if position == 89 and tag.dummy:
                 symbol.last = True
                 self.active = None
+                self.fill = FILL
+                self.fill_tag = tag
             return [symbol]
 
         symbol.kind = KIND_PILOT if frame["pilot"] else KIND_DATA
@@ -335,6 +343,14 @@
                 frame["pilot"] = True
         return [symbol]
 
+    def _fill(self, index):
+        """Send the next payload symbol of a dummy frame as fill, while any is left."""
+        if not self.fill:
+            return []
+        self.fill -= 1
+        i, q = self.store[index & 0xFF]
+        return [Sym(i, q, KIND_FILL, tag=self.fill_tag)]
+
     @staticmethod
     def _start(pending):
         tag = pending.tag
@@ -353,4 +369,4 @@
 
     @property
     def idle(self):
-        return self.active is None and self.pending is None
+        return self.active is None and self.pending is None and not self.fill
diff -ruN a/model/stream.py b/model/stream.py
--- a/model/stream.py	2026-12-26 00:22:37.077772558 +0000
+++ b/model/stream.py	2026-12-26 00:22:59.638624870 +0000
@@ -5,6 +5,7 @@
 KIND_HEADER = 0
 KIND_DATA = 1
 KIND_PILOT = 2
+KIND_FILL = 3
 
 
 @dataclass(frozen=True)
diff -ruN a/tests/model/test_dummy_flush.py b/tests/model/test_dummy_flush.py
--- a/tests/model/test_dummy_flush.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/model/test_dummy_flush.py	2026-12-26 00:25:02.029763949 +0000
@@ -0,0 +1,130 @@
+"""Fill symbols after a dummy header in the frame synchronizer and equalizer models."""
+
+import os
+import sys
+import traceback
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
+
+from model import channel, frames  # noqa: E402
+from model.equalizer import Equalizer, lag  # noqa: E402
+from model.frame_sync import DELAY, FILL, FrameSync, InWord, Restart  # noqa: E402
+from model.gen_cases import MILD  # noqa: E402
+from model.receiver import EQUALIZER_TAPS, Receiver  # noqa: E402
+from model.stream import KIND_FILL, KIND_HEADER, Abort, FrameTag, Sym  # noqa: E402
+
+# A short QPSK frame, a short 32APSK frame with pilots and one dummy frame, then no more input
+PLAN = ((4, True, False), (25, True, True), (0, False, False))
+
+
+def words(plan, seed=1):
+    stream = frames.build_stream(plan, seed)
+    samples = channel.apply(MILD, [0j] * 300 + frames.concatenate(stream))
+    return stream, channel.quantize(samples)
+
+
+def sync_tokens(plan):
+    unit = FrameSync()
+    tokens = []
+    for i, q in words(plan)[1]:
+        tokens.extend(unit.step(InWord(i, q)))
+    return unit, tokens
+
+
+def test_fill_matches_the_lag():
+    assert FILL == lag(EQUALIZER_TAPS)
+
+
+def test_fill_follows_the_dummy_header():
+    unit, tokens = sync_tokens(PLAN)
+    kinds = [token.kind for token in tokens]
+    assert kinds.count(KIND_FILL) == FILL
+    end = kinds.index(KIND_FILL) - 1
+    assert tokens[end].kind == KIND_HEADER and tokens[end].last and tokens[end].tag.dummy
+    assert kinds[end + 1:] == [KIND_FILL] * FILL
+    for token in tokens[end + 1:]:
+        assert not token.first and not token.last and token.scr == 0 and token.hbit == 0
+    assert unit.idle and unit.frames_aborted == 0
+
+
+def test_fill_holds_the_first_payload_words():
+    stream, samples = words(PLAN)
+    unit = FrameSync()
+    tokens = []
+    for i, q in samples:
+        tokens.extend(unit.step(InWord(i, q)))
+    payload = 300 + frames.frame_starts(stream)[2] + 90
+    fills = [(token.i, token.q) for token in tokens if token.kind == KIND_FILL]
+    assert fills == [tuple(samples[payload + k]) for k in range(FILL)]
+
+
+def test_no_fill_after_a_data_frame():
+    _, tokens = sync_tokens(((4, True, False), (25, True, True), (13, True, False)))
+    assert all(token.kind != KIND_FILL for token in tokens)
+
+
+def test_abort_drops_the_fill():
+    _, samples = words(PLAN)
+    unit = FrameSync()
+    tokens = []
+    for index, (i, q) in enumerate(samples):
+        tokens.extend(unit.step(InWord(i, q)))
+        end = tokens[-1] if tokens else None
+        if isinstance(end, Sym) and end.kind == KIND_HEADER and end.last and end.tag.dummy:
+            tokens.extend(unit.step(Restart()))
+            break
+    assert unit.frames_aborted == 0 and unit.idle
+    for i, q in samples[index + 1:index + 1 + DELAY + 4]:
+        tokens.extend(unit.step(InWord(i, q)))
+    assert not any(isinstance(token, Sym) and token.kind == KIND_FILL for token in tokens)
+
+
+def test_equalizer_never_sends_fill():
+    tag = FrameTag(0, False, False, True, 6)
+    unit = Equalizer(EQUALIZER_TAPS)
+    out = []
+    for k in range(90):
+        out.extend(unit.step(Sym(200, -100, KIND_HEADER, first=k == 0, last=k == 89, tag=tag)))
+    assert len(out) == 90 - lag(EQUALIZER_TAPS)
+    for _ in range(FILL):
+        out.extend(unit.step(Sym(180, 180, KIND_FILL, tag=tag)))
+    assert len(out) == 90 and out[-1].last and all(symbol.kind == KIND_HEADER for symbol in out)
+    out.extend(unit.step(Sym(180, 180, KIND_FILL, tag=tag)))
+    out.extend(unit.step(Abort()))
+    assert len(out) == 91 and isinstance(out[-1], Abort)
+
+
+def test_pilot_frame_leaves_whole():
+    stream, samples = words(PLAN)
+    receiver = Receiver()
+    output = []
+    for i, q in samples:
+        output.extend(receiver.symbol(i, q))
+    counts = [frame.data_symbols for frame in stream if frame.sent]
+    assert counts == [8100, 3240]
+    assert len(output) == sum(counts)
+    assert output[8100].tuser & 1 and output[-1].tlast and (output[-1].tuser >> 1) & 0x1F == 25
+    print(f"     words per frame {counts}, {len(output)} in all", flush=True)
+
+
+TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
+
+
+def main():
+    passed = failed = 0
+    for test in TESTS:
+        try:
+            test()
+        except Exception:
+            failed += 1
+            print(f"FAIL {test.__name__}")
+            traceback.print_exc(limit=3)
+            continue
+        passed += 1
+        print(f"ok   {test.__name__}", flush=True)
+    print(f"{passed} passed, {failed} failed")
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
