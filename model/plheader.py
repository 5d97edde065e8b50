"""PL header and PL scrambling tables."""

import math

# Start of frame, 26 bits, first transmitted bit is the MSB
# (ETSI EN 302 307-1, section 5.5.2.1)
SOF_WORD = 0x18D2E82
SOF_BITS = [(SOF_WORD >> (25 - k)) & 1 for k in range(26)]

# Generator rows of the (32,6) first-order Reed-Muller code, first code bit
# in the MSB; row 0 multiplies the MODCOD MSB, row 5 the frame size bit
# (ETSI EN 302 307-1, section 5.5.2.4)
RM_ROWS = (0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)

# PLSC scrambling sequence, first bit in the MSB
# (ETSI EN 302 307-1, section 5.5.2.4)
PLSC_SCRAMBLE = 0x719D83C953422DFA
PLSC_SCRAMBLE_BITS = [(PLSC_SCRAMBLE >> (63 - k)) & 1 for k in range(64)]

HEADER_LENGTH = 90
SLOT_LENGTH = 90
PILOT_BLOCK_LENGTH = 36
PILOT_PERIOD_SLOTS = 16
DUMMY_SLOTS = 36

# Gold code period and the offset of the Q branch
# (ETSI EN 302 307-1, section 5.5.4)
GOLD_PERIOD = (1 << 18) - 1
GOLD_Q_OFFSET = 131072
X_RESET = 0x00001
Y_RESET = 0x3FFFF

# Slots per frame by modulation, normal and short frames
SLOTS = {"qpsk": (360, 90), "8psk": (240, 60), "16apsk": (180, 45), "32apsk": (144, 36)}


def plsc_index(modcod, short_frame, pilots):
    """7-bit PLS code input: MODCOD, then TYPE (frame size, pilots)."""
    return ((modcod & 31) << 2) | (int(bool(short_frame)) << 1) | int(bool(pilots))


def plsc_codeword(index):
    """Unscrambled 64-bit PLS codeword as a list of bits, first sent first."""
    word = 0
    for row in range(6):
        if (index >> (6 - row)) & 1:
            word ^= RM_ROWS[row]
    pilot_bit = index & 1
    bits = []
    for k in range(32):
        bit = (word >> (31 - k)) & 1
        bits.append(bit)
        bits.append(bit ^ pilot_bit)
    return bits


def plsc_bits(modcod, short_frame, pilots):
    """Scrambled PLS code bits as transmitted."""
    code = plsc_codeword(plsc_index(modcod, short_frame, pilots))
    return [bit ^ scramble for bit, scramble in zip(code, PLSC_SCRAMBLE_BITS)]


def plsc_table():
    """All 128 scrambled codewords, indexed by the 7-bit PLS code input."""
    table = []
    for index in range(128):
        code = plsc_codeword(index)
        table.append([bit ^ scramble for bit, scramble in zip(code, PLSC_SCRAMBLE_BITS)])
    return table


def header_bits(modcod, short_frame, pilots):
    """The 90 transmitted header bits: SOF, then the scrambled PLS code."""
    return SOF_BITS + plsc_bits(modcod, short_frame, pilots)


def pi2bpsk(bit, position):
    """pi/2-BPSK header symbol of radius 1 (ETSI EN 302 307-1, section 5.5.2)."""
    sign = 1 - 2 * bit
    scale = sign / math.sqrt(2.0)
    if position % 2 == 0:
        return complex(scale, scale)
    return complex(-scale, scale)


def header_symbols(modcod, short_frame, pilots):
    """The 90 header symbols as complex values of radius 1."""
    return [pi2bpsk(bit, k) for k, bit in enumerate(header_bits(modcod, short_frame, pilots))]


def modulation(modcod):
    """Constellation name for a MODCOD, None for dummy and reserved values."""
    if 1 <= modcod <= 11:
        return "qpsk"
    if 12 <= modcod <= 17:
        return "8psk"
    if 18 <= modcod <= 23:
        return "16apsk"
    if 24 <= modcod <= 28:
        return "32apsk"
    return None


def slot_count(modcod, short_frame):
    """Slots in the frame after the header; 0 for reserved MODCOD values."""
    if modcod == 0:
        return DUMMY_SLOTS
    name = modulation(modcod)
    if name is None:
        return 0
    return SLOTS[name][1 if short_frame else 0]


