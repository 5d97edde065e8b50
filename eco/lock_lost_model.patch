diff -ruN a/model/carrier_lock.py b/model/carrier_lock.py
--- a/model/carrier_lock.py
+++ b/model/carrier_lock.py
@@ -33,18 +33,24 @@
 
 
 class CarrierLock:
-    """Window means of the slicer remainder, hysteresis over two windows, and the clears."""
+    """Window means of the slicer remainder, hysteresis over two windows, and the clears.
+
+    `lost` is LOCK_LOST: it is set whenever `locked` falls, by a window or a clear, and only
+    clear_lost() or a new instance (rst_core_n) sets it back to False.
+    """
 
     def __init__(self, config=DEFAULT_CONFIG):
         self.config = config & CONFIG_MASK
         self.metric = RESET_METRIC
         self.locked = False
+        self.lost = False
         self.sync = False
         self.symbols = 0
         self.windows = 0
         self._clear()
 
     def _clear(self):
+        self.lost = self.lost or self.locked
         self.metric = RESET_METRIC
         self.locked = False
         self.against = False
@@ -66,6 +72,10 @@
         """Abort marker at the loop's entry."""
         self._clear()
 
+    def clear_lost(self):
+        """COUNTER_CLEAR[6]; a fall in the same cycle comes after it and sets the flag again."""
+        self.lost = False
+
     def set_sync(self, locked):
         """SYNC_LOCKED level; the unit stays cleared while it is 0."""
         self.sync = bool(locked)
@@ -101,6 +111,7 @@
         if below == self.locked:
             self.against = False
         elif self.against:
+            self.lost = self.lost or not below
             self.locked = below
             self.against = False
         else:
diff -ruN a/model/receiver.py b/model/receiver.py
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -72,13 +72,15 @@
 
 @dataclass
 class LockEvent:
-    """A completed window or a clear of the carrier lock indicator, with its input position."""
+    """A completed window or a clear of the carrier lock indicator, with its input position and
+    LOCK_LOST after it."""
     kind: str
     symbol: int
     token: int
     window: carrier_lock.Window | None = None
     bound: int = 0
     optional: bool = False
+    lost: bool = False
 
 
 def load_units():
@@ -147,6 +149,15 @@
         self.lock_hook = None
         self.late_clear = None
 
+    @property
+    def lock_lost(self):
+        """STATUS[5] LOCK_LOST."""
+        return self.carrier_lock.lost
+
+    def clear_lock_lost(self):
+        """COUNTER_CLEAR[6]. rst_cfg_n has no model, so a clear here is never withdrawn."""
+        self.carrier_lock.clear_lost()
+
     def write(self, address, data):
         if address not in self.registers:
             raise KeyError(f"register 0x{address:03X} is not a setting")
@@ -167,7 +178,7 @@
             window = self.carrier_lock.symbol(self.carrier_loop.remainder, symbol.first)
             if window is not None:
                 self.lock_events.append(LockEvent("window", window.symbol, self.tokens, window,
-                                                  self.slice_bound))
+                                                  self.slice_bound, lost=self.carrier_lock.lost))
             if self.lock_hook is not None:
                 self.lock_hook()
 
@@ -183,7 +194,8 @@
                 if event.kind != "window" or event.bound + CLEAR_MARGIN < 2 * self.tokens:
                     break
                 event.optional = True
-            self.lock_events.append(LockEvent("clear", lock.symbols, self.tokens))
+            self.lock_events.append(LockEvent("clear", lock.symbols, self.tokens,
+                                              lost=lock.lost or lock.locked))
             if late:
                 room = (1 << (lock.window + 6)) - lock.count if lock.in_window else None
                 self.late_clear = (self.lock_events[-1], self.tokens + DECODE_TOKENS, lock.symbols, room)
