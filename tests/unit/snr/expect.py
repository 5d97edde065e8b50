"""Expected unit test results, from the model's signal-to-noise estimate."""

import copy

from model.pilot_phase import descramble
from model.snr_estimate import DEFAULT_WINDOW, SnrEstimate


def expected_lines(operations):
    """Return the header lines and register change lines that the bench must print."""
    config = DEFAULT_WINDOW
    estimate = SnrEstimate(config)
    headers = []
    published = []
    last = (0, 0, 0)

    previous = (estimate, len(published), last)
    for operation in operations:
        kind = operation[0]
        if kind == "S":
            previous = (copy.deepcopy(estimate), len(published), last)
            _, _, symbol_kind, first, _, rotation, hbit, i, q, _ = operation
            i, q = descramble(i, q, rotation)
            header, _, _ = estimate.symbol(i, q, symbol_kind, bool(first), hbit)
            if header is not None:
                headers.append(f"H {header.signal} {header.noise}")
        elif kind == "A":
            estimate.abort()
        elif kind == "C":
            estimate.clear()
        elif kind in ("X", "Y"):
            # A clear in the cycle in which the last symbol's header completes, or in which the
            # window that it ends is published, wins: that header is lost to the window
            estimate, length, last = previous
            del published[length:]
            estimate.abort()
            estimate.clear()
        elif kind == "W":
            config = operation[2]
            estimate.write(config)
        elif kind == "R":
            # A core reset leaves SNR_CONFIG, which clk_cfg holds
            estimate = SnrEstimate(config)
        value = (estimate.seq, estimate.signal, estimate.noise)
        if value != last:
            published.append("P {} {} {}".format(*value))
            last = value
    summary = f"last SEQ {last[0]}, SIGNAL {last[1]}, NOISE {last[2]}"
    return headers, published, summary
