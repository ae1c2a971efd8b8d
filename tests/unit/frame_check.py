#!/usr/bin/env python3
import argparse
import copy
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, ROOT)

from model.estimator import CODE_MODULUS, Estimator, code_signed  # noqa: E402
from model.frame import FRAME_BYTES, build_frame  # noqa: E402

PDK = os.environ.get('PDK_ROOT', '/opt/pdk')
CELLS = os.path.join(PDK, 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'verilog')
SRAMS = os.path.join(PDK, 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'verilog')
LIBRARY = [os.path.join(CELLS, 'sg13g2_stdcell.v'), os.path.join(CELLS, 'sg13g2_udp.v'),
           os.path.join(SRAMS, 'RM_IHPSG13_1P_256x64_c2_bm_bist.v'),
           os.path.join(SRAMS, 'RM_IHPSG13_1P_core_behavioral_bm_bist.v')]
# Every unit of the top but the two that hold the partitions and the pads, so that new units are found.
LEFT_OUT = ('roseslug_trk.sv', 'trk_core.sv')

CHIP = 1 << 23
SAMPLE = CHIP * 511 // 60000  # one 60 MHz lane sample in code phase
EPOCHS = 64
EPOCH_LEN = 4096
LAMBDA_INV = 66873
RLS_R = 65536
P_INIT = 1048576

# A record whose slot holds b at chip 300 when word 0 is at chip 100: channel 5, in the results of epoch 3.
CASE_CHANNEL = 5
CASE_EPOCH = 3
CASE_BIAS = 300 * CHIP
CASE_WORD = 100 * CHIP
CASE_RECORD = 311 * CHIP

# The tone code phases of most channels cross the code start between epochs 8 and 40. From epoch
# 10 on, their estimates must stay this many chips from the phase measured in the same epoch.
TRACK_FROM = 10
TRACK_BOUND = 0.05


def word(phase):
    """A code phase in chips as a result word: 24 bits of phase and 8 zero bits."""
    return int(round(phase * CHIP)) % CODE_MODULUS & ~0xFF


def case_phases():
    """Tone code phases of epochs 1 and 2 that bring b of the case channel to exactly CASE_BIAS.

    Both updates stay clear of the code's end, so a 32-bit and a modulo-C reading of them agree
    and the record tests the correction alone."""
    e = 2 * CASE_CHANNEL
    for first in range(200 * CHIP, 201 * CHIP, 256):
        estimator = Estimator(LAMBDA_INV, RLS_R, P_INIT)
        estimator.update(e, first)
        state = estimator.state[e]
        low = (state.bias + state.drift) >> 8
        high = low + 12 * CHIP // 256

        # b after the second update grows with its phase
        while low < high:
            middle = (low + high) // 2
            trial = copy.deepcopy(estimator)
            trial.update(e, middle << 8)
            if trial.state[e].bias < CASE_BIAS:
                low = middle + 1
            else:
                high = middle
        trial = copy.deepcopy(estimator)
        trial.update(e, low << 8)
        if trial.state[e].bias == CASE_BIAS:
            assert first < CODE_MODULUS // 2 and state.bias + state.drift < (low << 8) < CODE_MODULUS
            return first, low << 8
    raise SystemExit('no tone code phases give the case bias')


def crossing(g):
    """Channels whose tone code phase crosses the code start. The others sit in mid-code, where
    b starts hundreds of chips away and settles only slowly."""
    return g != CASE_CHANNEL and g % 6 != 1


def tracks(rnd):
    """Per channel: tone code phase at epoch 0 in chips and its rate in chips an epoch."""
    plans = []
    for g in range(28):
        rate = rnd.uniform(0.01, 0.04) * rnd.choice((-1, 1))
        if g == CASE_CHANNEL:
            plans.append((300.0, 0.02))
        elif crossing(g):
            epoch = rnd.uniform(8.0, 40.0)
            plans.append(((-rate * epoch) % 511.0, rate))
        else:
            plans.append((rnd.uniform(40.0, 470.0), rate))
    return plans


