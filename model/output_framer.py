"""Output FIFO write side and framer: frame-complete AXI4-Stream words."""

from dataclasses import dataclass

from model.stream import Abort, Sym

# Slots per frame, normal and short, by constellation
SLOTS = {
    "qpsk": (360, 90),
    "8psk": (240, 60),
    "16apsk": (180, 45),
    "32apsk": (144, 36),
}


def constellation(modcod):
    if modcod >= 24:
        return "32apsk"
    if modcod >= 18:
        return "16apsk"
    if modcod >= 12:
        return "8psk"
    return "qpsk"


def frame_length(modcod, short_frame):
    """Data symbols per frame, slots x 90."""
    normal, short = SLOTS[constellation(modcod)]
    return 90 * (short if short_frame else normal)


@dataclass(frozen=True)
class StreamWord:
    tdata: int
    tuser: int
    tlast: bool

    @property
    def first(self):
        return bool(self.tuser & 1)

    @property
    def error(self):
        return bool(self.tuser >> 8 & 1)


@dataclass
class Flush:
    """The write side was reset: the read side flushes and the frame in flight is completed."""


def pack_data(i, q):
    return ((q & 0xFF) << 8) | (i & 0xFF)


def pack_user(first, modcod, pilots, short_frame, error):
    return int(first) | (modcod << 1) | (int(pilots) << 6) | (int(short_frame) << 7) | (int(error) << 8)


class OutputFramer:
    """Turns carrier_loop output tokens into the words sent on m_axis.

    Every frame that has started is sent to its full length. An abort marker, a flush or the
    first symbol of a new frame inside a frame completes it with erasures (tdata 0, error bit
    set). Symbols outside a frame are dropped. Output FIFO overflow is not modelled, because it
    depends on when the decoder takes the words.
    """

    def __init__(self):
        self.remaining = 0
        self.modcod = 0
        self.pilots = False
        self.short_frame = False
        self.frames_sent = 0
        self.frames_erased = 0

    @property
    def in_frame(self):
        return self.remaining > 0

    def _word(self, data, first, error):
        self.remaining -= 1
        last = self.remaining == 0
        if last:
            self.frames_sent += 1
            self.frames_erased += int(error)
        user = pack_user(first, self.modcod, self.pilots, self.short_frame, error)
        return StreamWord(data, user, last)

    def _erase(self):
        words = []
        while self.in_frame:
            words.append(self._word(0, False, True))
        return words

    def push(self, token):
        """Takes one token and returns the words it releases, in order."""
        if isinstance(token, (Abort, Flush)):
            return self._erase()
        if not isinstance(token, Sym):
            raise TypeError(f"unexpected token {token!r}")
        words = []
        if token.first:
            words = self._erase()
            tag = token.tag
            self.remaining = frame_length(tag.modcod, tag.short_frame)
            self.modcod = tag.modcod
            self.pilots = tag.pilots
            self.short_frame = tag.short_frame
            words.append(self._word(pack_data(token.i, token.q), True, False))
        elif self.in_frame:
            words.append(self._word(pack_data(token.i, token.q), False, False))
        return words

    def run(self, tokens):
        words = []
        for token in tokens:
            words.extend(self.push(token))
        return words
