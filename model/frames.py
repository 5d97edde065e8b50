"""DVB-S2 physical-layer frame generator."""

# Framing follows ETSI EN 302 307-1, "Digital Video Broadcasting (DVB); Second
# generation framing structure, channel coding and modulation systems for
# Broadcasting, Interactive Services, News Gathering and other broadband
# satellite applications", section 5.5: dummy frames (5.5.1), PLHEADER
# (5.5.2), pilot insertion (5.5.3) and PL scrambling (5.5.4). Data symbols use
# the bit mapping of section 5.4.

import math
import random
from dataclasses import dataclass, field

from model import constellation, plheader
from model.stream import KIND_DATA, KIND_HEADER, KIND_PILOT

PILOT_SYMBOL = complex(1.0, 1.0) / math.sqrt(2.0)


@dataclass
class Frame:
    modcod: int
    short_frame: bool
    pilots: bool
    dummy: bool
    symbols: list = field(default_factory=list)
    kinds: list = field(default_factory=list)
    rotations: list = field(default_factory=list)
    labels: list = field(default_factory=list)

    @property
    def length(self):
        return len(self.symbols)

    @property
    def data_symbols(self):
        return len(self.labels)

    def data_points(self):
        """Transmitted data symbols before scrambling, in output order."""
        table = constellation.points(self.modcod)
        return [table[label] for label in self.labels]


class FrameGenerator:
    """Frames with random payload, PL scrambling with Gold code `code`."""

    def __init__(self, seed, code=0):
        self.random = random.Random(seed)
        self.code = code
        x0, x1 = plheader.scramble_registers(code)
        self.scrambler = plheader.GoldScrambler(x0, x1)
        self.rotations = None

    def _scramble_sequence(self, length):
        # Cache the longest sequence needed so far, since every frame restarts it
        if self.rotations is None or len(self.rotations) < length:
            self.rotations = self.scrambler.sequence(length)
        return self.rotations[:length]

    def frame(self, modcod, short_frame, pilots):
        if plheader.modulation(modcod) is None:
            raise ValueError(f"MODCOD {modcod} carries no data frame")
        frame = Frame(modcod, bool(short_frame), bool(pilots), False)
        bits = constellation.bits_per_symbol(modcod)
        table = constellation.points(modcod)

        # Header
        self._add_header(frame)

        # Payload: data slots and pilot blocks
        kinds = plheader.payload_kinds(modcod, short_frame, pilots)
        rotations = self._scramble_sequence(len(kinds))
        for kind, rotation in zip(kinds, rotations):
            if kind == "data":
                label = self.random.getrandbits(bits)
                frame.labels.append(label)
                self._add(frame, table[label], KIND_DATA, rotation)
            else:
                self._add(frame, PILOT_SYMBOL, KIND_PILOT, rotation)
        return frame

    def dummy(self):
        """Dummy frame: header with MODCOD 0, then 36 slots of unmodulated carrier."""
        frame = Frame(0, False, False, True)
        self._add_header(frame)
        length = plheader.payload_length(0, False, False)
        for rotation in self._scramble_sequence(length):
            self._add(frame, PILOT_SYMBOL, KIND_PILOT, rotation)
        return frame

    def _add_header(self, frame):
        header = plheader.header_symbols(frame.modcod, frame.short_frame, frame.pilots)
        for symbol in header:
            self._add(frame, symbol, KIND_HEADER, 0)

    @staticmethod
    def _add(frame, symbol, kind, rotation):
        frame.symbols.append(plheader.scramble(symbol, rotation))
        frame.kinds.append(kind)
        frame.rotations.append(rotation)


def build_stream(plan, seed, code=0):
    """Frames for a plan of (modcod, short_frame, pilots) rows; MODCOD 0 is a dummy frame."""
    generator = FrameGenerator(seed, code)
    frames = []
    for modcod, short_frame, pilots in plan:
        if modcod == 0:
            frames.append(generator.dummy())
        else:
            frames.append(generator.frame(modcod, short_frame, pilots))
    return frames


def frame_starts(frames):
    starts = []
    position = 0
    for frame in frames:
        starts.append(position)
        position += frame.length
    return starts


def concatenate(frames):
    symbols = []
    for frame in frames:
        symbols.extend(frame.symbols)
    return symbols
