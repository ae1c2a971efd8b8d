from dataclasses import dataclass

import numpy as np

FIFO_DEPTH = 8
FIRST_STROBE = 137000
MIN_EPOCH_LEN = 4096


class TimingError(ValueError):
    pass


@dataclass
class Clock:
    period: int  # fs
    phase: int  # fs, time of the first rising edge

    def rising_before(self, time):
        """Index of the last rising edge at or before time (-1 if none)."""
        if time < self.phase:
            return -1
        return (time - self.phase) // self.period

    def rising(self, index):
        return self.phase + index * self.period


@dataclass
class LaneTiming:
    first_byte: int  # index of the first lane byte written after reset
    byte_index: np.ndarray  # lane byte of each sample read
    bus_cycle: np.ndarray  # cycle m in which the sample is on the sample bus
    write_time: np.ndarray  # fs


def first_core_edge(core, release):
    """Edge index of E1, the first rising core edge after the reset release."""
    index = core.rising_before(release)
    if index >= 0 and core.rising(index) == release:
        raise TimingError(f"core_rst_n release at {release} fs coincides with a core_clk edge")
    return index + 1


def first_written_byte(lane, release):
    """Lane byte written first after the later of the core and lane reset releases.

    The write side sees the release through a two-stage synchronizer. We require the release to fall while the lane
    clock is high, where a synchronizer on either lane clock edge lets the third falling edge write first, the one
    after the rising edge two periods later.
    """
    index = lane.rising_before(release)
    if index < 0:
        raise TimingError("reset released before the first lane clock edge")
    offset = release - lane.rising(index)
    if not 0 < offset < lane.period // 2:
        raise TimingError(f"reset release at {release} fs is not in the high half of the lane clock")
    return index + 2


def lane_schedule(core, lane, release, byte_count, lane_release=None):
    """Read edge and bus cycle of every lane byte written after reset, up to byte_count bytes."""
    edge_one = first_core_edge(core, release)
    first = first_written_byte(lane, max(release, release if lane_release is None else lane_release))
    half = lane.period // 2
    if 2 * half != lane.period:
        raise TimingError("lane period must be an even number of fs")

    indices = np.arange(first, byte_count, dtype=np.int64)
    write_time = lane.phase + indices * lane.period + half
    after = (write_time - core.phase) // core.period + 1
    coincide = core.phase + (after - 1) * core.period == write_time
    if np.any(coincide):
        bad = int(indices[np.argmax(coincide)])
        raise TimingError(f"falling edge of lane byte {bad} coincides with a core_clk edge")

    # third rising edge after the write, then the next read slot
    # E(p) has edge index edge_one + p - 1. A read at E(p) is made in cycle p - 3 and puts the sample on the bus in
    # cycle p - 1, so a read in an odd cycle gives an odd bus cycle.
    ready = after + 2
    read_edge = np.empty_like(ready)
    previous = -(1 << 40)
    for position, edge in enumerate(ready.tolist()):
        edge = max(edge, previous + 2)
        if (edge - edge_one) % 2 == 0:
            edge += 1
        read_edge[position] = edge
        previous = edge

    bus_cycle = read_edge - edge_one
    if np.any(bus_cycle < 1):
        raise TimingError("a sample is read before the core leaves reset")

    # occupancy: the sample FIFO_DEPTH places behind must be read before this write
    read_time = core.phase + read_edge * core.period
    if len(indices) > FIFO_DEPTH and np.any(read_time[:-FIFO_DEPTH] > write_time[FIFO_DEPTH:]):
        raise TimingError("lane FIFO overflows")

    return LaneTiming(first, indices, bus_cycle, write_time)


def epoch_strobes(epoch_len, count):
    """Strobe cycles n(1) .. n(count); epoch_len is EPOCH_LEN as written during epoch 0."""
    length = max(epoch_len, MIN_EPOCH_LEN)
    return [FIRST_STROBE + j * length for j in range(count)]


def release_time(core, lanes, earliest, margin=1000000):
    """First time from earliest, on a 1 ps grid, inside the high half of every lane clock with a margin, off core edges."""
    time = earliest
    for _ in range(1000000):
        fits = True
        for lane in lanes:
            index = lane.rising_before(time)
            offset = time - lane.rising(index) if index >= 0 else -1
            if not margin <= offset <= lane.period // 2 - margin:
                fits = False
        index = core.rising_before(time)
        if index >= 0 and min(time - core.rising(index), core.rising(index + 1) - time) < margin:
            fits = False
        if fits:
            return time
        time += 1000
    raise TimingError("the lane clocks are never high together")
