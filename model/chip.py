from dataclasses import dataclass, field

import numpy as np

from .channel import GB_RESET, Channel
from .estimator import Estimator
from .frame import bias_writes, build_frame
from .lanes import Clock, FIRST_STROBE, MIN_EPOCH_LEN, TimingError, lane_schedule
from .loop_filter import result_words, loop_filter

CHANNELS = 7
PARTITIONS = 4
LOAD_DELAY = 128
LOAD_STEP = 40
TOP_DEFAULTS = {1: FIRST_STROBE, 2: 66873, 3: 65536, 4: 1048576}


def slot_table_reset():
    table = [0] * 256
    for c in range(CHANNELS):
        base = 32 * c
        table[base + 1] = GB_RESET
        table[base + 3] = GB_RESET
        table[base + 8] = 0x090E0E08
    return table


@dataclass
class ChipSetup:
    core: Clock
    lanes: list  # two Clock
    release: int  # fs, all resets
    lane_data: list  # two arrays of bytes, one per lane clock cycle from the first edge
    ring_writes: list = field(default_factory=list)  # (hop, address, data), all in epoch 0
    frames: int = 6
    lane_release: int = None  # fs, both lane resets, default with the core reset
    later_writes: list = field(default_factory=list)  # (epoch, hop, address, data), after that epoch's loop pass


@dataclass
class ChipRun:
    strobes: list
    frames: list
    captures: list  # per epoch j - 1, 28 capture dicts
    results: list
    estimates: list  # biases after each frame's update
    bias_writes: list  # per frame, (partition, bias_addr, data)
    timing: list  # LaneTiming per lane
    slot_tables: list


def run_chip(setup):
    top = dict(TOP_DEFAULTS)
    tables = [slot_table_reset() for _ in range(PARTITIONS)]
    for hop, address, data in setup.ring_writes:
        if hop == 0:
            if address not in (1, 2, 3, 4):
                raise ValueError(f"top register {address:#x} is not writable")
            top[address] = data & 0xFFFFFFFF
        elif 1 <= hop <= PARTITIONS and address < 256:
            tables[hop - 1][address] = data & 0xFFFFFFFF
        else:
            raise ValueError(f"ring write to hop {hop} address {address:#x} is not modelled")
    for epoch, hop, address, data in setup.later_writes:
        if not (1 <= epoch < setup.frames - 1 and 1 <= hop <= PARTITIONS and address < 256 and address % 32 not in (10, 11)):
            raise ValueError(f"later write to hop {hop} address {address:#x} in epoch {epoch} is not modelled")

    epoch_len = max(top[1], MIN_EPOCH_LEN)
    strobes = [FIRST_STROBE + j * epoch_len for j in range(setup.frames)]
    timing = [lane_schedule(setup.core, clock, setup.release, len(data), setup.lane_release)
              for clock, data in zip(setup.lanes, setup.lane_data)]
    lane_bytes = []
    lane_cycles = []
    for lane, data in zip(timing, setup.lane_data):
        if lane.bus_cycle[-1] < strobes[-1]:
            raise TimingError("lane data end before the last checked strobe")
        lane_bytes.append(np.asarray(data, dtype=np.int64)[lane.byte_index])
        lane_cycles.append(lane.bus_cycle)

    channels = [Channel() for _ in range(CHANNELS * PARTITIONS)]
    cursor = [0] * len(channels)

    def advance(g, until):
        channel = channels[g]
        cycles = lane_cycles[channel.lane]
        start = np.searchsorted(cycles, cursor[g])
        stop = np.searchsorted(cycles, until)
        channel.process(lane_bytes[channel.lane][start:stop], cycles[start:stop])
        cursor[g] = until

    estimator = Estimator(lambda_inv=top[2], rls_r=top[3])
    applied = estimator.biases()
    run = ChipRun(strobes, [], [], [], [], [], timing, tables)
    previous = 0
    for j, strobe in enumerate(strobes, start=1):
        captures = []
        for g, channel in enumerate(channels):
            advance(g, strobe)
            captures.append(channel.capture())
            channel.start_epoch(strobe)

        results = []
        for g, channel in enumerate(channels):
            partition, c = divmod(g, CHANNELS)
            carrier_words, code_words, lane = loop_filter(captures[g], tables[partition], c)
            advance(g, strobe + LOAD_DELAY + LOAD_STEP * c)
            channel.load(carrier_words, code_words, lane)
            results.append(result_words(captures[g]))

        lane_counts = [int(np.count_nonzero((cycles >= previous) & (cycles < strobe))) for cycles in lane_cycles]
        if j >= 2:
            for e in range(len(applied)):
                estimator.update(e, results[e // 2][2 + e % 2])
        updated = estimator.biases()
        run.frames.append(build_frame(j - 1, strobe, lane_counts, results, applied, updated))
        writes = bias_writes(updated) if j >= 2 else []
        for partition, address, data in writes:
            tables[partition][32 * (address >> 3) + 10 + (address & 1)] = data
        applied = updated
        for epoch, hop, address, data in setup.later_writes:
            if epoch == j:
                tables[hop - 1][address] = data & 0xFFFFFFFF
        run.captures.append(captures)
        run.results.append(results)
        run.estimates.append(updated)
        run.bias_writes.append(writes)
        previous = strobe
    return run
