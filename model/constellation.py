"""DVB-S2 constellations per MODCOD."""

# Points, bit mapping and ring ratios follow ETSI EN 302 307-1, "Digital Video
# Broadcasting (DVB); Second generation framing structure, channel coding and
# modulation systems ...", section 5.4 (figures 9 to 12 for the mappings,
# tables 9 and 10 for the ring ratios gamma of 16APSK and 32APSK).

import cmath
import math
from dataclasses import dataclass

QPSK = 0
PSK8 = 1
APSK16 = 2
APSK32 = 3

MODULATION_NAMES = {QPSK: "QPSK", PSK8: "8PSK", APSK16: "16APSK", APSK32: "32APSK"}
BITS_PER_SYMBOL = {QPSK: 2, PSK8: 3, APSK16: 4, APSK32: 5}

# Fixed-point scales at the 8-bit symbol scale (radius 1.0 = 64)
SYMBOL_ONE = 64
RADIUS_FRAC_BITS = 2
RADIUS_ONE = SYMBOL_ONE << RADIUS_FRAC_BITS
RADIUS_WIDTH = 10
SQUARE_ONE = SYMBOL_ONE * SYMBOL_ONE
SQUARE_WIDTH = 16
SQUARE_NONE = (1 << SQUARE_WIDTH) - 1
RADIUS_NONE = (1 << RADIUS_WIDTH) - 1

# MODCOD: (modulation, code rate, gamma1, gamma2)
MODCODS = {
    1: (QPSK, "1/4", None, None),
    2: (QPSK, "1/3", None, None),
    3: (QPSK, "2/5", None, None),
    4: (QPSK, "1/2", None, None),
    5: (QPSK, "3/5", None, None),
    6: (QPSK, "2/3", None, None),
    7: (QPSK, "3/4", None, None),
    8: (QPSK, "4/5", None, None),
    9: (QPSK, "5/6", None, None),
    10: (QPSK, "8/9", None, None),
    11: (QPSK, "9/10", None, None),
    12: (PSK8, "3/5", None, None),
    13: (PSK8, "2/3", None, None),
    14: (PSK8, "3/4", None, None),
    15: (PSK8, "5/6", None, None),
    16: (PSK8, "8/9", None, None),
    17: (PSK8, "9/10", None, None),
    18: (APSK16, "2/3", 3.15, None),
    19: (APSK16, "3/4", 2.85, None),
    20: (APSK16, "4/5", 2.75, None),
    21: (APSK16, "5/6", 2.70, None),
    22: (APSK16, "8/9", 2.60, None),
    23: (APSK16, "9/10", 2.57, None),
    24: (APSK32, "3/4", 2.84, 5.27),
    25: (APSK32, "4/5", 2.72, 4.87),
    26: (APSK32, "5/6", 2.64, 4.64),
    27: (APSK32, "8/9", 2.54, 4.33),
    28: (APSK32, "9/10", 2.53, 4.30),
}

# Bit mapping as (ring, angle in units of pi/12) per symbol value, first bit as MSB
QPSK_MAP = [(0, 3), (0, 21), (0, 9), (0, 15)]
PSK8_MAP = [(0, 3), (0, 0), (0, 12), (0, 15), (0, 6), (0, 21), (0, 9), (0, 18)]
APSK16_MAP = [
    (1, 3), (1, -3), (1, 9), (1, -9),
    (1, 1), (1, -1), (1, 11), (1, -11),
    (1, 5), (1, -5), (1, 7), (1, -7),
    (0, 3), (0, -3), (0, 9), (0, -9),
]
# 32APSK outer ring sits on multiples of pi/8, so its angles are in units of pi/24
APSK32_MAP = [
    (1, 6), (1, 10), (1, -6), (1, -10),
    (1, 18), (1, 14), (1, -18), (1, -14),
    (2, 3), (2, 9), (2, -6), (2, -12),
    (2, 18), (2, 12), (2, -21), (2, -15),
    (1, 2), (0, 6), (1, -2), (0, -6),
    (1, 22), (0, 18), (1, -22), (0, -18),
    (2, 0), (2, 6), (2, -3), (2, -9),
    (2, 21), (2, 15), (2, 24), (2, -18),
]

# Ring layout per modulation: (points, half offset) from the inner ring out.
# Point k of a ring of N points lies at angle (2k + half) * pi / N.
RING_LAYOUT = {
    QPSK: [(4, 1)],
    PSK8: [(8, 0)],
    APSK16: [(4, 1), (12, 1)],
    APSK32: [(4, 1), (12, 1), (16, 0)],
}