def vectors(seed):
    rnd = random.Random(seed)
    plans = tracks(rnd)
    case_first, case_second = case_phases()
    turns = [rnd.getrandbits(32) for _ in range(28)]
    spins = [rnd.randint(-1 << 26, 1 << 26) for _ in range(28)]
    estimator = Estimator(LAMBDA_INV, RLS_R, P_INIT)
    applied = estimator.biases()
    results = []
    headers = []
    frames = []
    below = 0
    for j in range(1, EPOCHS + 1):
        epoch = j - 1
        records = []
        for g in range(28):
            start, rate = plans[g]
            tone_code = word(start + rate * epoch + rnd.uniform(-1.0, 1.0) * SAMPLE / CHIP)
            if g == CASE_CHANNEL and epoch in (1, 2):
                tone_code = case_first if epoch == 1 else case_second

            # satellite code phase mostly below the applied b, with the edges of the range
            bias = applied[2 * g]
            pick = rnd.random()
            if g == CASE_CHANNEL and epoch == CASE_EPOCH:
                satellite_code = CASE_WORD
            elif pick < 0.05:
                satellite_code = bias & ~0xFF
            elif pick < 0.10:
                satellite_code = ((bias & ~0xFF) - 256) % CODE_MODULUS
            elif pick < 0.13:
                satellite_code = CODE_MODULUS - 256
            elif pick < 0.16:
                satellite_code = 0
            elif pick < 0.70 and bias >= 256:
                satellite_code = rnd.randrange(0, bias, 256)
            else:
                satellite_code = rnd.randrange((bias + 255) & ~0xFF, CODE_MODULUS, 256)
            below += satellite_code < bias

            # tone carrier phases turn across 2**32 for some channels
            tone_carrier = (turns[g] + spins[g] * epoch) & 0xFFFFFF00
            records.append([satellite_code, rnd.getrandbits(24) << 8, tone_code, tone_carrier, rnd.getrandbits(32)])
        header = [epoch, 400 + epoch * EPOCH_LEN, rnd.randint(1700, 1900), rnd.randint(1700, 1900)]
        if j >= 2:
            for e in range(56):
                estimator.update(e, records[e // 2][2 + e % 2])
        updated = estimator.biases()
        frames.append(build_frame(epoch, header[1], header[2:], records, applied, updated))
        if j == CASE_EPOCH and updated[2 * CASE_CHANNEL] != CASE_BIAS:
            raise SystemExit('the case bias is not reached')
        applied = updated
        results.append(records)
        headers.append(header)
    return results, headers, frames, below


def write_hex(path, values):
    with open(path, 'w') as handle:
        handle.write('// made by tests/unit/frame_check.py\n')
        for value in values:
            handle.write('%08x\n' % value)


def words_of(frame, first, count):
    return [int.from_bytes(bytes(frame[first + 4 * i:first + 4 * i + 4]), 'little') for i in range(count)]


def compare(got, want):
    """Field-by-field differences of one frame, as text."""
    lines = []
    if got[:16] != want[:16]:
        lines.append('header %s, expected %s' % (bytes(got[:16]).hex(), bytes(want[:16]).hex()))
    for g in range(28):
        have = words_of(got, 16 + 20 * g, 5)
        need = words_of(want, 16 + 20 * g, 5)
        for w in range(5):
            if have[w] != need[w]:
                lines.append('record %d word %d: %08x, expected %08x' % (g, w, have[w], need[w]))
    have = words_of(got, 576, 56)
    need = words_of(want, 576, 56)
    for e in range(56):
        if have[e] != need[e]:
            lines.append('estimate %d: b %08x, expected %08x' % (e, have[e], need[e]))
    return lines


def rules(frames, results):
    """The correction and tracking rules, judged from the frames alone."""
    failures = []
    previous = [0] * 56
    worst = 0.0
    worst_at = None
    wrong_records = 0
    outside = 0
    for j, frame in enumerate(frames, start=1):
        records = results[j - 1]
        estimates = words_of(frame, 576, 56)
        for g in range(28):
            out = words_of(frame, 16 + 20 * g, 2)
            want = [(records[g][0] - previous[2 * g]) % CODE_MODULUS,
                    (records[g][1] - previous[2 * g + 1]) & 0xFFFFFFFF]
            if out != want:
                wrong_records += 1
                if wrong_records <= 4:
                    failures.append('frame %d record %d: word 0 %08x less b %08x gives %08x, expected %08x; '
                                    'word 1 %08x, expected %08x' % (j, g, records[g][0], previous[2 * g], out[0],
                                                                    want[0], out[1], want[1]))
            if estimates[2 * g] >= CODE_MODULUS:
                outside += 1
            if j - 1 >= TRACK_FROM and crossing(g):
                distance = abs(code_signed(estimates[2 * g] - records[g][2])) / CHIP
                if distance >= worst:
                    worst = distance
                    worst_at = (j, g, estimates[2 * g], records[g][2])
        previous = estimates
    if wrong_records:
        failures.append('%d records are not corrected by the b that the frame before reported' % wrong_records)
    if outside:
        failures.append('%d group-delay estimates lie outside 0 .. C - 1' % outside)

    case = words_of(frames[CASE_EPOCH], 16 + 20 * CASE_CHANNEL, 1)[0]
    applied = words_of(frames[CASE_EPOCH - 1], 576 + 8 * CASE_CHANNEL, 1)[0]
    print('case: word 0 %08x (chip %g) less b %08x (chip %g) gives %08x (chip %g), expected %08x (chip 311)'
          % (CASE_WORD, CASE_WORD / CHIP, applied, applied / CHIP, case, case / CHIP, CASE_RECORD))
    if case != CASE_RECORD:
        failures.append('case record is chip %g, expected chip 311' % (case / CHIP))

    j, g, bias, phase = worst_at
    print('tracking: from epoch %d the worst group-delay estimate is %.3f chip from its tone code phase modulo the '
          'code (frame %d, channel %d, b %08x, phase %08x), bound %.2f chip'
          % (TRACK_FROM, worst, j, g, bias, phase, TRACK_BOUND))
    if worst > TRACK_BOUND:
        failures.append('a group-delay estimate is %.3f chip from its tone code phase' % worst)
    return failures


def run_seed(binary, folder, seed):
    """Vectors, simulation and checks of one seed. Returns the number of failures."""
    os.makedirs(folder, exist_ok=True)
    results, headers, frames, below = vectors(seed)
    write_hex(os.path.join(folder, 'params.hex'), [EPOCHS, EPOCH_LEN, LAMBDA_INV, RLS_R, P_INIT, seed])
    write_hex(os.path.join(folder, 'results.hex'), [w for records in results for g in range(28) for w in records[g]])
    write_hex(os.path.join(folder, 'headers.hex'), [v for header in headers for v in header])
    crossings = sum(1 for j in range(1, EPOCHS) for g in range(28)
                    if abs(results[j][g][2] - results[j - 1][g][2]) > CODE_MODULUS // 2)
    print('seed %d: %d frames, %d records with word 0 below b, %d tone code steps across the code start'
          % (seed, EPOCHS, below, crossings))

    output = os.path.join(folder, 'frames_out.hex')
    if os.path.exists(output):
        os.remove(output)
    run = subprocess.run([binary, '+vectors=' + folder, '+out=' + output], capture_output=True, text=True)
    log = run.stdout + run.stderr
    with open(os.path.join(folder, 'sim.log'), 'w') as handle:
        handle.write(log)
    bench_lines = [line for line in log.splitlines() if line.startswith(('ERROR', 'PASS', 'FAIL', '%Error'))]
    for line in bench_lines[:10]:
        print(line)
    failures = []
    if run.returncode != 0 or '%Error' in log or not any(line.startswith('PASS') for line in bench_lines):
        failures.append('the bench failed')
    received = []
    if os.path.exists(output):
        with open(output) as handle:
            received = [int(line, 16) for line in handle if line.strip() and not line.startswith('//')]
    got = [received[i:i + FRAME_BYTES] for i in range(0, len(received), FRAME_BYTES)]
    if len(received) != EPOCHS * FRAME_BYTES:
        failures.append('%d bytes received, expected %d frames of %d' % (len(received), EPOCHS, FRAME_BYTES))

    if not failures:
        failures += rules(got, results)
        wrong = 0
        for j, (have, want) in enumerate(zip(got, frames), start=1):
            lines = compare(have, want)
            if lines:
                wrong += 1
                if wrong <= 3:
                    print('frame %d differs from the model in %d fields, first: %s'
                          % (j, len(lines), '; '.join(lines[:3])))
        print('model: %d of %d frames equal' % (EPOCHS - wrong, EPOCHS))
        if wrong:
            failures.append('%d frames differ from the model' % wrong)

    for failure in failures:
        print('ERROR ' + failure)
    print('%s frame unit seed %d' % ('FAIL' if failures else 'PASS', seed))
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description='Frame unit RTL against the reference model.')
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'unit_top', 'frame_unit'))
    parser.add_argument('--seeds', type=int, nargs='*', default=[1, 2, 3])
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    sources = sorted(os.path.join(ROOT, 'rtl', 'common', f) for f in os.listdir(os.path.join(ROOT, 'rtl', 'common')))
    sources += sorted(os.path.join(ROOT, 'rtl', 'top', f) for f in os.listdir(os.path.join(ROOT, 'rtl', 'top'))
                      if f.endswith('.sv') and f not in LEFT_OUT)
    sources.append(os.path.join(ROOT, 'tests', 'unit', 'frame_unit_tb.sv'))
    binary = os.path.join(args.build, 'obj', 'frame_unit_tb')
    command = ['verilator', '--binary', '--timing', '--assert', '-j', '4', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-DFUNCTIONAL', '--top-module', 'frame_unit_tb', '-Mdir', os.path.join(args.build, 'obj'),
               '-o', 'frame_unit_tb'] + sources + LIBRARY
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0 or not os.path.exists(binary):
        print(build.stdout[-3000:], build.stderr[-3000:])
        print('FAIL frame unit: the bench did not build')
        return 1

    failing = [seed for seed in args.seeds if run_seed(binary, os.path.join(args.build, 'seed_%d' % seed), seed)]
    print('%s frame unit: %d of %d seeds failing' % ('FAIL' if failing else 'PASS', len(failing), len(args.seeds)))
    return 1 if failing else 0


if __name__ == '__main__':
    sys.exit(main())