def pilot_blocks(slots, pilots):
    """Pilot blocks in a frame: one after every 16 slots except the last."""
    if not pilots or slots == 0:
        return 0
    return (slots - 1) // PILOT_PERIOD_SLOTS


def payload_length(modcod, short_frame, pilots):
    """Symbols after the header: data slots and pilot blocks."""
    slots = slot_count(modcod, short_frame)
    use_pilots = pilots and modcod != 0
    return slots * SLOT_LENGTH + pilot_blocks(slots, use_pilots) * PILOT_BLOCK_LENGTH


def payload_kinds(modcod, short_frame, pilots):
    """Kind of each symbol after the header: 'data' or 'pilot'."""
    slots = slot_count(modcod, short_frame)
    use_pilots = pilots and modcod != 0
    kinds = []
    for slot in range(slots):
        kinds.extend(["data"] * SLOT_LENGTH)
        if use_pilots and (slot + 1) % PILOT_PERIOD_SLOTS == 0 and slot + 1 < slots:
            kinds.extend(["pilot"] * PILOT_BLOCK_LENGTH)
    return kinds


# Gold sequence registers. Bit j of a state holds x(k+j) (or y(k+j)) at step
# k, so bit 0 is the output and the feedback enters at bit 17
# (ETSI EN 302 307-1, section 5.5.4).
def x_next(state):
    feedback = (state ^ (state >> 7)) & 1
    return (state >> 1) | (feedback << 17)


def y_next(state):
    feedback = (state ^ (state >> 5) ^ (state >> 7) ^ (state >> 10)) & 1
    return (state >> 1) | (feedback << 17)


def _advance(step, state, count):
    for _ in range(count % GOLD_PERIOD):
        state = step(state)
    return state


def x_state(code):
    """x register state for Gold code number `code` (SCRAMBLE_X0)."""
    return _advance(x_next, X_RESET, code)


def x_state_q(code):
    """x register state for code + 131072, the Q branch (SCRAMBLE_X1)."""
    return _advance(x_next, X_RESET, code + GOLD_Q_OFFSET)


_Y_Q_STATE = None


def y_state_q():
    """y register state at step 131072, the constant start of the Q branch."""
    global _Y_Q_STATE
    if _Y_Q_STATE is None:
        _Y_Q_STATE = _advance(y_next, Y_RESET, GOLD_Q_OFFSET)
    return _Y_Q_STATE


def scramble_registers(code):
    """(SCRAMBLE_X0, SCRAMBLE_X1) register values for a Gold code number."""
    return x_state(code), x_state_q(code)


class GoldScrambler:
    """PL scrambling rotations R(i), i = 0 at the first symbol after a header."""

    def __init__(self, x0=X_RESET, x1=None):
        self.x0 = x0
        self.x1 = x_state_q(0) if x1 is None else x1
        self.restart()

    def restart(self):
        self.xi = self.x0
        self.yi = Y_RESET
        self.xq = self.x1
        self.yq = y_state_q()

    def next(self):
        z_i = (self.xi ^ self.yi) & 1
        z_q = (self.xq ^ self.yq) & 1
        self.xi = x_next(self.xi)
        self.yi = y_next(self.yi)
        self.xq = x_next(self.xq)
        self.yq = y_next(self.yq)
        return 2 * z_q + z_i

    def sequence(self, length):
        self.restart()
        return [self.next() for _ in range(length)]


def scramble(symbol, rotation):
    """Apply a PL scrambling rotation: received = sent * j^R."""
    return symbol * (1j ** rotation)


def descramble(symbol, rotation):
    return symbol * ((-1j) ** rotation)


def reference_rotations(code, length):
    """R(i) straight from the definition z_n(i) = x((i+n) mod M) + y(i)."""
    period = GOLD_PERIOD
    total = length + GOLD_Q_OFFSET + 1
    x = [0] * (total + code % period + 18)
    y = [0] * (total + 18)
    x[0] = 1
    for k in range(18):
        y[k] = 1
    for k in range(len(x) - 18):
        x[k + 18] = x[k + 7] ^ x[k]
    for k in range(len(y) - 18):
        y[k + 18] = y[k + 10] ^ y[k + 7] ^ y[k + 5] ^ y[k]

    def z(i):
        return x[(i + code) % period] ^ y[i]

    return [2 * z((i + GOLD_Q_OFFSET) % period) + z(i) for i in range(length)]
