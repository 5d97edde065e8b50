"""Pilot phase estimation and interpolation."""

from collections import deque
from dataclasses import dataclass

from model.stream import KIND_DATA, KIND_HEADER, KIND_PILOT, Abort, Sym

HEADER_LENGTH = 90
PILOT_LENGTH = 36
HEADER_HALF = 45
PILOT_HALF = 18

ANGLE_BITS = 12
ANGLE_MASK = (1 << ANGLE_BITS) - 1
FRACTION_BITS = 24
ACCUMULATOR_MASK = (1 << (ANGLE_BITS + FRACTION_BITS)) - 1

CORDIC_ITERATIONS = 14
CORDIC_WIDTH = 20
ARCTANGENT = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# Anchor distances in symbols received, centre to centre, and round(2**24 / distance)
RECIPROCAL = {
    423: 39662,
    783: 21427,
    963: 17422,
    1143: 14678,
    1233: 13607,
    1476: 11367,
    1503: 11162,
}

DESCRIPTOR_DEPTH = 4
CLOSE_DEPTH = 4
BUFFER_SYMBOLS = 4096


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def negate(value):
    return 127 if value == -128 else -value


def descramble(i, q, rotation):
    """Multiply by j**-rotation, saturating the one value that has no negative."""
    if rotation == 1:
        return q, negate(i)
    if rotation == 2:
        return negate(i), negate(q)
    if rotation == 3:
        return negate(q), i
    return i, q


def correlation_term(i, q, kind, index, hbit):
    """Return r * conj(ref) without the 1/sqrt(2) scale of the reference."""
    total = i + q
    difference = q - i
    if kind == KIND_PILOT:
        return total, difference
    if index & 1:
        real, imaginary = difference, -total
    else:
        real, imaginary = total, difference
    if hbit:
        return -real, -imaginary
    return real, imaginary


