"""Stimulus of the signal-to-noise unit test, one function per case.

Each case returns a list of operations for the bench, each with the gap in
cycles before it: ("S", gap, kind, first, last, scr, hbit, i, q, tag) for a
symbol at pilot_phase's input, ("A", gap) for an abort, ("C", gap) for a clear,
("X", 5) and ("Y", 6) for a clear in the cycle in which the header that the
previous symbol completes reaches the window and in the cycle after it,
("W", gap, value) for a new WINDOW, ("R", gap, cycles) for a core reset held
for that many cycles and ("N", gap) for a pause. Symbols are at least two
cycles apart, as at pilot_phase's input. A clear, WINDOW change or reset
comes at least SETTLE cycles after the previous symbol, so that a header
completed by that symbol has reached the window first.
"""

import math

KIND_HEADER = 0
KIND_DATA = 1
KIND_PILOT = 2

SETTLE = 12
TAG_PILOTS = 1
TAG_DUMMY = 2


def quantize(value):
    return max(-128, min(127, int(round(value))))


def negate(value):
    return 127 if value == -128 else -value


def scramble(i, q, rotation):
    """Return the input that pilot_phase's descrambling turns into (i, q)."""
    # The multiply by j**-R is undone by j**R; -128 has no exact twin, so
    # the stimulus keeps symbols above it wherever it scrambles.
    for _ in range(rotation):
        i, q = negate(q), i
    return i, q


class Channel:
    """Header symbols with a carrier offset and white noise, in 8-bit units."""

    def __init__(self, rng, es_n0_db=None, offset=0.0, amplitude=45.0 * math.sqrt(2), phase=0.7):
        self.rng = rng
        self.amplitude = amplitude
        self.offset = offset
        self.phase = phase
        self.position = 0
        if es_n0_db is None:
            self.sigma = 0.0
        else:
            self.sigma = amplitude / math.sqrt(2 * 10 ** (es_n0_db / 10))

    def send(self, point):
        angle = self.phase + 2 * math.pi * self.offset * self.position
        self.position += 1
        value = point * self.amplitude * complex(math.cos(angle), math.sin(angle))
        value += complex(self.rng.gauss(0, self.sigma), self.rng.gauss(0, self.sigma))
        return quantize(value.real), quantize(value.imag)


def reference(index, bit):
    base = complex(1, 1) if index % 2 == 0 else complex(-1, 1)
    return (1 - 2 * bit) * base / math.sqrt(2)


def symbol(gap, kind, i, q, first=False, last=False, hbit=0, rotation=0, tag=0):
    si, sq = scramble(i, q, rotation)
    return ("S", gap, kind, int(first), int(last), rotation, hbit, si, sq, tag)


def header(rng, channel, gap=2, dummy=True, length=90, pilots=False, gaps=None, values=None, scrambled=True):
    """Return the operations of one header, cut after length symbols."""
    operations = []
    tag = (TAG_DUMMY if dummy else 0) | (TAG_PILOTS if pilots else 0)
    for index in range(length):
        bit = rng.getrandbits(1)
        if values is not None:
            i, q = values(index, bit)
        else:
            i, q = channel.send(reference(index, bit))
            i, q = max(-127, i), max(-127, q)
        rotation = rng.randrange(4) if scrambled else 0
        this_gap = gaps(index) if gaps else gap
        operations.append(symbol(this_gap, KIND_HEADER, i, q, first=index == 0,
                                 last=dummy and index == 89, hbit=bit, rotation=rotation, tag=tag))
    return operations


def frame(rng, channel, slots, pilots, gap=2):
    """Header and payload of a frame, with a pilot block after every 16 slots but the last."""
    operations = header(rng, channel, gap=gap, dummy=False, pilots=pilots)
    data_total = slots * 90
    sent = 0
    for slot in range(slots):
        for _ in range(90):
            sent += 1
            i, q = channel.send(complex(rng.choice((1, -1)), rng.choice((1, -1))) / math.sqrt(2))
            operations.append(symbol(gap, KIND_DATA, max(-127, i), max(-127, q), last=sent == data_total,
                                     rotation=rng.randrange(4)))
        if pilots and (slot + 1) % 16 == 0 and slot + 1 < slots:
            for _ in range(36):
                i, q = channel.send(complex(1, 1) / math.sqrt(2))
                operations.append(symbol(gap, KIND_PILOT, max(-127, i), max(-127, q), rotation=rng.randrange(4)))
    return operations