@dataclass(frozen=True)
class Constellation:
    modcod: int
    modulation: int
    rate: str
    bits: int
    points: tuple
    radii: tuple
    ring_points: tuple
    ring_half_offset: tuple

    @property
    def rings(self):
        return len(self.radii)

    @property
    def radius_fixed(self):
        return tuple(round(r * RADIUS_ONE) for r in self.radii)

    @property
    def radius_square(self):
        return tuple(round((r * SYMBOL_ONE) ** 2) for r in self.radii)

    @property
    def thresholds(self):
        return tuple((a + b) / 2 for a, b in zip(self.radii, self.radii[1:]))

    @property
    def threshold_fixed(self):
        return tuple(round(t * RADIUS_ONE) for t in self.thresholds)

    @property
    def threshold_square(self):
        return tuple(round((t * SYMBOL_ONE) ** 2) for t in self.thresholds)


def _radii(modulation, gamma1, gamma2):
    if modulation in (QPSK, PSK8):
        return (1.0,)
    if modulation == APSK16:
        inner = math.sqrt(16.0 / (4 + 12 * gamma1 ** 2))
        return (inner, inner * gamma1)
    inner = math.sqrt(32.0 / (4 + 12 * gamma1 ** 2 + 16 * gamma2 ** 2))
    return (inner, inner * gamma1, inner * gamma2)


def _build(modcod):
    modulation, rate, gamma1, gamma2 = MODCODS[modcod]
    radii = _radii(modulation, gamma1, gamma2)
    if modulation == APSK32:
        mapping, unit = APSK32_MAP, math.pi / 24
    else:
        mapping = {QPSK: QPSK_MAP, PSK8: PSK8_MAP, APSK16: APSK16_MAP}[modulation]
        unit = math.pi / 12
    points = tuple(cmath.rect(radii[ring], steps * unit) for ring, steps in mapping)
    layout = RING_LAYOUT[modulation]
    return Constellation(
        modcod=modcod,
        modulation=modulation,
        rate=rate,
        bits=BITS_PER_SYMBOL[modulation],
        points=points,
        radii=radii,
        ring_points=tuple(n for n, _ in layout),
        ring_half_offset=tuple(h for _, h in layout),
    )


TABLE = {modcod: _build(modcod) for modcod in MODCODS}


def constellation(modcod):
    """Constellation of a MODCOD. MODCOD 0 and 29 to 31 give the QPSK entry of MODCOD 1."""
    return TABLE.get(modcod, TABLE[1])


def modulation(modcod):
    return constellation(modcod).modulation


def bits_per_symbol(modcod):
    return constellation(modcod).bits


def points(modcod):
    return constellation(modcod).points


def ring_radii(modcod):
    return constellation(modcod).radii


def ring_radius_fixed(modcod, ring):
    c = constellation(modcod)
    return c.radius_fixed[ring] if ring < c.rings else 0


def ring_radius_square(modcod, ring):
    c = constellation(modcod)
    return c.radius_square[ring] if ring < c.rings else 0


def ring_threshold_fixed(modcod, boundary):
    c = constellation(modcod)
    return c.threshold_fixed[boundary] if boundary < c.rings - 1 else RADIUS_NONE


def ring_threshold_square(modcod, boundary):
    c = constellation(modcod)
    return c.threshold_square[boundary] if boundary < c.rings - 1 else SQUARE_NONE


def ring_of_square(modcod, square):
    """Ring chosen by the slicer for a symbol of squared magnitude `square` (1.0 = 4096)."""
    return sum(1 for b in range(2) if square >= ring_threshold_square(modcod, b))


def check(table):
    """Raise AssertionError if a table breaks normalization, ring layout or point phases."""
    for modcod, c in table.items():
        energy = sum(abs(p) ** 2 for p in c.points) / len(c.points)
        assert abs(energy - 1.0) < 1e-9, (modcod, energy)
        assert len({(round(p.real, 9), round(p.imag, 9)) for p in c.points}) == len(c.points), modcod
        assert sum(c.ring_points) == len(c.points), modcod
        for ring, (count, half) in enumerate(zip(c.ring_points, c.ring_half_offset)):
            on_ring = [p for p in c.points if abs(abs(p) - c.radii[ring]) < 1e-9]
            assert len(on_ring) == count, (modcod, ring)
            for p in on_ring:
                steps = cmath.phase(p) * count / math.pi - half
                assert abs(steps - 2 * round(steps / 2)) < 1e-9, (modcod, ring, p)


check(TABLE)
