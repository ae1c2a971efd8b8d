#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))

from model.channel import Channel  # noqa: E402
from model.code import CODE_LENGTH, SATELLITE, chip_sequence  # noqa: E402
from model.loop_filter import loop_filter  # noqa: E402

# the setup of code_loop_tb.sv
CHANNELS = 7
CODE_BASE = 0x40000000
GAINS = 0x070C0E08
LOOP_ON_L1 = 2
EPOCH_CYCLES = 2000
FIRST_SAMPLE = 401
OFFSET = 0.3
STROBES = 26
SETTLED = 8
BOUND = 0.25
LOAD_DELAY = 128
LOAD_STEP = 40


def tracking_errors(gains):
    """Replica less signal code phase in half chips, per strobe from the second on, for every channel."""
    table = [0] * 256
    for c in range(CHANNELS):
        table[32 * c + 1] = CODE_BASE
        table[32 * c + 8] = gains
        table[32 * c + 9] = LOOP_ON_L1
    cycles = np.arange(FIRST_SAMPLE, EPOCH_CYCLES * STROBES, 2)
    chip_index = np.floor(OFFSET + 0.125 * np.arange(len(cycles)) - 0.5).astype(np.int64) % CODE_LENGTH
    chips = chip_sequence(SATELLITE)[chip_index]
    data = np.where(chips == 0, 0x05, 0x0B)

    channels = [Channel() for _ in range(CHANNELS)]
    done = [0] * CHANNELS

    def advance(c, until):
        stop = int(np.searchsorted(cycles, until))
        channels[c].process(data[done[c]:stop], cycles[done[c]:stop])
        done[c] = stop

    errors = []
    for k in range(1, STROBES + 1):
        strobe = EPOCH_CYCLES * (k - 1)
        captures = []
        for c, channel in enumerate(channels):
            advance(c, strobe)
            captures.append(channel.capture())
            channel.start_epoch(strobe)
        signal = 2 * OFFSET + 0.25 * int(np.searchsorted(cycles, strobe))
        if k >= 2:
            row = [(capture["code"][SATELLITE] / 2.0 ** 14 - signal + 511) % 1022 - 511 for capture in captures]
            errors.append((k, row))
        for c, channel in enumerate(channels):
            carrier_words, code_words, lane = loop_filter(captures[c], table, c)
            advance(c, strobe + LOAD_DELAY + LOAD_STEP * c)
            channel.load(carrier_words, code_words, lane)
    return errors


def worst_after_settling(errors):
    return max(abs(e) for k, row in errors if k >= SETTLED for e in row)


def main():
    errors = tracking_errors(GAINS)
    for k, row in errors:
        print(f"strobe {k:2d}: tracking error in half chips " + " ".join(f"{e:6.2f}" for e in row))
    worst = worst_after_settling(errors)

    # kc 31 leaves a proportional step of 0 or -1, about the loop without the term
    weak = GAINS | 0x1F000000
    without = worst_after_settling(tracking_errors(weak))
    failures = 0
    for condition, message in (
        (worst < BOUND, f"gains {GAINS:#010x} stay within {BOUND} half chip from strobe {SETTLED} (worst {worst:.2f})"),
        (without >= BOUND, f"gains {weak:#010x} leave {BOUND} half chip after strobe {SETTLED} (worst {without:.2f})"),
    ):
        print(("pass  " if condition else "FAIL  ") + message)
        failures += not condition
    print("CODE LOOP MODEL " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
