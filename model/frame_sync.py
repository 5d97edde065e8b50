"""Frame synchronizer model."""

from dataclasses import dataclass

from model import plheader
from model.stream import KIND_DATA, KIND_HEADER, KIND_PILOT, Abort, FrameTag, Sym

# Fixed lag of the delay line in input symbols
DELAY = 224

# Symbols after a correlation hit during which further hits are ignored
HOLDOFF = 128

# Symbols ignored after a clear, so that no header window reaches before the
# first symbol taken
CLEAR_HOLDOFF = 89

# Differential soft value limit and the default correlation threshold
SOFT_LIMIT = 3
DEFAULT_THRESHOLD = 96

GOLD_Y_Q = plheader.y_state_q()


@dataclass
class InWord:
    i: int
    q: int
    gap: bool = False


@dataclass
class Restart:
    pass


@dataclass
class Quiesce:
    """Rising edge of quiesce."""


@dataclass
class Release:
    """Quiesce returns to 0."""


@dataclass
class Settings:
    eq_mu: int = 6
    eq_freeze: bool = False
    loop_kp: int = 4
    loop_ki: int = 9
    sync_threshold: int = DEFAULT_THRESHOLD
    scramble_x0: int = plheader.X_RESET
    scramble_x1: int = plheader.x_state_q(0)


def _signs_sof():
    """Expected sign of Im(r_k conj(r_k-1)) over the SOF, k = 1..25."""
    bits = plheader.SOF_BITS
    signs = []
    for k in range(1, 26):
        sign = 1 - 2 * (bits[k] ^ bits[k - 1])
        signs.append(sign if k % 2 else -sign)
    return signs


def _signs_plsc():
    """Expected sign inside each PLSC pair (header symbol 27 + 2i) for pilots off."""
    bits = plheader.PLSC_SCRAMBLE_BITS
    return [1 - 2 * (bits[2 * i] ^ bits[2 * i + 1]) for i in range(32)]


SIGNS_SOF = _signs_sof()
SIGNS_PLSC = _signs_plsc()


def quantize(value):
    """Top six bits of a 10-bit sample (floor)."""
    return value >> 4


def soft_differential(current, previous):
    """Quantized Im(r_k conj(r_k-1)) of two quantized samples."""
    product = current[1] * previous[0] - current[0] * previous[1]
    value = (product + 32) >> 6
    return max(-SOFT_LIMIT, min(SOFT_LIMIT, value))


def correlate(history):
    """SOF part, PLSC part and metric for history[k] = differential at header symbol k."""
    sof = sum(sign * history[k] for sign, k in zip(SIGNS_SOF, range(1, 26)))
    plsc = sum(sign * history[27 + 2 * i] for i, sign in enumerate(SIGNS_PLSC))
    return sof, plsc, sof + abs(plsc)


def derotate(i, q, position, sign):
    """r conj((1+j) j^(k mod 2)) times a sign, exact in integers."""
    if position % 2 == 0:
        real, imag = i + q, q - i
    else:
        real, imag = q - i, -q - i
    return sign * real, sign * imag


def direction(reference):
    """Nearest of eight directions to the SOF phase reference, as (dr, di)."""
    real, imag = reference
    mag_real, mag_imag = abs(real), abs(imag)
    sign_real = 1 if real >= 0 else -1
    sign_imag = 1 if imag >= 0 else -1
    if 5 * mag_imag < 2 * mag_real:
        return sign_real, 0
    if 5 * mag_real < 2 * mag_imag:
        return 0, sign_imag
    return sign_real, sign_imag


def parity(value):
    return bin(value).count("1") & 1


def decode_header(symbols, pilots):
    """Decode the PLSC from 90 stored header symbols, pilots bit known.

    Returns (modcod, short_frame, pilots).
    """
    # Accumulate the SOF phase reference
    reference_real = 0
    reference_imag = 0
    for k in range(26):
        real, imag = derotate(*symbols[k], k, 1 - 2 * plheader.SOF_BITS[k])
        reference_real += real
        reference_imag += imag
    dir_real, dir_imag = direction((reference_real, reference_imag))

    # Combine each PLSC pair and project on the reference
    totals = [0] * 32
    for pair in range(32):
        even = derotate(*symbols[26 + 2 * pair], 26 + 2 * pair,
                        1 - 2 * plheader.PLSC_SCRAMBLE_BITS[2 * pair])
        odd = derotate(*symbols[27 + 2 * pair], 27 + 2 * pair,
                       1 - 2 * plheader.PLSC_SCRAMBLE_BITS[2 * pair + 1])
        pair_sign = -1 if pilots else 1
        z_real = even[0] + pair_sign * odd[0]
        z_imag = even[1] + pair_sign * odd[1]
        projection = (dir_real * z_real + dir_imag * z_imag) >> 6

        # Correlate with every first-order Reed-Muller word
        for word in range(32):
            if parity(word & pair):
                totals[word] -= projection
            else:
                totals[word] += projection

    # Pick the strongest word; its sign gives the frame size bit
    best = 0
    for word in range(1, 32):
        if abs(totals[word]) > abs(totals[best]):
            best = word
    short_frame = totals[best] < 0
    modcod = 0
    for bit in range(5):
        modcod |= ((best >> bit) & 1) << (4 - bit)
    return modcod, short_frame, bool(pilots)


def header_bit(position, modcod, short_frame, pilots):
    """Transmitted header bit of symbol `position` for a decoded header."""
    if position < 26:
        return plheader.SOF_BITS[position]
    index = position - 26
    word = 0
    for bit in range(5):
        word |= ((modcod >> (4 - bit)) & 1) << bit
    code = parity(word & (index >> 1)) ^ int(short_frame)
    if index & 1:
        code ^= int(pilots)
    return code ^ plheader.PLSC_SCRAMBLE_BITS[index]


