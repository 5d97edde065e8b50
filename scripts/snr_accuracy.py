#!/usr/bin/env python3
# Signal-to-noise estimate accuracy tables

import argparse
import functools
import math
import multiprocessing
import os
import random
import statistics
import sys
import time
from dataclasses import dataclass, replace

import numpy as np

MODULATIONS = (("QPSK", 4), ("8PSK", 13), ("16APSK", 19), ("32APSK", 25))
LEVELS = tuple(2.5 * step for step in range(9))
OFFSETS = (0.0, 0.002)
TARGET_DB = 0.5
TARGET_TOP = 15.0
WINDOW_HEADERS = 64
SPREAD_LEVEL = 0.0
SPREAD_WINDOWS = 6
CEILING_MODULATIONS = ("QPSK", "32APSK")
CEILING_LEVELS = (25.0, 30.0, 40.0)
LOSS_MUS = (5, 6, 7, None)
LOSS_LEVELS = (0.0, 10.0, 20.0)
LOSS_FRAMES = 32
RESET_MU = 6

# Frames before the clear, so that the equalizer has converged from its reset taps
WARMUP_FRAMES = 6
SLOT = 90

# Filled by load_model() in every process
model = None


def load_model(source):
    """Import the reference model from a source folder with the estimate's patch applied."""
    global model
    sys.path.insert(0, os.path.abspath(source))
    from model import booth, channel, equalizer, frames, gen_cases, pilot_phase, receiver, snr_estimate
    from model import frame_sync, stream
    model = argparse.Namespace(booth=booth, channel=channel, equalizer=equalizer, frames=frames,
                               gen_cases=gen_cases, pilot_phase=pilot_phase, receiver=receiver,
                               snr_estimate=snr_estimate, stream=stream, frame_sync=frame_sync)
    install_product_tables()


def install_product_tables():
    """Replace the equalizer's cached Booth products with full tables of the same function.

    The equalizer's cache misses often on long runs. The tables are made by booth_mult itself and
    checked against it on random operands, so every product stays bit for bit the model's.
    """
    booth = model.booth
    grid_a, grid_b = np.meshgrid(np.arange(-512, 512), np.arange(-512, 512), indexing="ij")
    fir = booth.booth_mult(grid_a, grid_b, 10).ravel().tolist()
    grid_a, grid_b = np.meshgrid(np.arange(-512, 512), np.arange(-2048, 2048), indexing="ij")
    error = booth.booth_mult(grid_a, grid_b, 12).ravel().tolist()

    def product(a, b, width):
        if width == 10 and -512 <= a < 512 and -512 <= b < 512:
            return fir[((a + 512) << 10) | (b + 512)]
        if width == 12 and -512 <= a < 512 and -2048 <= b < 2048:
            return error[((a + 512) << 12) | (b + 2048)]
        return booth.booth_mult(a, b, width)

    # Check the tables against the function
    generator = random.Random(12)
    for _ in range(5000):
        a, b = generator.randrange(-512, 512), generator.randrange(-512, 512)
        assert product(a, b, 10) == booth.booth_mult(a, b, 10)
        b = generator.randrange(-2048, 2048)
        assert product(a, b, 12) == booth.booth_mult(a, b, 12)
    model.equalizer._product = product


class Sink:
    """End of the chain after pilot_phase: the estimate needs nothing downstream."""

    def step(self, token):
        return []