def settle():
    return [("N", SETTLE)]


# Cases

def random_headers(rng):
    """Dummy-frame headers at four Es/N0 points with a carrier offset, WINDOW 2."""
    operations = [("W", SETTLE, 2)]
    for es_n0 in (0.0, 5.0, 10.0, 15.0):
        channel = Channel(rng, es_n0, offset=0.002)
        for _ in range(8):
            operations += header(rng, channel, gap=rng.choice((2, 2, 3)))
    return operations


def frames_with_pilots(rng):
    """Short 32APSK frames with pilot blocks and one without, at 10 dB: pilot blocks are never counted."""
    channel = Channel(rng, 10.0, offset=0.0005)
    operations = [("W", SETTLE, 1)]
    for pilots in (True, True, False, True):
        operations += frame(rng, channel, 36, pilots, gap=2)
    return operations


def full_scale(rng):
    """Symbols at the 8-bit extremes, so that the sums reach their widths."""
    operations = [("W", SETTLE, 0)]

    def corner(index, bit):
        # Every term near (-256, 0): i = q = -128 on even indices, i = 127, q = -128 on odd
        return (-128, -128) if index % 2 == 0 else (127, -128)

    def extreme(index, bit):
        return rng.choice((-128, 127)), rng.choice((-128, 127))

    for values in (corner, corner, extreme, extreme, extreme):
        # Keep these symbols unscrambled, since -128 does not survive the rotation
        operations += header(rng, None, values=values, scrambled=False)
    return operations


def noise_free(rng):
    """Headers equal to their reference times a constant: NOISE is exactly 0."""
    operations = [("W", SETTLE, 1)]
    for amplitude in (32, 45, 90, 127):
        def values(index, bit, amplitude=amplitude):
            sign = 1 - 2 * bit
            return (sign * amplitude, sign * amplitude) if index % 2 == 0 else (-sign * amplitude, sign * amplitude)
        operations += header(rng, None, values=values)
    return operations


def identical_symbols(rng):
    """Every symbol the same after descrambling: the terms alternate, so NOISE is not 0."""
    operations = [("W", SETTLE, 0)]
    for value in ((40, 40), (-60, 20)):
        operations += header(rng, None, values=lambda index, bit, value=value: value)
    return operations


def gaps(rng):
    """Long and random gaps between header symbols, most of all right after a sub-block's last symbol."""
    operations = [("W", SETTLE, 1)]
    channel = Channel(rng, 8.0, offset=0.002)
    for _ in range(4):
        operations += header(rng, channel, gaps=lambda index: rng.choice((2, 2, 3, 5, 40, 200))
                             if index % 9 in (0, 1) else rng.randint(2, 6))
    # A header with the longest gaps after every symbol
    operations += header(rng, channel, gaps=lambda index: 300 if index % 9 == 0 else 2)
    operations += header(rng, channel, gap=37)
    return operations


def aborts(rng):
    """Aborts inside a header (dropped), right after its last symbol (counted), in a pilot block and in data."""
    channel = Channel(rng, 12.0, offset=0.001)
    operations = [("W", SETTLE, 1)]
    operations += header(rng, channel)
    # Inside a header, at a sub-block's end and in the middle of one
    for cut in (9, 45, 89, 50):
        operations += header(rng, channel, length=cut)
        operations.append(("A", 2))
    # Right after the last symbol, and two symbols' time after it
    for delay in (2, 4):
        operations += header(rng, channel)
        operations.append(("A", delay))
    operations += header(rng, channel)
    # Inside a pilot block and inside a data segment of a frame with pilots
    cut = frame(rng, channel, 36, True)
    pilot_start = next(index for index, operation in enumerate(cut) if operation[2] == KIND_PILOT)
    operations += cut[:pilot_start + 10] + [("A", 2)]
    operations += frame(rng, channel, 36, True)[:90 + 500] + [("A", 2)]
    operations += header(rng, channel)
    operations += header(rng, channel)
    return operations