@dataclass
class _Frame:
    start: int
    tag: FrameTag
    x0: int
    x1: int


class FrameSync:
    def __init__(self):
        self.config = Settings()
        self.reset()

    def reset(self):
        self.count = 0
        self.store = {}
        self.frames_decoded = 0
        self.frames_aborted = 0
        self.symbols_in = 0
        self.emitted = []
        self.quiesced = False
        self._clear()

    def settings(self, **values):
        for name, value in values.items():
            if not hasattr(self.config, name):
                raise KeyError(name)
            setattr(self.config, name, value)

    def _clear(self):
        self.previous = (0, 0)
        self.history = [0] * 90
        self.holdoff = CLEAR_HOLDOFF
        self.locked = False
        self.expect = None
        self.pending = None
        self.active = None

    def step(self, token):
        """Tokens of one cycle go in the order Quiesce, Restart."""
        if isinstance(token, Quiesce):
            self.quiesced = True
            return self._abort(marker=True)
        if isinstance(token, Release):
            self.quiesced = False
            return []
        if isinstance(token, Restart):
            return self._abort(marker=not self.quiesced)
        if not isinstance(token, InWord):
            raise TypeError(f"unexpected token {token!r}")
        if self.quiesced:
            raise ValueError("no word is taken while quiesce is 1")
        out = []
        if token.gap:
            out.extend(self._abort(marker=True))
        out.extend(self._symbol(token.i, token.q))
        return out

    def _abort(self, marker):
        """Clear the unit; the marker goes out whether or not a frame is in flight."""
        out = [Abort("input")] if marker else []
        if self.active is not None:
            self.frames_aborted += 1
        self._clear()
        return out

    def _symbol(self, i, q):
        index = self.count
        self.count = (self.count + 1) & 0xFFFF
        self.symbols_in += 1
        self.store[index & 0xFF] = (i, q)

        # Emit the symbol that leaves the delay line
        out = self._emit((index - DELAY) & 0xFFFF)

        # Update the differential correlator
        current = (quantize(i), quantize(q))
        self.history = self.history[1:] + [soft_differential(current, self.previous)]
        self.previous = current
        sof, plsc, metric = correlate(self.history)
        hit = metric >= self.config.sync_threshold

        # Search, or check the header where it is expected
        if self.holdoff:
            self.holdoff -= 1
        elif self.locked:
            if index == self.expect:
                if hit:
                    self._decode(index, plsc < 0)
                else:
                    self.locked = False
                    self.expect = None
        elif hit:
            self._decode(index, plsc < 0)
        return out

    def _decode(self, index, pilots):
        self.holdoff = HOLDOFF
        start = (index - 89) & 0xFFFF
        symbols = [self.store[(start + k) & 0xFF] for k in range(90)]
        modcod, short_frame, pilots = decode_header(symbols, pilots)
        if modcod >= 29:
            self.locked = False
            self.expect = None
            return
        config = self.config
        tag = FrameTag(modcod, short_frame, pilots, modcod == 0,
                       config.eq_mu, config.eq_freeze, config.loop_kp, config.loop_ki)
        self.pending = _Frame(start, tag, config.scramble_x0, config.scramble_x1)
        self.frames_decoded += 1
        self.locked = True
        length = plheader.payload_length(modcod, short_frame, pilots)
        self.expect = (index + 90 + length) & 0xFFFF

    def _emit(self, index):
        if self.active is None:
            if self.pending is None or self.pending.start != index:
                return []
            self.active = self._start(self.pending)
            self.emitted.append((index, self.pending.tag))
            self.pending = None
        frame = self.active
        i, q = self.store[index & 0xFF]
        symbol = Sym(i, q, KIND_HEADER, tag=frame["tag"])

        if frame["position"] < 90:
            position = frame["position"]
            tag = frame["tag"]
            symbol.first = position == 0
            symbol.hbit = header_bit(position, tag.modcod, tag.short_frame, tag.pilots)
            frame["position"] += 1
            if position == 89 and tag.dummy:
                symbol.last = True
                self.active = None
            return [symbol]

        symbol.kind = KIND_PILOT if frame["pilot"] else KIND_DATA
        symbol.scr = frame["scrambler"].next()
        if frame["pilot"]:
            frame["pilot_count"] += 1
            if frame["pilot_count"] == plheader.PILOT_BLOCK_LENGTH:
                frame["pilot"] = False
                frame["pilot_count"] = 0
            return [symbol]

        frame["slot_position"] += 1
        if frame["slot_position"] == plheader.SLOT_LENGTH:
            frame["slot_position"] = 0
            frame["slots_done"] += 1
            if frame["slots_done"] == frame["slots"]:
                symbol.last = True
                self.active = None
            elif frame["tag"].pilots and frame["slots_done"] % plheader.PILOT_PERIOD_SLOTS == 0:
                frame["pilot"] = True
        return [symbol]

    @staticmethod
    def _start(pending):
        tag = pending.tag
        scrambler = plheader.GoldScrambler(pending.x0, pending.x1)
        scrambler.restart()
        return {
            "tag": tag,
            "position": 0,
            "pilot": False,
            "pilot_count": 0,
            "slot_position": 0,
            "slots_done": 0,
            "slots": plheader.slot_count(tag.modcod, tag.short_frame),
            "scrambler": scrambler,
        }

    @property
    def idle(self):
        return self.active is None and self.pending is None