def probe_class():
    Receiver = model.receiver.Receiver
    KIND_DATA = model.stream.KIND_DATA
    KIND_HEADER = model.stream.KIND_HEADER
    Abort = model.stream.Abort
    descramble = model.pilot_phase.descramble
    delay = model.frame_sync.DELAY

    class Probe(Receiver):
        """Receiver up to pilot_phase that also keeps the descrambled data symbols of each frame."""

        def reset(self):
            super().reset()
            self.data = []
            self.header_frames = {}
            self.frame_starts = []

        def step(self, token):
            """Also note the input line of every frame start that the synchronizer sends on."""
            before = len(self.frame_sync.emitted)
            out = super().step(token)
            if len(self.frame_sync.emitted) > before:
                start = self.frame_sync.symbols_in - 1 - delay
                assert start & 0xFFFF == self.frame_sync.emitted[-1][0]
                self.frame_starts.append(start)
            return out

        def _watch_headers(self, item):
            super()._watch_headers(item)
            if isinstance(item, Abort):
                return
            if item.kind == KIND_HEADER and item.first:
                self.data.append([])
            elif item.kind == KIND_DATA and self.data:
                self.data[-1].append(descramble(item.i, item.q, item.scr))

        def _snr_event(self, kind, header=None, window=None):
            super()._snr_event(kind, header, window)
            if kind == "header":
                self.header_frames[header.number] = len(self.data) - 1

    return Probe


def chain():
    return [model.frame_sync.FrameSync, functools.partial(model.equalizer.Equalizer, taps=model.receiver.EQUALIZER_TAPS),
            model.pilot_phase.PilotPhase, Sink]


@dataclass(frozen=True)
class Point:
    modulation: str
    pilots: bool
    offset: float
    level: float
    seed: int
    mu: int | None = RESET_MU
    windows: int = 1
    frames: int = 0
    role: str = "table"


@dataclass
class Measure:
    """Sums of the data symbols' fit against the sent points, per 90-symbol slot."""
    signal: float = 0.0
    error: float = 0.0
    symbols: int = 0
    freedom: int = 0

    def add(self, received, sent, offset):
        """Fit one complex gain per slot after the channel's own rotation is taken out.

        The fit takes one complex degree of freedom per slot, so the error is divided by 89 per slot
        and the fitted signal loses the part of the error the gain takes.
        """
        count = len(sent) // SLOT * SLOT
        received = np.asarray(received[:count], dtype=float)
        points = np.asarray(sent[:count]).reshape(-1, SLOT)
        values = (received[:, 0] + 1j * received[:, 1]).reshape(-1, SLOT) / 64.0
        values = values * np.exp(-2j * math.pi * offset * np.arange(SLOT))
        energy = np.sum(np.abs(points) ** 2, axis=1)
        gain = np.sum(values * np.conj(points), axis=1) / energy
        error = np.sum(np.abs(values - gain[:, None] * points) ** 2, axis=1)
        self.signal += float(np.sum(np.abs(gain) ** 2 * energy - error / (SLOT - 1)))
        self.error += float(np.sum(error))
        self.symbols += count
        self.freedom += count - points.shape[0]

    @property
    def db(self):
        return 10.0 * math.log10((self.signal / self.symbols) / (self.error / self.freedom))


