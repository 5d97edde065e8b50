diff -ruN a/tests/model/test_snr_estimate.py b/tests/model/test_snr_estimate.py
--- a/tests/model/test_snr_estimate.py	2026-12-26 00:28:15.724173930 +0000
+++ b/tests/model/test_snr_estimate.py	2026-12-26 00:30:43.427552796 +0000
@@ -295,20 +295,17 @@
     windows = [event for event in receiver.snr_events if event.kind == "window"]
     assert not [event for event in receiver.snr_events if event.kind in ("drop", "clear")]
 
-    # Every frame's header counts, dummy frames' included. The equalizer releases a dummy header's
-    # last symbols only with the next frame's, so the last frame's header is still in it.
-    assert [event.header.number for event in headers] == list(range(9))
-    assert len(windows) == 4
-    for event, frame, start, following in zip(headers, stream.frames, stream.starts, stream.starts[1:]):
-        if frame.dummy:
-            assert following < event.token < following + 256, (event.token, following)
-        else:
-            assert start + 89 < event.token < start + 89 + 256, (event.token, start)
+    # Every frame's header counts, dummy frames' included, and the fill after a dummy header releases
+    # its last symbols, so the closing dummy frame's header counts too
+    assert [event.header.number for event in headers] == list(range(len(stream.frames)))
+    assert len(windows) == 5
+    for event, start in zip(headers, stream.starts):
+        assert start + 89 < event.token < start + 89 + 256, (event.token, start)
     last = windows[-1].window
-    assert (last.seq, last.window, last.first_header, last.last_header) == (4, 1, 6, 7)
-    assert windows[-1].signal_word == signal_word(4, last.signal)
-    assert receiver.snr_registers()[SNR_SIGNAL] == signal_word(4, last.signal)
-    assert receiver.snr_registers()[SNR_NOISE] == noise_word(4, last.noise)
+    assert (last.seq, last.window, last.first_header, last.last_header) == (5, 1, 8, 9)
+    assert windows[-1].signal_word == signal_word(5, last.signal)
+    assert receiver.snr_registers()[SNR_SIGNAL] == signal_word(5, last.signal)
+    assert receiver.snr_registers()[SNR_NOISE] == noise_word(5, last.noise)
     level = receiver.snr.es_n0_db
     assert 20.0 < level < 40.0, level
 
