"""Receive chain model."""

import functools
import importlib
import math
from dataclasses import dataclass

from model import constellation, frame_sync, plheader
from model.frame_sync import InWord
from model.stream import Abort

# Register map (byte addresses) and reset values
EQ_CONFIG = 0x010
LOOP_CONFIG = 0x014
SYNC_CONFIG = 0x018
SCRAMBLE_X0 = 0x01C
SCRAMBLE_X1 = 0x020

# Equalizer length, equal to the TAPS parameter of the top module
EQUALIZER_TAPS = 4

UNITS = (
    ("model.frame_sync", "FrameSync", {}),
    ("model.equalizer", "Equalizer", {"taps": EQUALIZER_TAPS}),
    ("model.pilot_phase", "PilotPhase", {}),
    ("model.carrier_loop", "CarrierLoop", {}),
    ("model.output_framer", "OutputFramer", {}),
)


def register_defaults():
    return {
        EQ_CONFIG: 6,
        LOOP_CONFIG: (9 << 8) | 4,
        SYNC_CONFIG: frame_sync.DEFAULT_THRESHOLD,
        SCRAMBLE_X0: plheader.X_RESET,
        SCRAMBLE_X1: plheader.x_state_q(0),
    }


def settings_from_registers(registers):
    """Frame sync settings held by the control registers."""
    eq_config = registers[EQ_CONFIG]
    loop_config = registers[LOOP_CONFIG]
    return {
        "eq_mu": eq_config & 0xF,
        "eq_freeze": bool((eq_config >> 8) & 1),
        "loop_kp": loop_config & 0xF,
        "loop_ki": (loop_config >> 8) & 0xF,
        "sync_threshold": registers[SYNC_CONFIG] & 0xFFF,
        "scramble_x0": registers[SCRAMBLE_X0] & 0x3FFFF,
        "scramble_x1": registers[SCRAMBLE_X1] & 0x3FFFF,
    }


def load_units():
    """Constructors of the unit models in chain order; fails if one is missing."""
    constructors = []
    for module_name, class_name, parameters in UNITS:
        try:
            module = importlib.import_module(module_name)
        except ModuleNotFoundError as error:
            raise RuntimeError(f"unit model {module_name} is missing") from error
        constructors.append(functools.partial(getattr(module, class_name), **parameters))
    return constructors


@dataclass
class OutputWord:
    tdata: int
    tuser: int
    tlast: bool

    @property
    def word(self):
        """26-bit {tlast, tuser[8:0], tdata[15:0]}."""
        return (int(self.tlast) << 25) | ((self.tuser & 0x1FF) << 16) | (self.tdata & 0xFFFF)

    @property
    def i(self):
        value = self.tdata & 0xFF
        return value - 256 if value & 0x80 else value

    @property
    def q(self):
        value = (self.tdata >> 8) & 0xFF
        return value - 256 if value & 0x80 else value


def output_word(token):
    """Framer output as an OutputWord."""
    return OutputWord(token.tdata, token.tuser, bool(token.tlast))


class Receiver:
    """FrameSync, Equalizer, PilotPhase, CarrierLoop and the output framer in a row."""

    def __init__(self, registers=None, units=None):
        self.constructors = units if units is not None else load_units()
        self.registers = register_defaults()
        if registers:
            self.registers.update(registers)
        self.reset()

    def reset(self):
        """Reset the core: new unit instances, register values kept."""
        self.units = [constructor() for constructor in self.constructors]
        self.frame_sync = self.units[0]
        self.frame_sync.settings(**settings_from_registers(self.registers))
        # Use push where a model has no step (the output framer)
        self.steps = [getattr(unit, "step", None) or unit.push for unit in self.units]

    def write(self, address, data):
        if address not in self.registers:
            raise KeyError(f"register 0x{address:03X} is not a setting")
        self.registers[address] = data
        self.frame_sync.settings(**settings_from_registers(self.registers))

    def step(self, token):
        """Pass one input token down the chain; returns the output words it releases."""
        tokens = [token]
        for step in self.steps:
            released = []
            for item in tokens:
                released.extend(step(item))
            tokens = released
            if not tokens:
                return []
        return [output_word(item) for item in tokens if not isinstance(item, Abort)]

    def symbol(self, i, q, gap=False):
        return self.step(InWord(i, q, gap))


def nearest_label(modcod, i, q):
    """Bit label of the constellation point nearest to an output symbol (1.0 = 64)."""
    value = complex(i, q) / 64.0
    points = constellation.points(modcod)
    return min(range(len(points)), key=lambda label: abs(points[label] - value))


def error_vector_magnitude(frames, words):
    """Output EVM in dB against the sent data symbols."""
    error = 0.0
    count = 0
    position = 0
    for frame in frames:
        if frame.dummy:
            continue
        for point, word in zip(frame.data_points(), words[position:position + frame.data_symbols]):
            error += abs(complex(word.i, word.q) / 64.0 - point) ** 2
            count += 1
        position += frame.data_symbols
    return 10.0 * math.log10(error / count)


def symbol_errors(frames, words):
    """Decision errors of output words against the sent labels, per data frame."""
    errors = []
    position = 0
    for frame in frames:
        if frame.dummy:
            continue
        count = 0
        for label, word in zip(frame.labels, words[position:position + frame.data_symbols]):
            if nearest_label(frame.modcod, word.i, word.q) != label:
                count += 1
        errors.append(count)
        position += frame.data_symbols
    return errors
