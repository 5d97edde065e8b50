"""Frame generator and channel self-tests."""

import cmath
import math
import os
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import channel, constellation, frames, plheader  # noqa: E402
from model.stream import KIND_DATA, KIND_HEADER, KIND_PILOT  # noqa: E402

# PLFRAME lengths in symbols, without and with pilots
# (ETSI EN 302 307-1, section 5.5.3)
FRAME_LENGTHS = {
    ("qpsk", False): (32490, 33282),
    ("8psk", False): (21690, 22194),
    ("16apsk", False): (16290, 16686),
    ("32apsk", False): (13050, 13338),
    ("qpsk", True): (8190, 8370),
    ("8psk", True): (5490, 5598),
    ("16apsk", True): (4140, 4212),
    ("32apsk", True): (3330, 3402),
}
FIRST_MODCOD = {"qpsk": 4, "8psk": 13, "16apsk": 19, "32apsk": 25}

# SOF and PLSC scrambling sequence as printed in ETSI EN 302 307-1, section 5.5.2
SOF_TEXT = "18D2E82"
PLSC_SCRAMBLE_TEXT = "0111 0001 1001 1101 1000 0011 1100 1001 0101 0011 0100 0010 0010 1101 1111 1010"


def header_reference(k):
    return complex(1, 1) / math.sqrt(2) if k % 2 == 0 else complex(-1, 1) / math.sqrt(2)


def decode_header(received):
    """Hard-decision header decode: phase from the SOF, then the nearest PLS codeword."""
    sof = [(int(SOF_TEXT, 16) >> (25 - k)) & 1 for k in range(26)]
    total = sum(received[k] * ((1 - 2 * sof[k]) * header_reference(k)).conjugate() for k in range(26))
    derotate = cmath.exp(-1j * cmath.phase(total))
    soft = []
    for k in range(26, 90):
        value = received[k] * derotate * header_reference(k).conjugate()
        soft.append(value.real)
    best, best_score = None, None
    for index, codeword in enumerate(plheader.plsc_table()):
        score = sum(value * (1 - 2 * bit) for value, bit in zip(soft, codeword))
        if best_score is None or score > best_score:
            best, best_score = index, score
    return best >> 2, bool(best & 2), bool(best & 1)


def test_frame_lengths():
    generator = frames.FrameGenerator(seed=3)
    for (name, short_frame), lengths in FRAME_LENGTHS.items():
        for pilots in (False, True):
            frame = generator.frame(FIRST_MODCOD[name], short_frame, pilots)
            assert frame.length == lengths[int(pilots)], (name, short_frame, pilots, frame.length)
            slots = plheader.SLOTS[name][int(short_frame)]
            assert frame.data_symbols == slots * 90
    dummy = generator.dummy()
    assert dummy.length == 90 + 36 * 90
    assert dummy.data_symbols == 0


def test_pilot_positions():
    generator = frames.FrameGenerator(seed=4)
    for modcod, short_frame in ((4, True), (25, False), (13, True)):
        frame = generator.frame(modcod, short_frame, True)
        slots = frame.data_symbols // 90
        expected = []
        position = 90
        for slot in range(slots):
            position += 90
            if (slot + 1) % 16 == 0 and slot + 1 < slots:
                expected.extend(range(position, position + 36))
                position += 36
        found = [k for k, kind in enumerate(frame.kinds) if kind == KIND_PILOT]
        assert found == expected, (modcod, short_frame)
        for k in found:
            sent = plheader.descramble(frame.symbols[k], frame.rotations[k])
            assert abs(sent - frames.PILOT_SYMBOL) < 1e-12


def test_no_pilots_without_flag():
    frame = frames.FrameGenerator(seed=5).frame(18, True, False)
    assert frame.kinds.count(KIND_PILOT) == 0
    assert frame.kinds.count(KIND_HEADER) == 90
    assert frame.kinds.count(KIND_DATA) == 45 * 90


def test_sof_and_plsc_constants():
    assert plheader.SOF_WORD == int(SOF_TEXT, 16)
    bits = [int(c) for c in PLSC_SCRAMBLE_TEXT.replace(" ", "")]
    assert plheader.PLSC_SCRAMBLE_BITS == bits
    frame = frames.FrameGenerator(seed=6).frame(7, False, True)
    for k in range(26):
        bit = (int(SOF_TEXT, 16) >> (25 - k)) & 1
        expected = (1 - 2 * bit) * header_reference(k)
        assert abs(frame.symbols[k] - expected) < 1e-12, k


def test_dummy_header_is_scrambling_sequence():
    # MODCOD 0 with TYPE 0 encodes to the zero word, so the PLSC sent is the scrambling sequence itself
    header = frames.FrameGenerator(seed=18).dummy().symbols[:90]
    bits = [int(c) for c in PLSC_SCRAMBLE_TEXT.replace(" ", "")]
    for k in range(26, 90):
        expected = (1 - 2 * bits[k - 26]) * header_reference(k)
        assert abs(header[k] - expected) < 1e-12, k


