diff --git a/model/carrier_lock.py b/model/carrier_lock.py
new file mode 100644
index 0000000..28d7aea
--- /dev/null
+++ b/model/carrier_lock.py
@@ -0,0 +1,112 @@
+"""Carrier lock indicator model, bit for bit with the specification."""
+
+from dataclasses import dataclass
+
+METRIC_LIMIT = 4095
+RESET_METRIC = 4095
+SUM_MASK = (1 << 25) - 1
+
+DEFAULT_THRESHOLD = 1024
+DEFAULT_WINDOW = 4
+DEFAULT_CONFIG = (DEFAULT_WINDOW << 12) | DEFAULT_THRESHOLD
+CONFIG_MASK = 0x7FFF
+
+
+def measure(remainder):
+    """Lock measure of one data symbol from its signed 14-bit slicer remainder."""
+    return min(abs(remainder) >> 1, METRIC_LIMIT)
+
+
+def config_word(threshold, window):
+    return ((window & 0x7) << 12) | (threshold & 0xFFF)
+
+
+@dataclass
+class Window:
+    """A completed window: its last symbol, mean and the bit after it."""
+    number: int
+    symbol: int
+    metric: int
+    locked: bool
+    threshold: int
+    window: int
+
+
+class CarrierLock:
+    """Window means of the slicer remainder, hysteresis over two windows, and the clears."""
+
+    def __init__(self, config=DEFAULT_CONFIG):
+        self.config = config & CONFIG_MASK
+        self.metric = RESET_METRIC
+        self.locked = False
+        self.sync = False
+        self.symbols = 0
+        self.windows = 0
+        self._clear()
+
+    def _clear(self):
+        self.metric = RESET_METRIC
+        self.locked = False
+        self.against = False
+        self.active = False
+        self.count = 0
+        self.sum = 0
+        self.threshold = None
+        self.window = None
+
+    def write(self, config):
+        """LOCK_CONFIG write; every window samples it at its first symbol."""
+        self.config = config & CONFIG_MASK
+
+    @property
+    def cleared(self):
+        return not self.active and not self.locked and self.metric == RESET_METRIC
+
+    def clear(self):
+        """Abort marker at the loop's entry."""
+        self._clear()
+
+    def set_sync(self, locked):
+        """SYNC_LOCKED level; the unit stays cleared while it is 0."""
+        self.sync = bool(locked)
+        if not self.sync:
+            self._clear()
+
+    @property
+    def in_window(self):
+        return self.active and self.count > 0
+
+    def symbol(self, remainder, first):
+        """One data symbol written into an error slot; returns the window it completes, if any."""
+        self.symbols += 1
+        if not self.sync:
+            return None
+        if not self.active:
+            if not first:
+                return None
+            self.active = True
+
+        # Sample the settings at the window's first symbol
+        if self.count == 0:
+            self.threshold = self.config & 0xFFF
+            self.window = (self.config >> 12) & 0x7
+        self.sum = (self.sum + measure(remainder)) & SUM_MASK
+        self.count += 1
+        if self.count < 1 << (self.window + 6):
+            return None
+
+        # Close the window
+        self.metric = self.sum >> (self.window + 6)
+        below = self.metric <= self.threshold
+        if below == self.locked:
+            self.against = False
+        elif self.against:
+            self.locked = below
+            self.against = False
+        else:
+            self.against = True
+        self.count = 0
+        self.sum = 0
+        self.windows += 1
+        return Window(self.windows - 1, self.symbols - 1, self.metric, self.locked, self.threshold,
+                      self.window)
diff --git a/model/carrier_loop.py b/model/carrier_loop.py
index fa257d4..9f8e4f3 100644
--- a/model/carrier_loop.py
+++ b/model/carrier_loop.py
@@ -118,6 +118,7 @@ class CarrierLoop:
         self._restart()
         self.tag = None
         self.errors = []
+        self.remainder = 0
 
     def _restart(self):
         self.phase = 0
