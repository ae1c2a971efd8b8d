#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, ROOT)

from model.channel import Channel  # noqa: E402

PDK = os.environ.get('PDK_ROOT', '/opt/pdk')
CELLS = os.path.join(PDK, 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'verilog')
SOURCES = ['rtl/common/clock_gate.sv', 'rtl/cluster/carrier_nco.sv', 'rtl/cluster/code_nco.sv',
           'rtl/cluster/code_generator.sv', 'rtl/cluster/angle_buffer.sv', 'rtl/cluster/cordic.sv',
           'rtl/cluster/carrier_queue.sv', 'rtl/cluster/mixer.sv', 'rtl/cluster/correlator.sv',
           'rtl/cluster/epoch_capture.sv', 'rtl/cluster/trk_channel.sv', 'tests/unit/channel_tb.sv']

# name: (cycles, sample pattern, lane changes)
CASES = {
    'lanes': (40000, 'lanes', True),
    'burst': (40000, 'burst', True),
    'sparse': (40000, 'sparse', True),
    'fixed_lane': (20000, 'mixed', False),
    'saturation': (142000, 'saturation', False),
}


def lane_times(rnd, cycles, pattern, start):
    """Cycles of one lane's samples, never closer than two cycles."""
    times = []
    if pattern == 'lanes':
        # 60 MHz lane through the read slots of the lane FIFO, which are the odd cycles
        period = 137.0 / 60.0
        phase = rnd.random() * period
        t = 3
        n = 0
        while True:
            t = max(int(phase + n * period) + 2, t)
            t += 1 - t % 2
            n += 1
            if t >= cycles:
                return times
            times.append(t)
            t += 2
    t = start
    n = 0
    while t < cycles:
        times.append(t)
        n += 1
        if pattern == 'burst':
            gap = 3 if n % 5 == 0 else 2
        elif pattern == 'sparse':
            gap = rnd.choice([2, 3, 3, 5, 9])
        elif pattern == 'saturation':
            gap = 2
        else:
            gap = rnd.choice([2, 2, 2, 3])
        if pattern != 'saturation' and rnd.random() < 0.002:
            gap = rnd.randint(100, 400)
        t += gap
    return times


