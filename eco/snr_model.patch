diff -ruN a/model/receiver.py b/model/receiver.py
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -5,9 +5,10 @@
 import math
 from dataclasses import dataclass
 
-from model import carrier_lock, constellation, frame_sync, plheader
+from model import carrier_lock, constellation, frame_sync, plheader, snr_estimate
 from model.carrier_loop import CarrierLoop
 from model.frame_sync import InWord
+from model.pilot_phase import PilotPhase, descramble
 from model.stream import Abort, Sym
 
 # Register map (byte addresses) and reset values
@@ -17,6 +18,7 @@
 SCRAMBLE_X0 = 0x01C
 SCRAMBLE_X1 = 0x020
 LOCK_CONFIG = 0x024
+SNR_CONFIG = snr_estimate.SNR_CONFIG
 
 # Equalizer length, equal to the TAPS parameter of the top module
 EQUALIZER_TAPS = 4
@@ -38,6 +40,7 @@
         SCRAMBLE_X0: plheader.X_RESET,
         SCRAMBLE_X1: plheader.x_state_q(0),
         LOCK_CONFIG: carrier_lock.DEFAULT_CONFIG,
+        SNR_CONFIG: snr_estimate.DEFAULT_WINDOW,
     }
 
 
@@ -83,6 +86,18 @@
     lost: bool = False
 
 
+@dataclass
+class SnrEvent:
+    """A complete header, a window it ends, a dropped header or a clear of the signal-to-noise
+    estimate, with the input line of the token that the model took it at."""
+    kind: str
+    token: int
+    header: snr_estimate.Header | None = None
+    window: snr_estimate.Window | None = None
+    signal_word: int = 0
+    noise_word: int = 0
+
+
 def load_units():
     """Constructors of the unit models in chain order; fails if one is missing."""
     constructors = []
@@ -137,6 +152,7 @@
         self.units = [constructor() for constructor in self.constructors]
         self.frame_sync = self.units[0]
         self.carrier_loop = next((unit for unit in self.units if isinstance(unit, CarrierLoop)), None)
+        self.pilot_phase = next((unit for unit in self.units if isinstance(unit, PilotPhase)), None)
         self.frame_sync.settings(**settings_from_registers(self.registers))
         # Use push where a model has no step (the output framer)
         self.steps = [getattr(unit, "step", None) or unit.push for unit in self.units]
@@ -149,6 +165,10 @@
         self.lock_hook = None
         self.late_clear = None
 
+        # Signal-to-noise estimate beside the pilot phase estimator
+        self.snr = snr_estimate.SnrEstimate(self.registers[SNR_CONFIG])
+        self.snr_events = []
+
     @property
     def lock_lost(self):
         """STATUS[5] LOCK_LOST."""
@@ -158,6 +178,16 @@
         """COUNTER_CLEAR[6]. rst_cfg_n has no model, so a clear here is never withdrawn."""
         self.carrier_lock.clear_lost()
 
+    def clear_snr(self):
+        """COUNTER_CLEAR[7] as it takes effect in clk_core."""
+        self.snr.clear()
+        self._snr_event("clear")
+
+    def snr_registers(self):
+        """SNR_CONFIG, SNR_SIGNAL, SNR_NOISE and ID as the bus reads them now."""
+        return {address: self.snr.read(address)
+                for address in (0x000, SNR_CONFIG, snr_estimate.SNR_SIGNAL, snr_estimate.SNR_NOISE)}
+
     def write(self, address, data):
         if address not in self.registers:
             raise KeyError(f"register 0x{address:03X} is not a setting")
@@ -165,6 +195,27 @@
         self.frame_sync.settings(**settings_from_registers(self.registers))
         if address == LOCK_CONFIG:
             self.carrier_lock.write(data)
+        if address == SNR_CONFIG:
+            self.snr.write(data)
+
+    def _snr_event(self, kind, header=None, window=None):
+        self.snr_events.append(SnrEvent(kind, self.tokens, header, window, self.snr.signal_word,
+                                        self.snr.noise_word))
+
+    def _watch_headers(self, item):
+        """Feed the estimate with one token at pilot_phase's input."""
+        if isinstance(item, Abort):
+            if self.snr.abort():
+                self._snr_event("drop")
+            return
+        i, q = descramble(item.i, item.q, item.scr)
+        header, window, dropped = self.snr.symbol(i, q, item.kind, item.first, item.hbit)
+        if dropped:
+            self._snr_event("drop")
+        if header is not None:
+            self._snr_event("header", header)
+        if window is not None:
+            self._snr_event("window", header, window)
 
     def _watch_slicer(self, item, released):
         """Feed the lock indicator with what the carrier loop did with one token."""