@@ -160,6 +161,7 @@ class CarrierLoop:
 
         # Slice to the nearest point of the ring
         offset = remainder(theta, points, half)
+        self.remainder = offset
         self.slots[self.count] = (offset, points)
         self.count = (self.count + 1) % ERROR_DELAY
         self.errors.append(offset / points * 360.0 / (1 << FINE_BITS))
diff --git a/model/frames.py b/model/frames.py
index b49e748..2a700f5 100644
--- a/model/frames.py
+++ b/model/frames.py
@@ -15,6 +15,8 @@ from model import constellation, plheader
 from model.stream import KIND_DATA, KIND_HEADER, KIND_PILOT
 
 PILOT_SYMBOL = complex(1.0, 1.0) / math.sqrt(2.0)
+DUMMY_PAYLOAD = plheader.DUMMY_SLOTS * plheader.SLOT_LENGTH
+ERASED = "erased"
 
 
 @dataclass
@@ -23,6 +25,7 @@ class Frame:
     short_frame: bool
     pilots: bool
     dummy: bool
+    header_erased: bool = False
     symbols: list = field(default_factory=list)
     kinds: list = field(default_factory=list)
     rotations: list = field(default_factory=list)
@@ -36,6 +39,11 @@ class Frame:
     def data_symbols(self):
         return len(self.labels)
 
+    @property
+    def sent(self):
+        """The frame leaves the block: a data frame whose header can be found."""
+        return not self.dummy and plheader.modulation(self.modcod) is not None and not self.header_erased
+
     def data_points(self):
         """Transmitted data symbols before scrambling, in output order."""
         table = constellation.points(self.modcod)
@@ -89,6 +97,21 @@ class FrameGenerator:
             self._add(frame, PILOT_SYMBOL, KIND_PILOT, rotation)
         return frame
 
+    def reserved(self, modcod, short_frame, pilots):
+        """Header with a reserved MODCOD, then the 36 slots of a dummy frame."""
+        frame = Frame(modcod, bool(short_frame), bool(pilots), False)
+        self._add_header(frame)
+        for rotation in self._scramble_sequence(DUMMY_PAYLOAD):
+            self._add(frame, PILOT_SYMBOL, KIND_PILOT, rotation)
+        return frame
+
+    def erase_header(self, frame):
+        """Replace the header with random QPSK symbols, so that the receiver misses it."""
+        frame.header_erased = True
+        for k in range(plheader.HEADER_LENGTH):
+            label = self.random.getrandbits(2)
+            frame.symbols[k] = constellation.points(1)[label]
+
     def _add_header(self, frame):
         header = plheader.header_symbols(frame.modcod, frame.short_frame, frame.pilots)
         for symbol in header:
@@ -102,14 +125,22 @@ class FrameGenerator:
 
 
 def build_stream(plan, seed, code=0):
-    """Frames for a plan of (modcod, short_frame, pilots) rows; MODCOD 0 is a dummy frame."""
+    """Frames for a plan of (modcod, short_frame, pilots) rows; MODCOD 0 is a dummy frame.
+
+    MODCOD 29 to 31 gives a reserved header before a dummy payload, and a fourth element
+    ERASED replaces the frame's header with random symbols.
+    """
     generator = FrameGenerator(seed, code)
     frames = []
-    for modcod, short_frame, pilots in plan:
+    for modcod, short_frame, pilots, *flags in plan:
         if modcod == 0:
             frames.append(generator.dummy())
+        elif plheader.modulation(modcod) is None:
+            frames.append(generator.reserved(modcod, short_frame, pilots))
         else:
             frames.append(generator.frame(modcod, short_frame, pilots))
+        if ERASED in flags:
+            generator.erase_header(frames[-1])
     return frames
 
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 33e4592..88028e4 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,8 +8,10 @@ import time
 from dataclasses import dataclass, field, replace
 
 from model import channel, frames, plheader
+from model.carrier_lock import config_word
 from model.channel import Channel