def cordic_angle(x, y):
    """Return the 12-bit angle of x + jy from an iterative vectoring CORDIC."""
    x = wrap(x << 2, CORDIC_WIDTH)
    y = wrap(y << 2, CORDIC_WIDTH)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ARCTANGENT[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ARCTANGENT[step]
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        z &= 0xFFFF
    return ((z + 8) & 0xFFFF) >> 4


def unwrap(difference):
    """Map an angle difference into (-pi, pi] in 12-bit units."""
    difference &= ANGLE_MASK
    return difference - 4096 if difference > 2048 else difference


@dataclass
class Segment:
    """Data symbols between two anchors, with the phase of their first symbol."""
    start: int
    slope: int
    count: int | None
    first: bool
    last: bool
    tag: object


class PilotPhase:
    """Unit model of pilot_phase, with the RTL's arithmetic bit for bit.

    Output order and values match the RTL. Output timing does not: this model
    emits a symbol as soon as the RTL could read it, so at an abort the RTL may
    have emitted fewer symbols of the cut frames before the marker.
    """

    def __init__(self):
        # Statistics for the testbench, kept across resets
        self.peak_buffer = 0
        self.peak_segments = 0
        self.distances_seen = set()
        self.reset()

    def reset(self):
        # Buffer and output queues
        self.buffer = deque()
        self.segments = deque()
        self.closes = deque()
        self.loaded = False
        self.accumulator = 0
        self.position = 0

        # Frame and open segment
        self.frame_active = False
        self.frame_tag = None
        self.after_header = False
        self.segment_open = False
        self.segment_count = 0
        self.segment_first = False
        self.segment_pilots = False
        self.segment_tag = None
        self.pending = None

        # Estimator
        self.sum_real = 0
        self.sum_imaginary = 0
        self.block_count = 0
        self.previous_phase = 0
        self.previous_header = True
        self.previous_valid = False

    def step(self, token):
        if isinstance(token, Abort):
            self.reset()
            return [Abort(token.reason)]
        i, q = descramble(token.i, token.q, token.scr)
        if token.kind == KIND_DATA:
            self._write(token, i, q)
        elif token.kind in (KIND_HEADER, KIND_PILOT):
            self._anchor_symbol(token, i, q)
        if token.last:
            self.frame_active = False
        return self._drain()

    # Writer side

    def _write(self, token, i, q):
        if not self.frame_active:
            return
        if not self.segment_open:
            self.segment_open = True
            self.segment_count = 0
            self.segment_first = self.after_header
            self.segment_pilots = self.frame_tag.pilots
            self.segment_tag = self.frame_tag
        self.buffer.append((i, q))
        self.peak_buffer = max(self.peak_buffer, len(self.buffer))
        assert len(self.buffer) < BUFFER_SYMBOLS, "pilot buffer overflow"
        self.segment_count += 1
        if token.last:
            self._close(last=True)

    def _close(self, last):
        self.segment_open = False
        if self.segment_pilots:
            assert self.pending is None, "segment closed before the previous one had its end anchor"
            self.pending = (self.segment_count, self.segment_first, last, self.segment_tag)
        else:
            assert len(self.closes) < CLOSE_DEPTH, "close queue overflow"
            self.closes.append(self.segment_count)

    def _anchor_symbol(self, token, i, q):
        header = token.kind == KIND_HEADER
        if self.segment_open:
            self._close(last=False)
        if header and token.first:
            self.frame_active = True
            self.frame_tag = token.tag
        self.after_header = header

        # Accumulate the correlation of this block
        restart = header and token.first
        count = 0 if restart else self.block_count
        real, imaginary = correlation_term(i, q, token.kind, count, token.hbit)
        if restart:
            self.sum_real, self.sum_imaginary = 0, 0
        self.sum_real = wrap(self.sum_real + real, 16)
        self.sum_imaginary = wrap(self.sum_imaginary + imaginary, 16)
        count += 1
        if count == (HEADER_LENGTH if header else PILOT_LENGTH):
            phase = cordic_angle(self.sum_real, self.sum_imaginary)
            self.sum_real, self.sum_imaginary, count = 0, 0, 0
            self._anchor_ready(phase, header)
        self.block_count = count

    def _anchor_ready(self, phase, header):
        base = self.previous_phase if self.previous_valid else phase
        previous_half = HEADER_HALF if self.previous_header else PILOT_HALF
        if self.pending is not None:
            count, first, last, tag = self.pending
            distance = previous_half + count + (HEADER_HALF if header else PILOT_HALF)
            self.distances_seen.add(distance)
            slope = unwrap(phase - base) * RECIPROCAL.get(distance, 0)
            offset = (slope * (2 * previous_half + 1)) >> 1
            start = ((base << FRACTION_BITS) + offset + (1 << (FRACTION_BITS - 1))) & ACCUMULATOR_MASK
            self._push(Segment(start, slope, count, first, last, tag))
            self.pending = None
        self.previous_phase = phase
        self.previous_header = header
        self.previous_valid = True
        tag = self.frame_tag
        if header and tag is not None and not tag.pilots and not tag.dummy:
            start = (phase << FRACTION_BITS) + (1 << (FRACTION_BITS - 1))
            self._push(Segment(start, 0, None, True, True, tag))

    def _push(self, segment):
        assert len(self.segments) < DESCRIPTOR_DEPTH, "descriptor queue overflow"
        self.segments.append(segment)
        self.peak_segments = max(self.peak_segments, len(self.segments))

    # Reader side

    def _drain(self):
        out = []
        while self.segments:
            segment = self.segments[0]
            if not self.loaded:
                self.accumulator = segment.start
                self.position = 0
                self.loaded = True
            count = segment.count
            if count is None and self.closes:
                count = self.closes[0]
            if count is not None and self.position == count:
                self.segments.popleft()
                if segment.count is None:
                    self.closes.popleft()
                self.loaded = False
                continue
            if not self.buffer:
                break
            i, q = self.buffer.popleft()
            out.append(Sym(
                i=i,
                q=q,
                kind=KIND_DATA,
                first=segment.first and self.position == 0,
                last=segment.last and count is not None and self.position == count - 1,
                phase=(self.accumulator >> FRACTION_BITS) & ANGLE_MASK,
                tag=segment.tag,
            ))
            self.accumulator = (self.accumulator + segment.slope) & ACCUMULATOR_MASK
            self.position += 1
        return out
