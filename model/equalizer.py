"""Radius-directed LMS equalizer."""

from dataclasses import dataclass
from functools import lru_cache

from model import constellation
from model.booth import booth_mult
from model.stream import KIND_DATA, Abort, FrameTag, Sym

FIR_WIDTH = 10
ERROR_WIDTH = 12

TAP_BITS = 18
TAP_ONE = 1 << 16
TAP_SHIFT = TAP_BITS - FIR_WIDTH

Y_LIMIT = 255
OUT_LIMIT = 127
D_LIMIT = 2047
E_LIMIT = 127

# Squared magnitudes in the error path count 1.0 as 512, the ring tables as 4096
SQUARE_SHIFT = 3

# Tag registers hold all zeros after reset
RESET_TAG = FrameTag(0, False, False, False, 0, False, 0, 0)

# The update of a symbol is written at the end of the third slot after its filter slot, so
# the filter of the symbol four places later is the first to use it
UPDATE_SLOT = 3


@lru_cache(maxsize=1 << 18)
def _product(a, b, width):
    return booth_mult(a, b, width)


def reference_tap(taps):
    return (taps - 1) // 2


def lag(taps):
    """Input symbols that must follow a symbol before it is sent."""
    return reference_tap(taps) + 1


def saturate(value, limit):
    return max(-limit, min(limit, value))


def ring_square(tag, kind, magnitude):
    """Squared radius of the nearest ring, 1.0 = 512."""
    modcod = tag.modcod if kind == KIND_DATA else 1
    scaled = magnitude << SQUARE_SHIFT
    ring = sum(1 for boundary in range(2) if scaled >= constellation.ring_threshold_square(modcod, boundary))
    return (constellation.ring_radius_square(modcod, ring) + 4) >> SQUARE_SHIFT


def error_vector(y_i, y_q, tag, kind):
    """e = y (R^2 - |y|^2) at 1.0 = 64, from y at 1.0 = 128."""
    magnitude = (y_i * y_i + y_q * y_q) >> 5
    distance = max(ring_square(tag, kind, magnitude) - magnitude, -D_LIMIT)
    e_i = saturate(_product(y_i << 1, distance, ERROR_WIDTH), E_LIMIT)
    e_q = saturate(_product(y_q << 1, distance, ERROR_WIDTH), E_LIMIT)
    return e_i, e_q


def scale_update(product, mu):
    """Round (product * 16) / 2^mu half up."""
    return (((product << 5) >> mu) + 1) >> 1


def saturate_tap(value):
    return max(-(1 << (TAP_BITS - 1)), min((1 << (TAP_BITS - 1)) - 1, value))


@dataclass
class _Pending:
    token: Sym
    samples: list = None
    y_i: int = 0
    y_q: int = 0
    tag: object = None


class Equalizer:
    def __init__(self, taps=8):
        if not 4 <= taps <= 10:
            raise ValueError("TAPS must be 4 to 10")
        self.taps = taps
        self.reference = reference_tap(taps)
        self.reset()

    def reset(self):
        """Return to the state after rst_n: empty delay line, reference tap at unit gain."""
        self._clear()
        self.incoming_tag = RESET_TAG
        self.out_tag = RESET_TAG

    def _clear(self):
        self.coefficients = [[0, 0] for _ in range(self.taps)]
        self.coefficients[self.reference] = [TAP_ONE, 0]
        self.samples = [(0, 0)] * self.taps
        self.history = []

    def fir(self):
        """Filter output at 1.0 = 128 from the current delay line and taps."""
        total_i = total_q = 0
        for (x_i, x_q), (c_i, c_q) in zip(self.samples, self.coefficients):
            b_i = c_i >> TAP_SHIFT
            b_q = c_q >> TAP_SHIFT
            total_i += _product(x_i, b_i, FIR_WIDTH) - _product(x_q, b_q, FIR_WIDTH)
            total_q += _product(x_i, b_q, FIR_WIDTH) + _product(x_q, b_i, FIR_WIDTH)
        return saturate(total_i, Y_LIMIT), saturate(total_q, Y_LIMIT)

    def step(self, token):
        """Take one token; return the tokens it releases, in order."""
        if isinstance(token, Abort):
            self._clear()
            return [token]

        if token.first:
            self.incoming_tag = token.tag
        self.samples = [(token.i, token.q)] + self.samples[:-1]
        self.history.insert(0, _Pending(token))
        del self.history[self.reference + UPDATE_SLOT + 1:]

        # Filter the symbol at the reference tap
        current = self._at(self.reference)
        if current is not None:
            current.samples = list(self.samples)
            current.y_i, current.y_q = self.fir()

        # Send the symbol one slot behind it
        out = []
        sent = self._at(self.reference + 1)
        if sent is not None:
            if sent.token.first:
                self.out_tag = self.incoming_tag
            sent.tag = self.out_tag
            out.append(self._output(sent))

        # Write the update of the symbol three slots behind that
        updated = self._at(self.reference + UPDATE_SLOT)
        if updated is not None and not updated.tag.eq_freeze:
            self._update(updated)
        return out

    def _at(self, age):
        return self.history[age] if age < len(self.history) else None

    def _output(self, pending):
        token = pending.token
        out_i = saturate((pending.y_i + 1) >> 1, OUT_LIMIT)
        out_q = saturate((pending.y_q + 1) >> 1, OUT_LIMIT)
        return Sym(out_i, out_q, token.kind, first=token.first, last=token.last,
                   scr=token.scr, hbit=token.hbit, tag=pending.tag)

    def _update(self, pending):
        e_i, e_q = error_vector(pending.y_i, pending.y_q, pending.tag, pending.token.kind)
        mu = pending.tag.eq_mu
        for coefficient, (x_i, x_q) in zip(self.coefficients, pending.samples):
            u_i = x_i >> 2
            u_q = x_q >> 2
            real = e_i * u_i + e_q * u_q
            imaginary = e_q * u_i - e_i * u_q
            coefficient[0] = saturate_tap(coefficient[0] + scale_update(real, mu))
            coefficient[1] = saturate_tap(coefficient[1] + scale_update(imaginary, mu))