def first_while_open(rng):
    """A header start while one is open drops the open one; header symbols without a start are ignored."""
    channel = Channel(rng, 10.0)
    operations = [("W", SETTLE, 1)]
    operations += header(rng, channel, length=40)
    operations += header(rng, channel)
    operations += header(rng, channel, length=89)
    operations += header(rng, channel)
    # Stray header symbols while no header is open
    for operation in header(rng, channel)[1:30]:
        operations.append(operation)
    operations += header(rng, channel)
    operations += header(rng, channel)
    return operations


def window_ends(rng):
    """Windows of 1, 2, 8 and 64 headers, and a WINDOW change while one runs."""
    channel = Channel(rng, 6.0, offset=0.002)
    operations = []
    for size, count in ((0, 3), (1, 4), (3, 8)):
        operations += settle() + [("W", SETTLE, size)]
        for _ in range(count):
            operations += header(rng, channel)
    # Change WINDOW in mid-window: the running window keeps its size
    operations += settle() + [("W", SETTLE, 2)]
    for _ in range(2):
        operations += header(rng, channel)
    operations += settle() + [("W", SETTLE, 0)]
    for _ in range(2 + 3):
        operations += header(rng, channel)
    # The reset window of 64 headers
    operations += settle() + [("W", SETTLE, 6)]
    for _ in range(64):
        operations += header(rng, channel)
    return operations


def clear(rng):
    """A clear in mid-window, with a header open, twice in a row and on an empty window."""
    channel = Channel(rng, 9.0)
    operations = [("W", SETTLE, 2)]
    for _ in range(3):
        operations += header(rng, channel)
    operations += settle() + [("C", SETTLE)]
    for _ in range(4):
        operations += header(rng, channel)
    # A clear while a header is open: the header counts in the new window
    open_header = header(rng, channel)
    operations += open_header[:50] + [("C", SETTLE)] + open_header[50:]
    for _ in range(3):
        operations += header(rng, channel)
    operations += settle() + [("C", SETTLE), ("C", 3), ("N", SETTLE), ("C", 40)]
    for _ in range(4):
        operations += header(rng, channel)
    return operations


def clear_collision(rng):
    """A clear in the cycle of a complete header and of a window's publication: the clear wins."""
    channel = Channel(rng, 11.0)
    operations = [("W", SETTLE, 0)]
    operations += header(rng, channel)
    operations += header(rng, channel) + [("X", 5)]
    operations += header(rng, channel)
    operations += header(rng, channel) + [("Y", 6)]
    operations += header(rng, channel)
    operations += settle() + [("W", SETTLE, 2)]
    for _ in range(2):
        operations += header(rng, channel)
    operations += header(rng, channel) + [("X", 5)]
    for _ in range(5):
        operations += header(rng, channel)
    # One cycle before and after the collisions: the header counts, then the clear acts
    operations += settle() + [("W", SETTLE, 0)]
    operations += header(rng, channel) + [("C", 7)]
    operations += header(rng, channel)
    return operations


def reset(rng):
    """Core resets in mid-window and in mid-header: every flop of the estimate returns to 0."""
    channel = Channel(rng, 7.0)
    operations = [("W", SETTLE, 2)]
    for _ in range(6):
        operations += header(rng, channel)
    operations += settle() + [("R", SETTLE, 3)]
    for _ in range(5):
        operations += header(rng, channel)
    partial = header(rng, channel)
    operations += partial[:60] + [("R", SETTLE, 5)] + partial[60:]
    for _ in range(4):
        operations += header(rng, channel)
    return operations


CASES = {
    "random_headers": random_headers,
    "frames_with_pilots": frames_with_pilots,
    "full_scale": full_scale,
    "noise_free": noise_free,
    "identical_symbols": identical_symbols,
    "gaps": gaps,
    "aborts": aborts,
    "first_while_open": first_while_open,
    "window_ends": window_ends,
    "clear": clear,
    "clear_collision": clear_collision,
    "reset": reset,
}