-from model.receiver import (EQ_CONFIG, LOOP_CONFIG, SCRAMBLE_X0, SCRAMBLE_X1, Receiver,
+from model.frames import ERASED
+from model.receiver import (EQ_CONFIG, LOCK_CONFIG, LOOP_CONFIG, SCRAMBLE_X0, SCRAMBLE_X1, Receiver,
                             error_vector_magnitude, symbol_errors)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -23,6 +25,40 @@ MILD = Channel(taps=(0.05j, 1.0, -0.06 + 0.03j), main_tap=1, gain=0.95, frequenc
 QUIET = Channel(taps=(1.0, 0.04 - 0.03j), gain=1.0, frequency=1e-5, phase_deg=-20.0,
                 snr_db=32.0, seed=102)
 LARGE_PHASE = replace(MILD, frequency=1e-5, phase_deg=100.0, seed=103)
+# A carrier offset that the loop cannot follow with LOOP_CONFIG at KP 15 and KI 15. The loop follows
+# larger offsets at its reset gains, and the header decode fails a little above this one.
+UNLOCKED = replace(MILD, frequency=0.002)
+UNLOCKED_WRITES = ((-1, LOOP_CONFIG, 0x0F0F),)
+
+# LOCK_CONFIG steps that move a locked stream across THRESHOLD: (windows after the last step, value).
+# A value of (OWN_MEAN, WINDOW) sets THRESHOLD to the mean of the window that the write first applies
+# to, which must be odd, so that a window exactly at THRESHOLD counts as below it in every bit.
+LOCKED_THRESHOLD = 1024
+UNLOCKED_THRESHOLD = 50
+OWN_MEAN = "own mean"
+HYSTERESIS_STEPS = (
+    (2, config_word(UNLOCKED_THRESHOLD, 2)),
+    (4, config_word(LOCKED_THRESHOLD, 2)),
+    (4, config_word(UNLOCKED_THRESHOLD, 2)),
+    (1, config_word(LOCKED_THRESHOLD, 2)),
+    (1, config_word(UNLOCKED_THRESHOLD, 2)),
+    (1, config_word(LOCKED_THRESHOLD, 2)),
+    (4, config_word(UNLOCKED_THRESHOLD, 2)),
+    (5, config_word(LOCKED_THRESHOLD, 2)),
+    (1, config_word(UNLOCKED_THRESHOLD, 2)),
+    (1, config_word(LOCKED_THRESHOLD, 2)),
+    (1, config_word(UNLOCKED_THRESHOLD, 2)),
+    (4, config_word(LOCKED_THRESHOLD, 0)),
+    (5, config_word(UNLOCKED_THRESHOLD, 0)),
+    (1, (OWN_MEAN, 0)),
+    (1, config_word(LOCKED_THRESHOLD, 0)),
+    (3, config_word(LOCKED_THRESHOLD, 5)),
+    (1, config_word(LOCKED_THRESHOLD, 7)),
+    (1, config_word(LOCKED_THRESHOLD, 1)),
+    (1, config_word(LOCKED_THRESHOLD, 6)),
+    (1, config_word(LOCKED_THRESHOLD, 3)),
+    (1, config_word(LOCKED_THRESHOLD, 4)),
+)
 
 
 @dataclass(frozen=True)
@@ -32,24 +68,26 @@ class Case:
     seed: int
     code: int = 0
     writes: tuple = field(default_factory=tuple)
+    lock_starts: tuple = field(default_factory=tuple)
+    lock_steps: tuple = field(default_factory=tuple)
 
 
 CASES = {
     "modcod_mix": Case(
         plan=((4, True, True), (13, True, False), DUMMY, (19, True, True), (25, True, False),
               (27, False, True), (22, True, False), (15, True, True), DUMMY, DUMMY),
-        channel=MILD, seed=1),
+        channel=MILD, seed=1, lock_starts=(0,)),
     "normal_frames": Case(
         plan=((6, False, True), (20, False, False), DUMMY, DUMMY),
-        channel=MILD, seed=2),
+        channel=MILD, seed=2, lock_starts=(0,), lock_steps=HYSTERESIS_STEPS),
     "stop_restart": Case(
         plan=((24, True, False), (25, True, False), (26, True, False), (27, True, False),
               (28, True, False), (24, True, False), (26, True, False), (28, True, False), DUMMY, DUMMY),
-        channel=QUIET, seed=3),
+        channel=QUIET, seed=3, lock_starts=(0, 1, 2, 3, 5)),
     "workload": Case(
         plan=((18, True, True), (24, True, True), (21, True, True), (26, True, True),
               (23, True, True), (28, True, True), DUMMY, DUMMY),
-        channel=MILD, seed=4),
+        channel=MILD, seed=4, lock_starts=(0,)),
     "settings_switch": Case(
         plan=((13, True, False), (19, True, False), (25, True, False), (16, True, False),
               (21, True, False), DUMMY, DUMMY),
@@ -62,6 +100,19 @@ CASES = {
         plan=((17, True, True), (23, True, False), (28, True, True), DUMMY, DUMMY),
         channel=MILD, seed=7, code=1234,
         writes=((-1, SCRAMBLE_X0, plheader.x_state(1234)), (-1, SCRAMBLE_X1, plheader.x_state_q(1234)))),
+    "lock_qpsk": Case(
+        plan=((4, True, False), (5, True, False), DUMMY, DUMMY),
+        channel=UNLOCKED, seed=8, writes=UNLOCKED_WRITES, lock_starts=(0,)),
+    "lock_32apsk": Case(
+        plan=((25, True, False), (26, True, False), (27, True, False), DUMMY, DUMMY),
+        channel=UNLOCKED, seed=9, writes=UNLOCKED_WRITES, lock_starts=(0,)),
+    "lock_alternate": Case(
+        plan=((4, True, False), (25, True, False), (5, True, False), (26, True, False), DUMMY, DUMMY),
+        channel=UNLOCKED, seed=10, writes=UNLOCKED_WRITES, lock_starts=(0,)),
+    "lock_clears": Case(
+        plan=((24, True, False), (29, True, False), (25, True, False), (26, True, False, ERASED),
+              (27, True, False), DUMMY, DUMMY),
+        channel=MILD, seed=11, lock_starts=(0,)),
 }
 
 