def run_point(point):
    """Windows of the estimate after the warm-up, and the Es/N0 of the same frames' data symbols."""
    started = time.time()
    frames = model.frames
    channel = model.channel
    receiver_module = model.receiver
    modcod = dict(MODULATIONS)[point.modulation]
    headers = point.frames or point.windows * WINDOW_HEADERS
    # Leave room for headers that the frame synchronizer misses at low Es/N0
    room = 3 if point.level < 5.0 else 1.5
    plan = [(modcod, True, point.pilots)] * (int((WARMUP_FRAMES + headers) * room) + 4)
    stream = frames.build_stream(plan, point.seed)
    link = replace(model.gen_cases.MILD, frequency=point.offset, snr_db=point.level, seed=point.seed + 1)
    words = channel.quantize(channel.apply(link, frames.concatenate(stream)))
    starts = frames.frame_starts(stream)

    receiver = probe_class()(units=chain())
    eq_config = RESET_MU | 0x100 if point.mu is None else point.mu
    receiver.write(receiver_module.EQ_CONFIG, eq_config)
    receiver.write(receiver_module.SNR_CONFIG, model.snr_estimate.DEFAULT_WINDOW)

    # Run to the end of the last frame needed, clearing the estimate after the warm-up
    cleared = False
    last_header = WARMUP_FRAMES + headers - 1
    for i, q in words:
        receiver.symbol(i, q)
        if not cleared and receiver.snr.headers >= WARMUP_FRAMES:
            receiver.clear_snr()
            cleared = True
        if receiver.snr.headers > last_header and len(receiver.data) > receiver.header_frames[last_header] + 1:
            break
    else:
        raise RuntimeError(f"{point}: the stream ended before header {last_header} and its data")
    windows = [event.window for event in receiver.snr_events if event.kind == "window"]
    # At low Es/N0 the synchronizer can also start a frame where none begins, or decode a header wrongly
    first_lines = {start: number for number, start in enumerate(starts)}
    found = [first_lines.get(start) for start in receiver.frame_starts]
    false_headers = set()

    # Reference over the data of the frames whose headers a window took
    def reference(first, last):
        measure = Measure()
        for number in range(first, last + 1):
            index = receiver.header_frames[number]
            frame = stream[found[index]] if found[index] is not None else None
            data = receiver.data[index]
            if frame is None or len(data) != frame.data_symbols:
                false_headers.add(number)
                continue
            measure.add(data, frame.data_points(), point.offset)
        return measure.db

    result = {"point": point, "seconds": time.time() - started, "dropped": receiver.snr.dropped,
              "found": sum(1 for number in found if number is not None), "passed": sum(1 for start in starts if start < receiver.tokens),
              "estimates": [], "references": []}
    if point.frames:
        result["references"].append(reference(WARMUP_FRAMES, last_header))
    for window in windows:
        result["estimates"].append(window.es_n0_db)
        result["references"].append(reference(window.first_header, window.last_header))
    result["false"] = len(false_headers)
    if not point.frames and len(windows) != point.windows:
        raise RuntimeError(f"{point}: {len(windows)} windows, expected {point.windows}")
    return result


def run_or_fail(point):
    """A run that fails gives its message, so that the other runs still reach the tables."""
    try:
        return run_point(point)
    except Exception as error:
        return {"point": point, "failed": f"{type(error).__name__}: {error}"}


def tasks(seed):
    """Every run of the tables, each with its own seed."""
    points = []
    number = 0
    for offset in OFFSETS:
        for modulation, _ in MODULATIONS:
            for pilots in (False, True):
                for level in LEVELS:
                    number += 1
                    points.append(Point(modulation, pilots, offset, level, seed * 100_000 + number * 10))
                for extra in range(1, SPREAD_WINDOWS):
                    number += 1
                    points.append(Point(modulation, pilots, offset, SPREAD_LEVEL, seed * 100_000 + number * 10,
                                        role="spread"))
    for offset in OFFSETS:
        for modulation in CEILING_MODULATIONS:
            for level in CEILING_LEVELS:
                number += 1
                points.append(Point(modulation, False, offset, level, seed * 100_000 + number * 10, role="ceiling"))
    for modulation, _ in MODULATIONS:
        for mu in LOSS_MUS:
            for level in LOSS_LEVELS:
                number += 1
                points.append(Point(modulation, False, 0.0, level, seed * 100_000 + number * 10, mu=mu,
                                    frames=LOSS_FRAMES, role="loss"))
    return points