def test_scrambling_first_values():
    # x(0) = 1, x(1..17) = 0 and y(0..17) = 1 give z(0) = 0, z(1..17) = 1 for code 0
    rotations = plheader.GoldScrambler().sequence(18)
    i_branch = [rotation & 1 for rotation in rotations]
    assert i_branch == [0] + [1] * 17, i_branch


def test_scrambling_against_definition():
    for code in (0, 1234):
        generator = frames.FrameGenerator(seed=7, code=code)
        frame = generator.frame(25, True, True)
        expected = plheader.reference_rotations(code, frame.length - 90)
        assert frame.rotations[90:] == expected, code
        assert all(rotation == 0 for rotation in frame.rotations[:90])


def test_scrambling_restarts_every_frame():
    plan = [(13, True, False), (0, False, False), (19, True, True)]
    stream = frames.build_stream(plan, seed=8)
    reference = plheader.GoldScrambler().sequence(6000)
    for frame in stream:
        payload = frame.rotations[90:]
        assert payload == reference[:len(payload)]


def test_data_points_and_rotation():
    frame = frames.FrameGenerator(seed=9).frame(27, True, True)
    points = frame.data_points()
    data = [k for k, kind in enumerate(frame.kinds) if kind == KIND_DATA]
    assert len(points) == len(data)
    for k, point in zip(data, points):
        assert abs(frame.symbols[k] - point * (1j ** frame.rotations[k])) < 1e-12
    energy = sum(abs(point) ** 2 for point in points) / len(points)
    assert abs(energy - 1.0) < 0.05, energy
    assert set(frame.labels) == set(range(32))


def test_header_decodes_clean():
    generator = frames.FrameGenerator(seed=10)
    for modcod in (1, 4, 11, 12, 17, 18, 23, 24, 28):
        for short_frame in (False, True):
            for pilots in (False, True):
                frame = generator.frame(modcod, short_frame, pilots)
                assert decode_header(frame.symbols[:90]) == (modcod, short_frame, pilots)
    assert decode_header(generator.dummy().symbols[:90]) == (0, False, False)


def test_header_decodes_through_channel():
    plan = [(25, True, False), (0, False, False), (6, True, True), (21, True, True)]
    stream = frames.build_stream(plan, seed=11)
    link = channel.Channel(taps=(1.0, 0.08 - 0.05j), frequency=2e-5, phase_deg=100.0,
                           phase_noise_deg=0.05, snr_db=12.0, seed=12)
    samples = channel.apply(link, frames.concatenate(stream))
    words = channel.quantize(samples)
    start = 0
    for frame, row in zip(stream, plan):
        header = [complex(i, q) / 256.0 for i, q in words[start:start + 90]]
        decoded = decode_header(header)
        assert decoded == (row[0], bool(row[1]), bool(row[2])), (decoded, row)
        start += frame.length


def test_quantizer():
    assert channel.quantize_value(1.0) == 256
    assert channel.quantize_value(-1.0) == -256
    assert channel.quantize_value(2.5) == 511
    assert channel.quantize_value(-2.5) == -512
    assert channel.quantize_value(0.5 / 256) == 1
    assert channel.input_word(-1, 1) == 0xFFC01
    assert channel.input_word(-512, 511) == 0x801FF


def test_channel_identity_and_seed():
    stream = frames.concatenate(frames.build_stream([(19, True, False)], seed=13))
    clean = channel.apply(channel.Channel(), stream)
    assert all(abs(a - b) < 1e-12 for a, b in zip(clean, stream))
    noisy = channel.Channel(snr_db=20.0, phase_noise_deg=0.1, seed=14)
    first = channel.apply(noisy, stream)
    assert first == channel.apply(noisy, stream)
    assert first != channel.apply(channel.Channel(snr_db=20.0, phase_noise_deg=0.1, seed=15), stream)


def test_channel_levels():
    stream = frames.concatenate(frames.build_stream([(4, True, False)], seed=16))
    link = channel.Channel(gain=0.9, snr_db=15.0, seed=17)
    samples = channel.apply(link, stream)
    noise = [a - 0.9 * b for a, b in zip(samples, stream)]
    measured = 10 * math.log10(0.81 / (sum(abs(n) ** 2 for n in noise) / len(noise)))
    assert abs(measured - 15.0) < 0.3, measured

    # Carrier offset shows as a phase ramp of 2 pi f per symbol
    ramp = channel.apply(channel.Channel(frequency=1e-3), stream)
    step = cmath.phase(ramp[1001] / stream[1001]) - cmath.phase(ramp[1000] / stream[1000])
    assert abs(step - 2 * math.pi * 1e-3) < 1e-9


def test_echo_taps():
    symbols = [0j] * 5 + [1 + 0j] + [0j] * 5
    out = channel.apply(channel.Channel(taps=(0.2j, 1.0, -0.1), main_tap=1), symbols)
    assert abs(out[4] - 0.2j) < 1e-12 and abs(out[5] - 1.0) < 1e-12 and abs(out[6] + 0.1) < 1e-12


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