@@ -84,7 +135,7 @@ def output_lines(stream):
     lines = []
     total = 0
     for frame in stream.frames:
-        if frame.dummy:
+        if not frame.sent:
             lines.append(-1)
         else:
             lines.append(total)
@@ -99,6 +150,37 @@ def run_chain(case, stream, first_frame, late, stop_frame=None):
     applies from frame K, or from frame K + 1 when `late` is set. With
     `stop_frame`, the run ends once that frame's output is complete.
     """
+    return run_receiver(case, stream, first_frame, late, stop_frame).output
+
+
+@dataclass
+class Run:
+    output: list
+    receiver: Receiver
+    lock_writes: list
+
+
+def run_receiver(case, stream, first_frame, late=False, stop_frame=None, lock_steps=()):
+    """As run_chain, and also makes the LOCK_CONFIG writes of `lock_steps` (see LockWriter).
+
+    Steps that take a window's own mean need a first pass with THRESHOLD 0 in their place. THRESHOLD
+    moves no window, so the second pass places every write after the same window.
+    """
+    if any(isinstance(value, tuple) for _, value in lock_steps):
+        trial = [(gap, config_word(0, value[1]) if isinstance(value, tuple) else value)
+                 for gap, value in lock_steps]
+        first = run_receiver(case, stream, first_frame, late, stop_frame, trial)
+        means = {event.window.number: event.window.metric
+                 for event in first.receiver.lock_events if event.kind == "window"}
+        steps = []
+        for (gap, value), (number, _) in zip(lock_steps, first.lock_writes):
+            if isinstance(value, tuple):
+                mean = means[number + 2]
+                if mean % 2 == 0:
+                    raise RuntimeError(f"window {number + 2} has an even mean {mean}, move the step")
+                value = config_word(mean, value[1])
+            steps.append((gap, value))
+        lock_steps = steps
     receiver = Receiver()
     schedule = {}
     for when, address, data in case.writes:
@@ -110,8 +192,9 @@ def run_chain(case, stream, first_frame, late, stop_frame=None):
 
     wanted = None
     if stop_frame is not None:
-        wanted = sum(frame.data_symbols for frame in stream.frames[first_frame:stop_frame + 1])
+        wanted = sum(frame.data_symbols for frame in stream.frames[first_frame:stop_frame + 1] if frame.sent)
     output = []
+    writer = LockWriter(receiver, lock_steps)
     for index in range(stream.starts[first_frame], len(stream.words)):
         for address, data in schedule.get(index, []):
             receiver.write(address, data)
@@ -119,7 +202,51 @@ def run_chain(case, stream, first_frame, late, stop_frame=None):
         output.extend(receiver.symbol(i, q))
         if wanted is not None and len(output) >= wanted:
             break
-    return output
+    if writer.steps:
+        raise RuntimeError(f"{len(writer.steps)} LOCK_CONFIG writes found no window to follow")
+    return Run(output, receiver, writer.done)
+
+
+class LockWriter:
+    """Places LOCK_CONFIG writes as the testbench makes them.
+
+    The testbench writes as soon as the word of window k's last symbol has left the block. Window
+    k + 1 must have started by then, so its first symbol must reach the slicer at most one input
+    symbol after the last one of window k. The write then applies from window k + 2. Each step follows
+    the one before by at least its given number of windows.
+    """
+
+    def __init__(self, receiver, steps):
+        self.receiver = receiver
+        self.steps = list(steps)
+        self.done = []
+        self.earliest = self.steps[0][0] if self.steps else 0
+        self.candidate = None
+        if self.steps:
+            receiver.lock_hook = self.symbol
+
+    def symbol(self):
+        """Called after every symbol that the slicer writes."""
+        receiver = self.receiver
+        lock = receiver.carrier_lock
+        if not self.steps:
+            return
+
+        # Write at the first symbol of the window after the candidate, if it came soon enough
+        if self.candidate is not None:
+            number, token = self.candidate
+            self.candidate = None
+            if lock.windows == number + 1 and lock.in_window and receiver.tokens - token <= 1:
+                _, value = self.steps.pop(0)
+                receiver.write(LOCK_CONFIG, value)
+                self.done.append((number, value))
+                self.earliest = number + (self.steps[0][0] if self.steps else 0)
+
+        # Take the window that has just closed
+        events = receiver.lock_events
+        if events and events[-1].kind == "window" and events[-1].symbol == lock.symbols - 1:
+            if events[-1].window.number >= self.earliest and self.steps:
+                self.candidate = (events[-1].window.number, receiver.tokens)
 
 
 def fresh_frame(arguments):
@@ -134,11 +261,55 @@ def fresh_frame(arguments):
     return output
 
 
+def lock_lines(start, run):
+    """Lines of lock.txt for one run from `start`."""
+    lines = []
+    for event in run.receiver.lock_events:
+        if event.kind == "window":
+            window = event.window
+            lines.append(f"W {start} {window.number} {event.symbol} {event.token} {window.metric} "
+                         f"{int(window.locked)} {int(event.optional)}")
+        else:
+            lines.append(f"C {start} {event.symbol} {event.token}")
+    lines.extend(f"S {start} {number} {value:04X}" for number, value in run.lock_writes)
+    return lines
+
+
+def lock_list(arguments):
+    """Lock windows of a receiver reset at a start frame, to the end of the case (pool worker)."""
+    name, start = arguments
+    case = CASES[name]
+    stream = build_stream(case)
+    return lock_lines(start, run_receiver(case, stream, start))
+
+
+def write_lock(path, name, lists):
+    with open(path, "w") as handle:
+        handle.write(f"# {name}: generated by model/gen_cases.py, do not edit\n")
+        handle.write("# W start window symbol line metric locked optional\n")
+        handle.write("# C start symbol line\n")
+        handle.write("# S start window config\n")
+        for lines in lists:
+            for line in lines:
+                handle.write(line + "\n")
+
+
+def lock_summary(lines):
+    """Windows, clears, optional windows and changes of the bit in one list."""
+    windows = [line.split() for line in lines if line[0] == "W"]
+    changes = sum(1 for before, after in zip(windows, windows[1:]) if before[6] != after[6])
+    if windows and windows[0][6] == "1":
+        changes += 1
+    clears = sum(1 for line in lines if line[0] == "C")
+    optional = sum(1 for window in windows if window[7] == "1")
+    return f"{len(windows)} windows, {changes} rises or falls, {clears} clears, {optional} optional"
+
+
 def check_stream(name, stream, output, label):
     """Frame lengths and sideband of an expected stream against the frame plan."""
     position = 0
     for number, frame in enumerate(stream.frames):
-        if frame.dummy:
+        if not frame.sent:
             continue
         words = output[position:position + frame.data_symbols]
         if len(words) != frame.data_symbols:
@@ -198,7 +369,8 @@ def write_case(name, pool, inputs_only):
         return
 
     # Continuous run from reset
-    continuous = run_chain(case, stream, 0, late=False)
+    continuous_run = run_receiver(case, stream, 0, lock_steps=case.lock_steps)
+    continuous = continuous_run.output
     check_stream(name, stream, continuous, "expected_cont")
     write_hex(os.path.join(directory, "expected_cont.hex"), (word.word for word in continuous), 7)
     errors = symbol_errors(stream.frames, continuous)
@@ -217,7 +389,7 @@ def write_case(name, pool, inputs_only):
         print(f"{name}: expected_late {len(late)} words, {differs} differ from expected_cont", flush=True)
 
     # One fresh run per data frame
-    numbers = [number for number, frame in enumerate(stream.frames) if not frame.dummy]
+    numbers = [number for number, frame in enumerate(stream.frames) if frame.sent]
     fresh = []
     for number, output in zip(numbers, pool.map(fresh_frame, [(name, number) for number in numbers])):
         fresh.extend(output)
@@ -225,6 +397,15 @@ def write_case(name, pool, inputs_only):
     write_hex(os.path.join(directory, "expected_fresh.hex"), (word.word for word in fresh), 7)
     print(f"{name}: expected_fresh {len(fresh)} words ({time.time() - started:.0f} s)", flush=True)
 
+    # Lock windows from reset at each start frame that the testbench uses
+    if case.lock_starts:
+        lists = [lock_lines(0, continuous_run)]
+        later = [start for start in case.lock_starts if start != 0]
+        lists.extend(pool.map(lock_list, [(name, start) for start in later]))
+        write_lock(os.path.join(directory, "lock.txt"), name, lists)
+        for start, lines in zip([0] + later, lists):
+            print(f"{name}: lock from frame {start}: {lock_summary(lines)}", flush=True)
+
 
 README = """\
 Testbench cases