def weight(point):
    """Rough input symbols of a run, for the order of the pool."""
    bits = {"QPSK": 2, "8PSK": 3, "16APSK": 4, "32APSK": 5}[point.modulation]
    frames = point.frames or point.windows * WINDOW_HEADERS
    return (WARMUP_FRAMES + frames) * (8100 * 2 // bits + 90) * (1.4 if point.level < 5 else 1.0)


def signed(value):
    return f"{value:+.2f}".replace("-", "\u2212")


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def generated_header(command):
    return [f".. Generated by scripts/snr_accuracy.py (make snr-accuracy), do not edit by hand.",
            f".. Command: {command}", ""]


def accuracy_lines(results, command, minutes):
    table = {}
    spread = {}
    ceiling = []
    for result in results:
        point = result["point"]
        key = (point.modulation, point.pilots, point.offset)
        if point.role == "table":
            table.setdefault(key, []).append(result)
        if point.role == "spread" or (point.role == "table" and point.level == SPREAD_LEVEL):
            spread.setdefault(key, []).append(result)
        if point.role == "ceiling":
            ceiling.append(result)

    lines = generated_header(command)
    misses = []
    for offset in OFFSETS:
        rows = []
        for modulation, _ in MODULATIONS:
            for pilots in (False, True):
                cells = []
                for result in table[(modulation, pilots, offset)]:
                    if "failed" in result:
                        cells.append("failed")
                        continue
                    error = result["estimates"][0] - result["references"][0]
                    level = result["point"].level
                    cell = signed(error)
                    if level <= TARGET_TOP and abs(error) > TARGET_DB:
                        cell += " (miss)"
                        misses.append((modulation, pilots, offset, level, error))
                    cells.append(cell)
                rows.append([modulation, "yes" if pilots else "no"] + cells)
        title = (f"Estimate minus the Es/N0 of the equalized symbols in dB, by the channel's Es/N0, at a "
                 f"carrier offset of {offset:g} of the symbol rate (make snr-accuracy)")
        lines += list_table(title, ["Modulation", "Pilots"] + [f"{level:g} dB" for level in LEVELS], rows)

        # The equalized Es/N0 that each error above is taken against
        rows = []
        for modulation, _ in MODULATIONS:
            for pilots in (False, True):
                cells = ["failed" if "failed" in result else signed(result["references"][0]).lstrip("+")
                         for result in table[(modulation, pilots, offset)]]
                rows.append([modulation, "yes" if pilots else "no"] + cells)
        title = (f"Es/N0 of the equalized symbols in dB over the same windows, by the channel's Es/N0, at a "
                 f"carrier offset of {offset:g} of the symbol rate (make snr-accuracy)")
        lines += list_table(title, ["Modulation", "Pilots"] + [f"{level:g} dB" for level in LEVELS], rows)

    rows = []
    for offset in OFFSETS:
        for modulation, _ in MODULATIONS:
            for pilots in (False, True):
                group = [result for result in spread[(modulation, pilots, offset)] if "failed" not in result]
                if len(group) < 2:
                    rows.append([modulation, "yes" if pilots else "no", f"{offset:g}"] + ["failed"] * 6)
                    continue
                errors = [result["estimates"][0] - result["references"][0] for result in group]
                estimates = [result["estimates"][0] for result in group]
                references = [result["references"][0] for result in group]
                found = sum(result["found"] for result in group) / sum(result["passed"] for result in group)
                rows.append([modulation, "yes" if pilots else "no", f"{offset:g}",
                             f"{statistics.stdev(estimates):.2f}", f"{statistics.stdev(references):.2f}",
                             f"{statistics.stdev(errors):.2f}", signed(statistics.mean(errors)),
                             f"{100 * found:.0f}%", str(sum(result["false"] for result in group))])
    title = (f"Spread over {SPREAD_WINDOWS} windows of 64 headers, each from a run with its own seed, at a "
             f"channel Es/N0 of {SPREAD_LEVEL:g} dB, in dB (make snr-accuracy)")
    header = ["Modulation", "Pilots", "Offset", "Deviation of the estimate",
              "Deviation of the equalized Es/N0", "Deviation of the error", "Mean error", "Headers found", "False headers"]
    lines += list_table(title, header, rows)

    rows = []
    for result in ceiling:
        point = result["point"]
        if "failed" in result:
            rows.append([point.modulation, f"{point.offset:g}", f"{point.level:g}", "failed", "failed", "failed"])
            continue
        rows.append([point.modulation, f"{point.offset:g}", f"{point.level:g}", f"{result['estimates'][0]:.2f}",
                     f"{result['references'][0]:.2f}", signed(result["estimates"][0] - result["references"][0])])
    title = "Estimate above 20 dB without pilots, in dB (make snr-accuracy)"
    header = ["Modulation", "Offset", "Channel Es/N0", "Estimate", "Equalized Es/N0", "Error"]
    lines += list_table(title, header, rows)
    lines.append(f".. The full run took {minutes:.1f} minutes.")
    return lines, misses


def loss_lines(results, command):
    losses = {}
    for result in results:
        point = result["point"]
        if point.role == "loss":
            losses[(point.modulation, point.level, point.mu)] = \
                "failed" if "failed" in result else signed(point.level - result["references"][0]).lstrip("+")
    lines = generated_header(command)
    rows = []
    for level in LOSS_LEVELS:
        for modulation, _ in MODULATIONS:
            rows.append([f"{level:g} dB", modulation] + [losses[(modulation, level, mu)] for mu in LOSS_MUS])
    title = (f"Channel Es/N0 minus the Es/N0 of the equalized symbols in dB, without pilots, carrier offset 0, "
             f"over {LOSS_FRAMES} short frames after {WARMUP_FRAMES} (make snr-accuracy)")
    header = ["Channel Es/N0", "Modulation"] + [f"MU {mu}" if mu is not None else "Taps frozen" for mu in LOSS_MUS]
    return lines + list_table(title, header, rows)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Measure the signal-to-noise estimate against the model's symbols.")
    parser.add_argument("--source", required=True, help="source folder with the estimate's model patch")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--seed", type=int, default=1, help="base of every run's seed")
    parser.add_argument("--accuracy", required=True, help="accuracy and spread tables to write")
    parser.add_argument("--loss", required=True, help="equalizer loss table to write")
    arguments = parser.parse_args(argv)

    command = (f"python3 scripts/snr_accuracy.py --source {arguments.source} --jobs {arguments.jobs} "
               f"--seed {arguments.seed} --accuracy {arguments.accuracy} --loss {arguments.loss}")
    started = time.time()
    points = tasks(arguments.seed)
    print(f"snr accuracy: {len(points)} runs on {arguments.jobs} processes", flush=True)

    # Run the longest first, so that the pool ends together
    order = sorted(range(len(points)), key=lambda index: -weight(points[index]))
    results = [None] * len(points)
    with multiprocessing.Pool(arguments.jobs, initializer=load_model, initargs=(arguments.source,)) as pool:
        for done, (index, result) in enumerate(zip(order, pool.imap(run_or_fail, [points[index] for index in order])), 1):
            results[index] = result
            point = result["point"]
            if "failed" in result:
                print(f"snr accuracy: {done}/{len(points)} {point}: failed, {result['failed']}", flush=True)
                continue
            figures = " ".join(f"{estimate:.2f}/{reference:.2f}" for estimate, reference
                               in zip(result["estimates"], result["references"])) or \
                f"equalized {result['references'][0]:.2f}"
            print(f"snr accuracy: {done}/{len(points)} {point.modulation} pilots {int(point.pilots)} "
                  f"offset {point.offset:g} {point.level:g} dB mu {point.mu}: {figures}, "
                  f"{result['found']} of {result['passed']} headers found, {result['false']} false "
                  f"({result['seconds']:.0f} s, {time.time() - started:.0f} s in all)", flush=True)

    minutes = (time.time() - started) / 60.0
    lines, misses = accuracy_lines(results, command, minutes)
    with open(arguments.accuracy, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.loss, "w") as handle:
        handle.write("\n".join(loss_lines(results, command)) + "\n")
    for modulation, pilots, offset, level, error in misses:
        print(f"snr accuracy: miss {modulation} pilots {int(pilots)} offset {offset:g} at {level:g} dB: "
              f"{error:+.2f} dB")
    failures = [result for result in results if "failed" in result]
    print(f"snr accuracy: {len(misses)} points miss {TARGET_DB} dB up to {TARGET_TOP:g} dB, {len(failures)} runs "
          f"failed; {minutes:.1f} minutes", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