@@ -217,6 +268,8 @@
         for unit, step in zip(self.units, self.steps):
             released = []
             for item in tokens:
+                if unit is self.pilot_phase:
+                    self._watch_headers(item)
                 out = step(item)
                 if unit is self.carrier_loop:
                     self._watch_slicer(item, out)
diff -ruN a/model/snr_estimate.py b/model/snr_estimate.py
--- a/model/snr_estimate.py
+++ b/model/snr_estimate.py
@@ -0,0 +1,268 @@
+"""Signal-to-noise estimate from the PLHEADER symbols, bit for bit with the specification."""
+
+import math
+from dataclasses import dataclass
+
+from model.pilot_phase import HEADER_LENGTH, correlation_term
+from model.stream import KIND_HEADER
+
+# Register map (byte addresses) and values
+SNR_CONFIG = 0x02C
+SNR_SIGNAL = 0x058
+SNR_NOISE = 0x05C
+ID_VALUE = 0x564D_4434
+CLEAR_ESTIMATE = 1 << 7
+
+DEFAULT_WINDOW = 6
+WINDOW_MASK = 0xF
+
+BLOCK_LENGTH = 9
+BLOCKS = HEADER_LENGTH // BLOCK_LENGTH
+
+# Window state and register fields
+COUNT_BITS = 16
+WINDOW_SIGNAL_BITS = 42
+WINDOW_NOISE_BITS = 41
+VALUE_BITS = 24
+SEQ_MASK = 0xFF
+VALUE_MASK = (1 << VALUE_BITS) - 1
+
+# SIGNAL and NOISE are 45 times the per-symbol means, so the scale cancels in their ratio
+MEAN_SCALE = 45
+
+
+def wrap(value, bits):
+    value &= (1 << bits) - 1
+    return value - (1 << bits) if value >> (bits - 1) else value
+
+
+def header_term(i, q, index, hbit):
+    """Correlation term of header symbol `index`, the phase estimator's own."""
+    return correlation_term(i, q, KIND_HEADER, index, hbit)
+
+
+def block_terms(real, imaginary, energy):
+    """Signal and noise terms (S_k, N_k) of one sub-block from its sums."""
+    power = real * real + imaginary * imaginary
+    return power - 2 * energy, 18 * energy - power
+
+
+def header_sums(symbols):
+    """(S_h, N_h) of one header from its 90 descrambled symbols (i, q, hbit), in order."""
+    if len(symbols) != HEADER_LENGTH:
+        raise ValueError(f"a header has {HEADER_LENGTH} symbols, not {len(symbols)}")
+    signal = noise = 0
+    for start in range(0, HEADER_LENGTH, BLOCK_LENGTH):
+        real = imaginary = energy = 0
+        for index in range(start, start + BLOCK_LENGTH):
+            i, q, hbit = symbols[index]
+            term_real, term_imaginary = header_term(i, q, index, hbit)
+            real += term_real
+            imaginary += term_imaginary
+            energy += i * i + q * q
+        block_signal, block_noise = block_terms(real, imaginary, energy)
+        signal += block_signal
+        noise += block_noise
+    return signal, noise
+
+
+def signal_word(seq, signal):
+    return ((seq & SEQ_MASK) << VALUE_BITS) | (signal & VALUE_MASK)
+
+
+def noise_word(seq, noise):
+    return ((seq & SEQ_MASK) << VALUE_BITS) | (noise & VALUE_MASK)
+
+
+def es_n0_db(signal_register, noise_register):
+    """Es/N0 in dB from SNR_SIGNAL and SNR_NOISE as software reads them.
+
+    Returns None when the two SEQ fields differ (read again), -inf below the range (SIGNAL <= 0)
+    and +inf above it (NOISE = 0).
+    """
+    if (signal_register >> VALUE_BITS) & SEQ_MASK != (noise_register >> VALUE_BITS) & SEQ_MASK:
+        return None
+    signal = wrap(signal_register & VALUE_MASK, VALUE_BITS)
+    noise = noise_register & VALUE_MASK
+    if signal <= 0:
+        return -math.inf
+    if noise == 0:
+        return math.inf
+    return 10.0 * math.log10(signal / noise)
+
+
+@dataclass
+class Header:
+    """A complete header: its number since reset and its sums S_h and N_h."""
+    number: int
+    signal: int
+    noise: int
+
+
+@dataclass
+class Window:
+    """A completed window: the register values it leaves and the headers it took."""
+    number: int
+    seq: int
+    window: int
+    signal: int
+    noise: int
+    first_header: int
+    last_header: int
+
+    @property
+    def es_n0_db(self):
+        return es_n0_db(signal_word(self.seq, self.signal), noise_word(self.seq, self.noise))
+
+
+class SnrEstimate:
+    """Header sums, window sums and the SNR registers.
+
+    A new instance is the state after rst_core_n. SNR_CONFIG belongs to clk_cfg, so the owner
+    writes it again after a core reset.
+    """
+
+    def __init__(self, config=DEFAULT_WINDOW):
+        self.config = config & WINDOW_MASK
+
+        # Registers read by clk_cfg
+        self.signal = 0
+        self.noise = 0
+        self.seq = 0
+
+        # Counts for the testbench
+        self.headers = 0
+        self.windows = 0
+        self.dropped = 0
+
+        self._restart_window()
+        self._drop()
+
+    def _restart_window(self):
+        self.count = 0
+        self.window_signal = 0
+        self.window_noise = 0
+        self.window = DEFAULT_WINDOW
+        self.window_first = None
+
+    def _drop(self):
+        self.open = False
+        self.index = 0
+        self.block_real = 0
+        self.block_imaginary = 0
+        self.block_energy = 0
+        self.header_signal = 0
+        self.header_noise = 0
+
+    # Register side
+
+    def write(self, config):
+        """SNR_CONFIG write; a window samples WINDOW at its first complete header."""
+        self.config = config & WINDOW_MASK
+
+    def reset_config(self):
+        """rst_cfg_n alone: WINDOW back to its reset value, the estimate kept."""
+        self.config = DEFAULT_WINDOW
+
+    def clear(self):
+        """COUNTER_CLEAR[7] as it reaches clk_core: the registers cleared, a new window, the open header kept."""
+        self.signal = 0
+        self.noise = 0
+        self.seq = (self.seq + 1) & SEQ_MASK
+        self._restart_window()
+
+    @property
+    def config_word(self):
+        return self.config
+
+    @property
+    def signal_word(self):
+        return signal_word(self.seq, self.signal)
+
+    @property
+    def noise_word(self):
+        return noise_word(self.seq, self.noise)
+
+    def read(self, address):
+        values = {0x000: ID_VALUE, SNR_CONFIG: self.config_word, SNR_SIGNAL: self.signal_word,
+                  SNR_NOISE: self.noise_word}
+        return values[address]
+
+    @property
+    def es_n0_db(self):
+        return es_n0_db(self.signal_word, self.noise_word)
+
+    # Stream side
+
+    def abort(self):
+        """Abort marker at pilot_phase's input: the open header is dropped, nothing else."""
+        dropped = self.open
+        if dropped:
+            self.dropped += 1
+        self._drop()
+        return dropped
+
+    def symbol(self, i, q, kind, first, hbit):
+        """One descrambled symbol at pilot_phase's first stage.
+
+        Returns (header, window, dropped): the header it completes, the window that header ends
+        (or None) and whether an open header was dropped by a new first symbol.
+        """
+        dropped = False
+        if kind != KIND_HEADER:
+            return None, None, dropped
+        if first:
+            if self.open:
+                self.dropped += 1
+                dropped = True
+            self._drop()
+            self.open = True
+        elif not self.open:
+            return None, None, dropped
+
+        # Add the symbol to its sub-block
+        term_real, term_imaginary = header_term(i, q, self.index, hbit)
+        self.block_real += term_real
+        self.block_imaginary += term_imaginary
+        self.block_energy += i * i + q * q
+        self.index += 1
+        if self.index % BLOCK_LENGTH:
+            return None, None, dropped
+
+        # Close the sub-block
+        block_signal, block_noise = block_terms(self.block_real, self.block_imaginary, self.block_energy)
+        self.header_signal += block_signal
+        self.header_noise += block_noise
+        self.block_real = self.block_imaginary = self.block_energy = 0
+        if self.index < HEADER_LENGTH:
+            return None, None, dropped
+
+        # Close the header
+        header = Header(self.headers, self.header_signal, self.header_noise)
+        self.headers += 1
+        self._drop()
+        return header, self._take(header), dropped
+
+    def _take(self, header):
+        """Add a complete header to the window; returns the window it ends, if any."""
+        if self.count == 0:
+            self.window = self.config
+            self.window_first = header.number
+        self.window_signal = wrap(self.window_signal + header.signal, WINDOW_SIGNAL_BITS)
+        self.window_noise = (self.window_noise + header.noise) & ((1 << WINDOW_NOISE_BITS) - 1)
+        self.count = (self.count + 1) & ((1 << COUNT_BITS) - 1)
+        if self.count != 1 << self.window:
+            return None
+
+        # Close the window into the registers
+        shift = self.window + 5
+        self.signal = wrap(self.window_signal >> shift, VALUE_BITS)
+        self.noise = (self.window_noise >> shift) & VALUE_MASK
+        self.seq = (self.seq + 1) & SEQ_MASK
+        window = Window(self.windows, self.seq, self.window, self.signal, self.noise, self.window_first,
+                        header.number)
+        self.windows += 1
+        self.window_signal = 0
+        self.window_noise = 0
+        self.count = 0
+        return window
diff -ruN a/tests/model/test_snr_estimate.py b/tests/model/test_snr_estimate.py
--- a/tests/model/test_snr_estimate.py
+++ b/tests/model/test_snr_estimate.py
@@ -0,0 +1,336 @@
+"""Signal-to-noise estimate model on hand-made headers and a model run."""
+
+import math
+import os
+import random
+import sys
+import traceback
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
+
+from model import gen_cases  # noqa: E402
+from model.receiver import SNR_CONFIG, Receiver  # noqa: E402
+from model.snr_estimate import (ID_VALUE, SNR_NOISE, SNR_SIGNAL, SnrEstimate, block_terms,  # noqa: E402
+                                es_n0_db, header_sums, header_term, noise_word, signal_word)
+from model.stream import KIND_DATA, KIND_HEADER, KIND_PILOT  # noqa: E402
+
+HBITS = [(index * 7 + index // 3) & 1 for index in range(90)]
+
+
+def on_reference(i, q, index, hbit):
+    """Symbol `index` of a noise-free header whose term is that of (i, q) at an even index."""
+    if index & 1:
+        i, q = -q, i
+    if hbit:
+        i, q = -i, -q
+    return i, q
+
+
+def clean_header(i, q, hbits=HBITS):
+    return [on_reference(i, q, index, hbit) + (hbit,) for index, hbit in enumerate(hbits)]
+
+
+def noisy_header(generator, amplitude=40, sigma=20.0):
+    symbols = []
+    for index, hbit in enumerate(HBITS):
+        i, q = on_reference(amplitude, 0, index, hbit)
+        i = max(-128, min(127, i + round(generator.gauss(0.0, sigma))))
+        q = max(-128, min(127, q + round(generator.gauss(0.0, sigma))))
+        symbols.append((i, q, hbit))
+    return symbols
+
+
+def feed(unit, symbols, first=True):
+    """Feed one header's symbols; returns the (header, window) pairs that complete."""
+    results = []
+    for index, (i, q, hbit) in enumerate(symbols):
+        header, window, _ = unit.symbol(i, q, KIND_HEADER, first and index == 0, hbit)
+        if header is not None:
+            results.append((header, window))
+    return results
+
+
+def test_reset_values():
+    unit = SnrEstimate()
+    assert unit.read(0x000) == ID_VALUE == 0x564D4434
+    assert unit.read(SNR_CONFIG) == 6
+    assert unit.read(SNR_SIGNAL) == 0 and unit.read(SNR_NOISE) == 0
+    registers = Receiver().snr_registers()
+    assert registers == {0x000: 0x564D4434, 0x02C: 6, 0x058: 0, 0x05C: 0}
+
+
+def test_term_energy_identity():
+    generator = random.Random(1)
+    for _ in range(2000):
+        i, q = generator.randint(-128, 127), generator.randint(-128, 127)
+        index, hbit = generator.randint(0, 89), generator.randint(0, 1)
+        real, imaginary = header_term(i, q, index, hbit)
+        assert real * real + imaginary * imaginary == 2 * (i * i + q * q)
+        assert -512 <= real < 512 and -512 <= imaginary < 512
+
+
+def test_symbols_on_the_reference_give_no_noise():
+    signal, noise = header_sums(clean_header(40, 30))
+    assert noise == 0
+    # Every sub-block: |C|^2 = 81 * 2e and E = 9e, so S_k = 144e with e = 2500
+    assert signal == 10 * 144 * 2500 == 3_600_000
+    assert signal // 1440 == 40 * 40 + 30 * 30
+
+
+def test_constant_symbols_are_not_noise_free():
+    # (50, 0) at every index, hbit 0: even terms (50, -50), odd terms (-50, -50)
+    symbols = [(50, 0, 0)] * 90
+    # Sub-block 0 has five even and four odd terms: C = (50, -450), E = 22,500
+    assert block_terms(50, -450, 22_500) == (205_000 - 45_000, 405_000 - 205_000)
+    # Sub-block 1 has five odd and four even terms: C = (-50, -450), the same power
+    assert header_sums(symbols) == (10 * 160_000, 10 * 200_000)
+
+
+def test_known_block():
+    # One sub-block worked by hand, j = 0 .. 8
+    symbols = [(10, 20, 0), (-30, 5, 0), (7, -8, 1), (100, -100, 0), (0, 0, 0),
+               (-128, 127, 1), (1, 1, 0), (60, 90, 1), (-5, -6, 0)]
+    terms = [(30, 10), (35, 25), (1, 15), (-200, 0), (0, 0),
+             (-255, -1), (2, 0), (-30, 150), (-11, -1)]
+    energies = [500, 925, 113, 20_000, 0, 32_513, 2, 11_700, 61]
+    for index, ((i, q, hbit), term, energy) in enumerate(zip(symbols, terms, energies)):
+        assert header_term(i, q, index, hbit) == term
+        assert i * i + q * q == energy
+    real, imaginary, energy = -428, 198, 65_814
+    assert (sum(t[0] for t in terms), sum(t[1] for t in terms), sum(energies)) == (real, imaginary, energy)
+    # |C|^2 = 183,184 + 39,204 = 222,388
+    assert block_terms(real, imaginary, energy) == (222_388 - 131_628, 1_184_652 - 222_388)
+
+    # The same block through the unit, the other nine sub-blocks all zero
+    unit = SnrEstimate(config=0)
+    (header, window), = feed(unit, symbols + [(0, 0, 0)] * 81)
+    assert (header.signal, header.noise) == (90_760, 962_264)
+    assert (window.signal, window.noise) == (2836, 30_070)
+    assert unit.signal_word == 0x0100_0B14 and unit.noise_word == 0x0100_7576
+
+
+def test_noise_is_pairwise_spread():
+    # N_k = sum over pairs |t_a - t_b|^2 and S_k = 2 sum over pairs Re(t_a conj t_b)
+    generator = random.Random(2)
+    for _ in range(300):
+        symbols = [(generator.randint(-128, 127), generator.randint(-128, 127), generator.randint(0, 1))
+                   for _ in range(90)]
+        signal = noise = 0
+        for start in range(0, 90, 9):
+            terms = [complex(*header_term(i, q, start + k, hbit))
+                     for k, (i, q, hbit) in enumerate(symbols[start:start + 9])]
+            pairs = [(a, b) for n, a in enumerate(terms) for b in terms[n + 1:]]
+            noise += round(sum(abs(a - b) ** 2 for a, b in pairs))
+            signal += round(sum(2 * (a * b.conjugate()).real for a, b in pairs))
+        assert header_sums(symbols) == (signal, noise)
+        assert -5_898_240 <= signal <= 47_185_920 and 0 <= noise <= 53_084_160
+
+
+def test_estimate_is_unbiased():
+    generator = random.Random(3)
+    signal = noise = 0
+    for _ in range(400):
+        header_signal, header_noise = header_sums(noisy_header(generator))
+        signal += header_signal
+        noise += header_noise
+    # 40^2 = 1600 signal and 2 * 20^2 = 800 noise per symbol, so 3.01 dB
+    assert abs(signal / (400 * 1440) - 1600) < 25
+    assert abs(noise / (400 * 1440) - 800) < 15
+
+
+def test_window_of_one_header():
+    unit = SnrEstimate(config=0)
+    results = feed(unit, clean_header(40, 30))
+    (header, window), = results
+    assert window.signal == 3_600_000 >> 5 == 112_500 and window.noise == 0
+    assert unit.signal_word == 0x0101_B774 and unit.noise_word == 0x0100_0000
+    assert es_n0_db(unit.signal_word, unit.noise_word) == math.inf
+
+
+def test_reset_window_is_64_headers():
+    generator = random.Random(4)
+    unit = SnrEstimate()
+    headers = [noisy_header(generator) for _ in range(130)]
+    windows = []
+    for symbols in headers:
+        windows.extend(window for _, window in feed(unit, symbols) if window is not None)
+    assert [(window.first_header, window.last_header, window.seq) for window in windows] == [(0, 63, 1), (64, 127, 2)]
+    sums = [header_sums(symbols) for symbols in headers[:64]]
+    assert windows[0].signal == sum(s for s, _ in sums) >> 11
+    assert windows[0].noise == sum(n for _, n in sums) >> 11
+    assert unit.count == 2 and unit.seq == 2
+
+
+def test_signal_shift_is_a_floor():
+    # Last sub-block alternates +t and -t, so C = t: S_9 = 2e - 18e with e = 10,001
+    unit = SnrEstimate(config=1)
+    tail = []
+    for index in range(81, 90):
+        i, q = on_reference(100, 1, index, 0)
+        tail.append((i, q, 0) if index & 1 else (-i, -q, 0))
+    symbols = [(0, 0, 0)] * 81 + tail
+    assert header_sums(symbols) == (-160_016, 0 + 18 * 90_009 - 20_002)
+    feed(unit, symbols)
+    (_, window), = feed(unit, symbols)
+    assert window.signal == -5001 and window.noise == 2 * 1_600_160 // 64 == 50_005
+    assert unit.signal_word == 0x01FF_EC77
+    assert es_n0_db(unit.signal_word, unit.noise_word) == -math.inf
+
+
+def test_every_window_value():
+    generator = random.Random(5)
+    for value in range(16):
+        unit = SnrEstimate(config=value)
+        symbols = noisy_header(generator)
+        signal, noise = header_sums(symbols)
+        for _ in range(min(1 << value, 4) - 1):
+            feed(unit, symbols)
+        # Skip the long windows' middle by loading the count
+        unit.count = (1 << value) - 1
+        unit.window_signal = signal * ((1 << value) - 1)
+        unit.window_noise = noise * ((1 << value) - 1)
+        (_, window), = feed(unit, symbols)
+        assert window is not None and window.window == value
+        assert window.signal == (signal << value) >> (value + 5)
+        assert window.noise == (noise << value) >> (value + 5)
+
+
+def test_window_change_waits_for_the_next_window():
+    unit = SnrEstimate(config=1)
+    symbols = clean_header(20, 10)
+    feed(unit, symbols)
+    unit.write(0)
+    assert feed(unit, symbols)[0][1].window == 1
+    assert feed(unit, symbols)[0][1].window == 0
+    unit.write(2)
+    closes = [feed(unit, symbols)[0][1] is not None for _ in range(8)]
+    assert closes == [False, False, False, True] * 2
+
+
+def test_abort_drops_the_open_header_only():
+    unit = SnrEstimate(config=1)
+    symbols = clean_header(20, 10)
+    feed(unit, symbols)
+    feed(unit, symbols[:50])
+    assert unit.abort() and not unit.abort()
+    assert unit.count == 1 and unit.dropped == 1
+    # The rest of the cut header is ignored without a first symbol
+    assert feed(unit, symbols[50:], first=False) == []
+    (header, window), = feed(unit, symbols)
+    assert header.number == 1 and window is not None and window.seq == 1
+
+
+def test_first_symbol_restarts_an_open_header():
+    unit = SnrEstimate(config=0)
+    noisy = noisy_header(random.Random(6))
+    feed(unit, noisy[:40])
+    (header, window), = feed(unit, clean_header(20, 10))
+    assert header.noise == 0 and unit.dropped == 1
+
+
+def test_pilot_and_data_symbols_are_not_counted():
+    unit = SnrEstimate(config=0)
+    symbols = clean_header(20, 10)
+    for index, (i, q, hbit) in enumerate(symbols):
+        unit.symbol(i, q, KIND_HEADER, index == 0, hbit)
+        if index == 44:
+            # Not a stream the frame synchronizer makes, but these kinds never touch the sums
+            unit.symbol(127, -128, KIND_PILOT, False, 1)
+            unit.symbol(-128, 127, KIND_DATA, True, 0)
+    assert unit.noise == 0 and unit.seq == 1
+    for kind in (KIND_PILOT, KIND_DATA):
+        other = SnrEstimate(config=0)
+        for index, (i, q, hbit) in enumerate(symbols):
+            assert other.symbol(i, q, kind, index == 0, hbit) == (None, None, False)
+        assert other.headers == 0
+
+
+def test_clear():
+    unit = SnrEstimate(config=1)
+    symbols = clean_header(20, 10)
+    feed(unit, symbols)
+    feed(unit, symbols)
+    assert unit.seq == 1 and unit.signal > 0
+    feed(unit, symbols)
+    feed(unit, symbols[:30])
+    unit.clear()
+    assert (unit.signal_word, unit.noise_word) == (0x0200_0000, 0x0200_0000)
+    # The open header counts as the new window's first
+    unit.write(0)
+    (header, window), = feed(unit, symbols[30:], first=False)
+    assert window is not None and window.seq == 3 and window.window == 0
+
+
+def test_clear_wraps_seq():
+    unit = SnrEstimate()
+    for _ in range(256):
+        unit.clear()
+    assert unit.seq == 0
+
+
+def test_config_reset():
+    unit = SnrEstimate(config=0x1F)
+    assert unit.read(SNR_CONFIG) == 0xF
+    unit.reset_config()
+    assert unit.read(SNR_CONFIG) == 6
+
+
+def test_register_helper():
+    assert es_n0_db(signal_word(3, 1000), noise_word(3, 100)) == 10.0
+    assert es_n0_db(signal_word(3, 1000), noise_word(4, 100)) is None
+    assert es_n0_db(signal_word(0, 0), noise_word(0, 0)) == -math.inf
+    assert es_n0_db(signal_word(9, -5), noise_word(9, 7)) == -math.inf
+    assert es_n0_db(signal_word(9, 5), noise_word(9, 0)) == math.inf
+    assert abs(es_n0_db(0xFF16_8000, 0xFF19_5000) - 10 * math.log10(1_474_560 / 1_658_880)) < 1e-12
+
+
+def test_receiver_events():
+    case = gen_cases.CASES["modcod_mix"]
+    stream = gen_cases.build_stream(case)
+    receiver = Receiver()
+    receiver.write(SNR_CONFIG, 1)
+    for i, q in stream.words:
+        receiver.symbol(i, q)
+    headers = [event for event in receiver.snr_events if event.kind == "header"]
+    windows = [event for event in receiver.snr_events if event.kind == "window"]
+    assert not [event for event in receiver.snr_events if event.kind in ("drop", "clear")]
+
+    # Every frame's header counts, dummy frames' included. The equalizer releases a dummy header's
+    # last symbols only with the next frame's, so the last frame's header is still in it.
+    assert [event.header.number for event in headers] == list(range(9))
+    assert len(windows) == 4
+    for event, frame, start, following in zip(headers, stream.frames, stream.starts, stream.starts[1:]):
+        if frame.dummy:
+            assert following < event.token < following + 256, (event.token, following)
+        else:
+            assert start + 89 < event.token < start + 89 + 256, (event.token, start)
+    last = windows[-1].window
+    assert (last.seq, last.window, last.first_header, last.last_header) == (4, 1, 6, 7)
+    assert windows[-1].signal_word == signal_word(4, last.signal)
+    assert receiver.snr_registers()[SNR_SIGNAL] == signal_word(4, last.signal)
+    assert receiver.snr_registers()[SNR_NOISE] == noise_word(4, last.noise)
+    level = receiver.snr.es_n0_db
+    assert 20.0 < level < 40.0, level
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