@@ -242,13 +423,32 @@ To regenerate every case, run this from the project root::
 You can also name the cases to regenerate (for example ``python3 -m model.gen_cases stop_restart``).
 The run is seeded, so the files come out the same on every machine. The file format and the cases are
 described in the specification, in the reference model section.
+
+The generator also writes ``lock.txt`` into every case that the testbench checks the carrier lock
+indicator on, and the four ``lock_`` cases. ``lock.txt`` lists, for each start frame that the testbench
+uses, the windows of the indicator from a receiver reset at that frame's first header symbol. A ``W``
+line gives the window, the index of its last data symbol in the output stream from the start frame,
+the input line from the start frame at which the model slices that symbol, LOCK_METRIC,
+CARRIER_LOCKED after it, and a 1 when a clear that follows may discard the window in the RTL. A ``C``
+line gives a clear by the frame synchronizer (the first output symbol not counted and its input
+line), and an ``S`` line a LOCK_CONFIG write that the testbench makes once the word of that window's
+last symbol has left the block.
 """
 
 
 def write_readme():
+    """Write the generated part of README.rst and keep the sections written by hand after it."""
     path = os.path.join(CASES_DIRECTORY, "README.rst")
+    kept = ""
+    if os.path.exists(path):
+        with open(path) as handle:
+            lines = handle.read().split("\n")
+        for number in range(3, len(lines) - 1):
+            if lines[number + 1] and set(lines[number + 1]) == {"-"} and lines[number]:
+                kept = "\n" + "\n".join(lines[number:])
+                break
     with open(path, "w") as handle:
-        handle.write(README.format(names="\n".join(f"* ``{name}``" for name in CASES)))
+        handle.write(README.format(names="\n".join(f"* ``{name}``" for name in CASES)) + kept)
 
 
 def main(argv=None):
diff --git a/model/receiver.py b/model/receiver.py
index 0ada799..76b17e6 100644
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -5,9 +5,10 @@ import importlib
 import math
 from dataclasses import dataclass
 
-from model import constellation, frame_sync, plheader
+from model import carrier_lock, constellation, frame_sync, plheader
+from model.carrier_loop import CarrierLoop
 from model.frame_sync import InWord
-from model.stream import Abort
+from model.stream import Abort, Sym
 
 # Register map (byte addresses) and reset values
 EQ_CONFIG = 0x010
@@ -15,6 +16,7 @@ LOOP_CONFIG = 0x014
 SYNC_CONFIG = 0x018
 SCRAMBLE_X0 = 0x01C
 SCRAMBLE_X1 = 0x020
+LOCK_CONFIG = 0x024
 
 # Equalizer length, equal to the TAPS parameter of the top module
 EQUALIZER_TAPS = 4
@@ -35,6 +37,7 @@ def register_defaults():
         SYNC_CONFIG: frame_sync.DEFAULT_THRESHOLD,
         SCRAMBLE_X0: plheader.X_RESET,
         SCRAMBLE_X1: plheader.x_state_q(0),
+        LOCK_CONFIG: carrier_lock.DEFAULT_CONFIG,
     }
 
 
@@ -53,6 +56,31 @@ def settings_from_registers(registers):
     }
 
 
+# Bounds on when the RTL slices a symbol, in clk_core cycles at the full input rate of one symbol
+# every two cycles. The pilot buffer releases a segment at most one symbol every second cycle, about
+# 45 cycles after its end anchor, and the loop slices it 8 cycles later. A window whose last symbol
+# the model slices before a clear is certain in the RTL only if that bound ends this margin before
+# the clear.
+SLICE_LATENCY = 64
+CLEAR_MARGIN = 64
+
+# SYNC_LOCKED falls on a reserved MODCOD only when the header decode ends, up to about 230 cycles after
+# the header's last symbol, so the RTL may still count this many input symbols' worth of data after the
+# model's clear.
+DECODE_TOKENS = 128
+
+
+@dataclass
+class LockEvent:
+    """A completed window or a clear of the carrier lock indicator, with its input position."""
+    kind: str
+    symbol: int
+    token: int
+    window: carrier_lock.Window | None = None
+    bound: int = 0
+    optional: bool = False
+
+
 def load_units():
     """Constructors of the unit models in chain order; fails if one is missing."""
     constructors = []
@@ -106,26 +134,92 @@ class Receiver:
         """Reset the core: new unit instances, register values kept."""
         self.units = [constructor() for constructor in self.constructors]
         self.frame_sync = self.units[0]
+        self.carrier_loop = next((unit for unit in self.units if isinstance(unit, CarrierLoop)), None)
         self.frame_sync.settings(**settings_from_registers(self.registers))
         # Use push where a model has no step (the output framer)
         self.steps = [getattr(unit, "step", None) or unit.push for unit in self.units]
 
+        # Carrier lock indicator beside the loop's slicer
+        self.carrier_lock = carrier_lock.CarrierLock(self.registers[LOCK_CONFIG])
+        self.lock_events = []
+        self.tokens = 0
+        self.slice_bound = 0
+        self.lock_hook = None
+        self.late_clear = None
+
     def write(self, address, data):
         if address not in self.registers:
             raise KeyError(f"register 0x{address:03X} is not a setting")
         self.registers[address] = data
         self.frame_sync.settings(**settings_from_registers(self.registers))
+        if address == LOCK_CONFIG:
+            self.carrier_lock.write(data)
+
+    def _watch_slicer(self, item, released):
+        """Feed the lock indicator with what the carrier loop did with one token."""
+        if isinstance(item, Abort):
+            self._lock_clear()
+            return
+        for symbol in released:
+            if not isinstance(symbol, Sym):
+                continue
+            self.slice_bound = max(2 * self.tokens + SLICE_LATENCY, self.slice_bound + 2)
+            window = self.carrier_lock.symbol(self.carrier_loop.remainder, symbol.first)
+            if window is not None:
+                self.lock_events.append(LockEvent("window", window.symbol, self.tokens, window,
+                                                  self.slice_bound))
+            if self.lock_hook is not None:
+                self.lock_hook()
+
+    def _lock_clear(self, late=False):
+        """Mark the windows that the RTL may not complete before this clear.
+
+        With `late`, the RTL clears up to DECODE_TOKENS later. The clear is certain only after the
+        symbols of that time, and the window in progress must not be able to close among them.
+        """
+        lock = self.carrier_lock
+        if not lock.cleared:
+            for event in reversed(self.lock_events):
+                if event.kind != "window" or event.bound + CLEAR_MARGIN < 2 * self.tokens:
+                    break
+                event.optional = True
+            self.lock_events.append(LockEvent("clear", lock.symbols, self.tokens))
+            if late:
+                room = (1 << (lock.window + 6)) - lock.count if lock.in_window else None
+                self.late_clear = (self.lock_events[-1], self.tokens + DECODE_TOKENS, lock.symbols, room)
+        lock.clear()
+
+    def _settle_late_clear(self):
+        event, until, symbols, room = self.late_clear
+        if self.tokens < until:
+            return
+        self.late_clear = None
+        event.symbol = self.carrier_lock.symbols
+        if room is not None and self.carrier_lock.symbols - symbols >= room:
+            raise RuntimeError(f"a window may close in the RTL before the late clear at input symbol "
+                               f"{event.token}, which the model cannot tell")
 
     def step(self, token):
         """Pass one input token down the chain; returns the output words it releases."""
         tokens = [token]
-        for step in self.steps:
+        for unit, step in zip(self.units, self.steps):
             released = []
             for item in tokens:
-                released.extend(step(item))
+                out = step(item)
+                if unit is self.carrier_loop:
+                    self._watch_slicer(item, out)
+                released.extend(out)
             tokens = released
             if not tokens:
-                return []
+                break
+
+        # SYNC_LOCKED falls after the symbols that this token released, late after a header decode
+        if not self.frame_sync.locked and self.carrier_lock.sync:
+            self._lock_clear(late=self.frame_sync.holdoff == frame_sync.HOLDOFF)
+        self.carrier_lock.set_sync(self.frame_sync.locked)
+        if self.late_clear is not None:
+            self._settle_late_clear()
+        self.tokens += 1
         return [output_word(item) for item in tokens if not isinstance(item, Abort)]
 
     def symbol(self, i, q, gap=False):
@@ -145,7 +239,7 @@ def error_vector_magnitude(frames, words):
     count = 0
     position = 0
     for frame in frames:
-        if frame.dummy:
+        if not frame.sent:
             continue
         for point, word in zip(frame.data_points(), words[position:position + frame.data_symbols]):
             error += abs(complex(word.i, word.q) / 64.0 - point) ** 2
@@ -159,7 +253,7 @@ def symbol_errors(frames, words):
     errors = []
     position = 0
     for frame in frames:
-        if frame.dummy:
+        if not frame.sent:
             continue
         count = 0
         for label, word in zip(frame.labels, words[position:position + frame.data_symbols]):