def stimulus(seed, cycles, pattern, lane_changes):
    rnd = random.Random(seed)
    valid = [[0] * cycles for _ in range(2)]
    start = rnd.randint(2, 5)
    for lane in range(2):
        for t in lane_times(rnd, cycles, pattern, start if pattern == 'saturation' else rnd.randint(2, 5)):
            valid[lane][t] = 1

    # Samples of the two lanes come in the same cycle or at least two cycles apart, also across a lane change.
    for t in range(1, cycles - 1):
        if valid[1][t] and (valid[0][t - 1] or valid[0][t + 1]):
            valid[1][t] = 0

    # strobes, with one epoch without samples and one whose first sample comes after 255 cycles
    if pattern == 'saturation':
        strobes = {1000, 141000, 141300}
    else:
        strobes = set()
        c = rnd.randint(200, 900)
        while c < cycles:
            strobes.add(c)
            c += rnd.choice([rnd.randint(40, 300), rnd.randint(300, 3000)])
        quiet = rnd.randint(cycles // 4, cycles // 2)
        for lane in range(2):
            for t in range(quiet, min(quiet + 700, cycles)):
                valid[lane][t] = 0
        strobes.add(quiet + 20)
        strobes.add(quiet + 320)

    # word loads, some of them as close to a strobe as the channel allows: no sample in the cycle after a load and no
    # phase capture in the three cycles after it, the capture being a cycle after the strobe when a sample of either
    # lane came just before the strobe
    def allowed(c):
        if c + 1 < cycles and (valid[0][c + 1] or valid[1][c + 1]):
            return False
        for s in range(c, c + 4):
            if s in strobes:
                captures = {s, s + 1} if valid[0][s - 1] or valid[1][s - 1] else {s}
                if captures & {c + 1, c + 2, c + 3}:
                    return False
        return True

    loads = {}
    lane = 0
    c = rnd.randint(50, 400)
    while c < cycles:
        while not allowed(c):
            c += 1
        if c >= cycles:
            break
        if lane_changes and rnd.random() < 0.5:
            lane ^= 1
        loads[c] = (rnd.getrandbits(32), rnd.getrandbits(32) >> rnd.randint(0, 6), rnd.getrandbits(32),
                    rnd.getrandbits(32) >> rnd.randint(0, 6), lane)
        step = rnd.randint(30, 700)
        near = [s for s in strobes if c + 30 < s < c + 700]
        if near and rnd.random() < 0.3:
            step = rnd.choice(near) - c + rnd.choice([-4, 0, 1])
        c += step

    # chain reads: ten shifts from three cycles after a strobe on, with gaps, so the five words of the epoch come out
    # and then five words from the chain input
    shifts = set()
    ordered = sorted(strobes) + [cycles]
    for strobe, following in zip(ordered, ordered[1:]):
        if rnd.random() < 0.15:
            continue
        c = strobe + 3 + rnd.choice([0, 0, rnd.randint(1, 20)])
        for _ in range(10):
            if c >= following:
                break
            shifts.add(c)
            c += 1 + rnd.choice([0, 0, 0, 1, 3])

    rows = []
    for c in range(cycles):
        l1 = (valid[0][c], rnd.randrange(256) if valid[0][c] else 0)
        l2 = (valid[1][c], rnd.randrange(256) if valid[1][c] else 0)
        chain = (1, rnd.getrandbits(64)) if c in shifts else (0, rnd.getrandbits(64))
        rows.append((l1, l2, 1 if c in strobes else 0, loads.get(c), chain))
    return rows


def pack(capture):
    acc = capture['acc']
    sums = [int(acc[k, t, iq]) & 0xFFFF for k in range(2) for t in range(3) for iq in range(2)]
    words = [(sums[4 * n] << 48) | (sums[4 * n + 1] << 32) | (sums[4 * n + 2] << 16) | sums[4 * n + 3]
             for n in range(3)]
    words.append((capture['carrier'][0] << 40) | (capture['code'][0] << 16) | (capture['first_tag'] << 8)
                 | capture['first_offset'])
    words.append((capture['carrier'][1] << 40) | (capture['code'][1] << 16) | capture['count'])
    return sum(w << (64 * k) for k, w in enumerate(words))


def expected(rows):
    """Head of the dump chain in every shift cycle, from the captures of the model."""
    channel = Channel()
    heads = []
    chain = None
    captures = 0
    for c, (l1, l2, strobe, load, (shift, chain_in)) in enumerate(rows):
        bus_cycle = c - 1
        if strobe:
            words = pack(channel.capture())
            chain = [(words >> 64 * w) & (2 ** 64 - 1) for w in range(5)]
            captures += 1
            channel.start_epoch(bus_cycle)
        if shift:
            heads.append((c, chain[0] if chain else None))
            chain = chain[1:] + [chain_in] if chain else None
        valid, data = l2 if channel.lane else l1
        if valid:
            channel.process([data], [bus_cycle])
        if load:
            channel.load([load[0], load[2]], [load[1], load[3]], load[4])
    return heads, captures


def write_stimulus(rows, path):
    with open(path, 'w') as out:
        for l1, l2, strobe, load, (shift, chain_in) in rows:
            fs, gs, ft, gt, lane = load if load else (0, 0, 0, 0, 0)
            word = (chain_in << 150) | (shift << 149) | (lane << 148) | ((1 if load else 0) << 147) | (strobe << 146) \
                | (l2[0] << 145) | (l2[1] << 137) | (l1[0] << 136) | (l1[1] << 128) | (fs << 96) | (gs << 64) \
                | (ft << 32) | gt
            out.write('%056x\n' % word)


def compare(heads, trace_path):
    """The head of the chain in every shift cycle, the epoch's five words and then the chain input."""
    seen = {}
    with open(trace_path) as lines:
        for line in lines:
            cycle, value = line.split()
            seen[int(cycle)] = None if 'x' in value.lower() else int(value, 16)
    errors = 0
    for cycle, want in heads:
        if want is None:
            continue
        got = seen.get(cycle)
        if got != want:
            errors += 1
            if errors <= 5:
                print('  head in cycle %d: expected %016x got %s' % (cycle, want, '-' if got is None else '%016x' % got))
    return errors


def main():
    parser = argparse.ArgumentParser(description='Channel RTL against the reference model.')
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'channel', 'unit'))
    parser.add_argument('--seeds', type=int, default=3)
    parser.add_argument('--cases', nargs='*', default=sorted(CASES))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    binary = os.path.join(args.build, 'obj', 'channel_tb')
    command = ['verilator', '--binary', '--timing', '--assert', '-j', '4', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'channel_tb', '-Mdir', os.path.join(args.build, 'obj'), '-o', 'channel_tb']
    command += [os.path.join(ROOT, s) for s in SOURCES]
    command += [os.path.join(CELLS, 'sg13g2_stdcell.v'), os.path.join(CELLS, 'sg13g2_udp.v')]
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0 or not os.path.exists(binary):
        print(build.stdout[-3000:], build.stderr[-3000:])
        print('FAIL: the bench did not build')
        return 1

    failures = 0
    checked = 0
    for name in args.cases:
        cycles, pattern, lane_changes = CASES[name]
        for seed in range(1, args.seeds + 1 if name != 'saturation' else 2):
            rows = stimulus(seed, cycles, pattern, lane_changes)
            stimulus_path = os.path.join(args.build, '%s_%d.hex' % (name, seed))
            trace_path = os.path.join(args.build, '%s_%d.trace' % (name, seed))
            write_stimulus(rows, stimulus_path)
            heads, captures = expected(rows)
            run = subprocess.run([binary, '+cycles=%d' % cycles, '+stimulus=' + stimulus_path, '+trace=' + trace_path],
                                 capture_output=True, text=True)
            errors = 1 if run.returncode != 0 or '%Error' in run.stdout + run.stderr else 0
            if errors:
                print((run.stdout + run.stderr)[-2000:])
            else:
                errors = compare(heads, trace_path)
            words = sum(1 for _, want in heads if want is not None)
            checked += words
            status = 'ok' if errors == 0 and words else 'FAIL'
            failures += status != 'ok'
            print('%-10s seed %d: %d captures, %d chain words %s' % (name, seed, captures, words, status))
    print('%s: %d chain words checked, %d failing runs' % ('PASS' if failures == 0 else 'FAIL', checked, failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