diff -ruN a/tests/model/test_lock_lost.py b/tests/model/test_lock_lost.py
--- a/tests/model/test_lock_lost.py
+++ b/tests/model/test_lock_lost.py
@@ -0,0 +1,145 @@
+"""LOCK_LOST flag of the carrier lock model."""
+
+import os
+import sys
+import traceback
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
+
+from model import gen_cases  # noqa: E402
+from model.carrier_lock import CarrierLock, config_word  # noqa: E402
+from model.receiver import LOCK_CONFIG, Receiver  # noqa: E402
+
+BELOW = [50] * 64
+ABOVE = [200] * 64
+
+
+def run_windows(lock, measures, first_at=0):
+    """Feed one symbol per measure; returns the flag after each window that closes."""
+    flags = []
+    for index, value in enumerate(measures):
+        if lock.symbol(2 * value, index == first_at) is not None:
+            flags.append(lock.lost)
+    return flags
+
+
+def locked_unit():
+    lock = CarrierLock(config_word(100, 0))
+    lock.set_sync(True)
+    run_windows(lock, BELOW + BELOW)
+    assert lock.locked and not lock.lost
+    return lock
+
+
+def test_reset_value():
+    assert not CarrierLock().lost
+    assert not Receiver().lock_lost
+
+
+def test_rise_leaves_it():
+    lock = CarrierLock(config_word(100, 0))
+    lock.set_sync(True)
+    assert run_windows(lock, BELOW * 4) == [False] * 4
+
+
+def test_two_windows_above_threshold():
+    lock = locked_unit()
+    assert run_windows(lock, ABOVE + ABOVE + BELOW + BELOW, first_at=-1) == [False, True, True, True]
+    assert lock.locked and lock.lost
+
+
+def test_one_window_above_leaves_it():
+    lock = locked_unit()
+    assert run_windows(lock, ABOVE + BELOW + ABOVE + BELOW, first_at=-1) == [False] * 4
+
+
+def test_clear_while_locked():
+    lock = locked_unit()
+    lock.clear()
+    assert not lock.locked and lock.lost
+
+
+def test_sync_loss_while_locked():
+    lock = locked_unit()
+    lock.set_sync(False)
+    assert lock.lost
+
+
+def test_clear_while_unlocked_leaves_it():
+    lock = CarrierLock(config_word(100, 0))
+    lock.set_sync(True)
+    run_windows(lock, BELOW)
+    lock.clear()
+    lock.set_sync(False)
+    assert not lock.lost
+
+
+def test_only_clear_lost_resets_it():
+    lock = locked_unit()
+    lock.clear()
+    lock.set_sync(True)
+    run_windows(lock, BELOW + BELOW)
+    assert lock.locked and lock.lost
+    lock.clear_lost()
+    assert not lock.lost
+    lock.clear()
+    assert lock.lost
+
+
+def test_fall_after_a_clear_wins():
+    lock = locked_unit()
+    run_windows(lock, ABOVE, first_at=-1)
+    lock.clear_lost()
+    run_windows(lock, ABOVE, first_at=-1)
+    assert not lock.locked and lock.lost
+
+
+def test_receiver_reset_clears_it():
+    receiver = Receiver()
+    receiver.write(LOCK_CONFIG, config_word(300, 1))
+    receiver.carrier_lock.lost = True
+    receiver.reset()
+    assert not receiver.lock_lost
+    assert receiver.carrier_lock.config == config_word(300, 1)
+    receiver.carrier_lock.lost = True
+    receiver.clear_lock_lost()
+    assert not receiver.lock_lost
+
+
+def test_events_of_a_case():
+    """The flag against the lock events of lock_clears: set by its reserved MODCOD and kept."""
+    case = gen_cases.CASES["lock_clears"]
+    run = gen_cases.run_receiver(case, gen_cases.build_stream(case), 0)
+    events = run.receiver.lock_events
+    level = False
+    falls = 0
+    for event in events:
+        value = event.kind == "window" and event.window.locked
+        if level and not value:
+            falls += 1
+        level = value
+        assert event.lost == (falls > 0), f"{event.kind} at symbol {event.symbol}: LOCK_LOST {event.lost}"
+    assert falls == 2 and run.receiver.lock_lost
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
