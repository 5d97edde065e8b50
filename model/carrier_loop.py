"""Carrier loop unit model, bit for bit with rtl/carrier_loop.sv."""

import math

from model import booth
from model import constellation as cn
from model.stream import KIND_DATA, Abort, Sym

ANGLE_BITS = 12
ANGLE_MASK = (1 << ANGLE_BITS) - 1
FINE_BITS = 14
FINE_MASK = (1 << FINE_BITS) - 1
NCO_BITS = 24
NCO_FRACTION = NCO_BITS - ANGLE_BITS
NCO_MASK = (1 << NCO_BITS) - 1
ERROR_DELAY = 4

CORDIC_GUARD = 2
CORDIC_WIDTH = 12
CORDIC_ITERATIONS = 10
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(CORDIC_ITERATIONS))

MULT_WIDTH = 12
PRODUCT_FRACTION = 2
OCTANT_STEPS = 512
# Table scale that cancels the CORDIC gain on the magnitude
TABLE_ONE = (1 << (MULT_WIDTH - 1)) / CORDIC_GAIN

# Reciprocal of the ring's point count, 4096 / N
RECIPROCAL = {4: 1024, 8: 512, 12: 341, 16: 256}


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_up(value):
    return math.floor(value + 0.5)


# Arctangent of 2^-i, 16384 to a turn
ATAN_TABLE = [round_half_up(math.atan(2.0 ** -i) * (1 << FINE_BITS) / (2 * math.pi))
              for i in range(CORDIC_ITERATIONS)]

# First octant of sine and cosine over the CORDIC gain, index 0..512
SINE_TABLE = [round_half_up(TABLE_ONE * math.sin(2 * math.pi * g / 4096)) for g in range(OCTANT_STEPS + 1)]
COSINE_TABLE = [round_half_up(TABLE_ONE * math.cos(2 * math.pi * g / 4096)) for g in range(OCTANT_STEPS + 1)]


def cordic(i, q, phase):
    """Vectoring CORDIC: angle of (i, q) minus the 12-bit phase (14 bits to a turn) and the scaled magnitude."""
    if i < 0:
        x, y, z = -i, -q, (1 << (FINE_BITS - 1))
    else:
        x, y, z = i, q, 0
    x <<= CORDIC_GUARD
    y <<= CORDIC_GUARD
    z = (z - (phase << 2)) & FINE_MASK
    for step in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN_TABLE[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN_TABLE[step]
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        z &= FINE_MASK
    return z, x


def sin_cos(angle):
    """Sine and cosine of a 12-bit angle from the first-octant table."""
    octant = angle >> 9
    fraction = angle & (OCTANT_STEPS - 1)
    index = OCTANT_STEPS - fraction if octant & 1 else fraction
    s = SINE_TABLE[index]
    c = COSINE_TABLE[index]
    return {
        0: (s, c), 1: (c, s), 2: (c, -s), 3: (s, -c),
        4: (-s, -c), 5: (-c, -s), 6: (-c, s), 7: (-s, c),
    }[octant]


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def to_rectangular(magnitude, theta):
    """Symbol of the CORDIC magnitude at the 14-bit angle theta, 8-bit I and Q."""
    sine, cosine = sin_cos(((theta + 2) >> 2) & ANGLE_MASK)
    real = booth.booth_mult(magnitude, cosine, MULT_WIDTH)
    imaginary = booth.booth_mult(magnitude, sine, MULT_WIDTH)
    half = 1 << (PRODUCT_FRACTION - 1)
    return (saturate((real + half) >> PRODUCT_FRACTION, 8),
            saturate((imaginary + half) >> PRODUCT_FRACTION, 8))


def ring_of(modcod, i, q):
    """Points and half offset of the ring chosen from the squared magnitude."""
    ring = cn.ring_of_square(modcod, i * i + q * q)
    c = cn.constellation(modcod)
    return c.ring_points[ring], c.ring_half_offset[ring]


def remainder(theta, points, half):
    """N times the angle from the nearest point of the ring, 14 bits to a turn, signed."""
    return wrap((theta * points) ^ (half << (FINE_BITS - 1)), FINE_BITS)


class CarrierLoop:
    """Derotator, ring-aware slicer, phase detector, loop filter and NCO."""

    def __init__(self):
        self.reset()

    def reset(self):
        self._restart()
        self.tag = None
        self.errors = []

    def _restart(self):
        self.phase = 0
        self.frequency = 0
        self.count = 0
        self.slots = [None] * ERROR_DELAY

    def step(self, token):
        if isinstance(token, Abort):
            self._restart()
            return [token]
        if token.kind != KIND_DATA:
            return []
        if token.first:
            self.tag = token.tag
        tag = self.tag
        modcod = tag.modcod if tag else 0
        loop_kp = tag.loop_kp if tag else 0
        loop_ki = tag.loop_ki if tag else 0

        angle, magnitude = cordic(token.i, token.q, token.phase)
        points, half = ring_of(modcod, token.i, token.q)

        # Filter the error of the symbol four back with this frame's gains
        kp_term = ki_term = 0
        slot = self.slots[self.count]
        if slot:
            error = slot[0] * RECIPROCAL[slot[1]]
            kp_term = wrap(error >> (loop_kp + 2), NCO_BITS)
            ki_term = wrap(error >> (loop_ki + 2), NCO_BITS)

        # Advance the NCO
        if token.first:
            phase = 0
        else:
            phase = (self.phase + self.frequency + kp_term) & NCO_MASK
        self.frequency = (self.frequency + ki_term) & NCO_MASK
        self.phase = phase
        theta = (angle - ((phase >> NCO_FRACTION) << 2)) & FINE_MASK

        # Slice to the nearest point of the ring
        offset = remainder(theta, points, half)
        self.slots[self.count] = (offset, points)
        self.count = (self.count + 1) % ERROR_DELAY
        self.errors.append(offset / points * 360.0 / (1 << FINE_BITS))

        i, q = to_rectangular(magnitude, theta)
        return [Sym(i=i, q=q, kind=KIND_DATA, first=token.first, last=token.last, tag=tag)]
