#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.chip import CHANNELS, LOAD_DELAY, LOAD_STEP, ChipSetup, run_chip  # noqa: E402
from model.lanes import FIRST_STROBE, Clock, lane_schedule, release_time  # noqa: E402
from model.workload import SAMPLES_PER_EPOCH, SLOTS, draw_slots, lane_samples  # noqa: E402

COMMAND = "python3 scripts/gen_cases.py"
CORE_PERIOD = 7299000
LANE_PERIOD = 16667000
RELEASE_EARLIEST = 1000000000
LANE_LEAD = 3000
LATENCY_GAINS = 0x090E0C00


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(f"// made by scripts/gen_cases.py ({COMMAND})\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def lane_bytes_needed(strobes):
    last = strobes[-1] + LOAD_DELAY + LOAD_STEP * CHANNELS + 64
    return int(last * CORE_PERIOD / LANE_PERIOD) + 200


def write_case(folder, setup, run, ring_writes, epoch_len):
    folder.mkdir(parents=True, exist_ok=True)
    # The lane release can lie a millisecond into the case, beyond 32 bits of femtoseconds, so it is in picoseconds.
    lane_release = setup.release if setup.lane_release is None else setup.lane_release
    if lane_release % 1000:
        raise SystemExit("the lane release is not on a whole picosecond")
    params = [
        setup.core.period, setup.core.phase,
        setup.lanes[0].period, setup.lanes[0].phase,
        setup.lanes[1].period, setup.lanes[1].phase,
        setup.release, lane_release // 1000, setup.release,
        epoch_len, setup.frames, len(ring_writes), len(setup.lane_data[0]), len(setup.later_writes),
    ]
    write_hex(folder / "params.hex", params, 8)
    write_hex(folder / "ring.hex", [word for write in ring_writes for word in write], 8)
    write_hex(folder / "later.hex", [word for write in setup.later_writes for word in write], 8)
    write_hex(folder / "l1.hex", setup.lane_data[0], 2)
    write_hex(folder / "l2.hex", setup.lane_data[1], 2)
    write_hex(folder / "frames.hex", [b for frame in run.frames for b in frame], 2)

    epochs = []
    previous = 0
    for strobe in run.strobes:
        epochs.append(strobe)
        for lane in run.timing:
            inside = np.nonzero((lane.bus_cycle >= previous) & (lane.bus_cycle < strobe))[0]
            epochs.append(int(lane.byte_index[inside[0]]) if len(inside) else 0xFFFFFFFF)
        epochs.append(previous)
        previous = strobe
    write_hex(folder / "epochs.hex", epochs, 8)


def epoch_counts(timing, strobes):
    return [int(np.count_nonzero((timing.bus_cycle >= a) & (timing.bus_cycle < b))) for a, b in zip(strobes, strobes[1:])]


def check_loop_range(run):
    """Keep the discriminators where a 32-bit and a wider shift agree, so the case does not depend on that reading."""
    for captures in run.captures:
        for capture in captures:
            for (early_i, early_q), (prompt_i, prompt_q), (late_i, late_q) in capture["acc"].tolist():
                code_error = abs(early_i) + abs(early_q) - abs(late_i) - abs(late_q)
                if max(abs(prompt_q), abs(code_error)) >= 1 << 15:
                    raise SystemExit("a discriminator leaves the 16-bit range")


def workload(args, write=True):
    epoch_len = 4110
    frames = args.frames
    strobes = [FIRST_STROBE + j * epoch_len for j in range(frames)]
    byte_count = lane_bytes_needed(strobes)
    core = Clock(CORE_PERIOD, 2000000)

    # The lane period makes a short epoch exactly SAMPLES_PER_EPOCH lane cycles (60.002 MHz), so every tone
    # returns to its injected phase at each epoch start. Both lane clocks have one phase, which halves the time steps
    # of the simulation; the latency case keeps them apart.
    lane_period = epoch_len * CORE_PERIOD // SAMPLES_PER_EPOCH
    assert lane_period * SAMPLES_PER_EPOCH == epoch_len * CORE_PERIOD
    lanes = [Clock(lane_period, 3000250), Clock(lane_period, 3000250)]
    release = release_time(core, lanes, RELEASE_EARLIEST)
    timing = [lane_schedule(core, lane, release, byte_count) for lane in lanes]
    if any(c != SAMPLES_PER_EPOCH for t in timing for c in epoch_counts(t, strobes)):
        raise SystemExit("short epochs do not hold whole sample counts")

    # channel sample index of each lane byte, and of the first sample of epoch 2
    offsets = []
    references = []
    for g in range(2 * SLOTS):
        band = g // SLOTS
        load = strobes[0] + LOAD_DELAY + LOAD_STEP * (g % CHANNELS)
        first_l1 = timing[0].byte_index[0]
        if band == 0:
            offsets.append(-int(first_l1))
            references.append(int(np.count_nonzero(timing[0].bus_cycle < strobes[1])))
        else:
            before = int(np.count_nonzero(timing[0].bus_cycle < load))
            after = np.nonzero(timing[1].bus_cycle >= load)[0][0]
            offsets.append(before - int(timing[1].byte_index[after]))
            references.append(before + int(np.count_nonzero(
                (timing[1].bus_cycle >= load) & (timing[1].bus_cycle < strobes[1]))))

    slots = draw_slots(args.seed)
    data = lane_samples(slots, offsets, references, byte_count, args.amplitude, args.noise, args.seed)

    ring_writes = [(0, 0x001, epoch_len)]
    for item in slots:
        g = SLOTS * item.band + item.slot
        partition, c = divmod(g, CHANNELS)
        base = 32 * c
        ring_writes += [
            (1 + partition, base + 0, item.carrier_word),
            (1 + partition, base + 2, item.carrier_word),
            (1 + partition, base + 8, args.gains),
            (1 + partition, base + 9, item.band | 2),
        ]
    setup = ChipSetup(core, lanes, release, data, ring_writes, frames)
    run = run_chip(setup)
    check_loop_range(run)
    if write:
        write_case(ROOT / "tests" / "cases" / "workload", setup, run, ring_writes, epoch_len)
    return setup, run, slots


def latency(args):
    # An odd length puts every other strobe in a read slot, where a sample can share the strobe's cycle, and every
    # other loop pass loads its words in the cycle before the nominal one.
    epoch_len = 4097
    frames = 4
    strobes = [FIRST_STROBE + j * epoch_len for j in range(frames)]
    byte_count = lane_bytes_needed(strobes)
    core = Clock(CORE_PERIOD, 1500000)
    lanes = [Clock(LANE_PERIOD, 4200250), Clock(LANE_PERIOD, 9900250)]
    release = release_time(core, lanes, RELEASE_EARLIEST)

    # The lanes start 3,000 cycles before the first strobe, because epoch 0 checks nothing of them that the workload
    # does not, and a running lane costs the simulation most of its time.
    lane_release = release_time(core, lanes, release + (strobes[0] - LANE_LEAD) * CORE_PERIOD)
    data = [np.arange(byte_count) & 0xFF, (np.arange(byte_count) + 0x80) & 0xFF]
    ring_writes = [(0, 0x001, epoch_len)]
    for g in range(SLOTS, 2 * SLOTS):
        partition, c = divmod(g, CHANNELS)
        ring_writes.append((1 + partition, 32 * c + 9, 1))
    for partition in range(2):
        for c in range(CHANNELS):
            ring_writes.append((1 + partition, 32 * c + 0, (0xA53C5A96 ^ (c * 0x013579BD)) & 0xFFFFFFFF))
            ring_writes.append((1 + partition, 32 * c + 2, 0x01000000 * (c + 1) + 0x00012345 * c))

    # Partition 3 runs its loops with kp = 0, so every pass loads new words that depend on the sums.
    for c in range(CHANNELS):
        ring_writes.append((4, 32 * c + 8, LATENCY_GAINS))
        ring_writes.append((4, 32 * c + 9, 3))

    # Changes in epoch 1 take effect at the odd strobe n(2): a change to L1 with the loop on and a tone carrier word.
    # The testbench sends them in this order, each to arrive at its node 700 + 1,200 i cycles after n(1), so that both
    # have returned before n(2).
    later_writes = [
        (1, 4, 32 * 6 + 9, 2),
        (1, 3, 32 * 1 + 2, 0xC4D2A95B),
    ]
    setup = ChipSetup(core, lanes, release, data, ring_writes, frames, lane_release, later_writes)
    run = run_chip(setup)
    check_loop_range(run)
    write_case(ROOT / "tests" / "cases" / "latency", setup, run, ring_writes, epoch_len)
    return setup, run


def parse_arguments(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases in tests/cases/.")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--frames", type=int, default=8)
    parser.add_argument("--amplitude", type=float, default=0.45)
    parser.add_argument("--noise", type=float, default=1.2)
    parser.add_argument("--gains", type=lambda text: int(text, 0), default=0x090E0C07)
    return parser.parse_args(argv)


def main():
    args = parse_arguments()
    start = time.time()
    workload(args)
    latency(args)
    print(f"cases written in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
