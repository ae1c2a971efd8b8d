#!/usr/bin/env python3
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.channel import GB_RESET, Channel, unpack_samples  # noqa: E402
from model.code import CODE_LENGTH, SATELLITE, TONE, chip_sequence  # noqa: E402
from model.cordic import cordic, cordic_array  # noqa: E402
from model.estimator import Estimator, code_signed, signed  # noqa: E402
from model.frame import build_frame  # noqa: E402
from model.lanes import Clock, TimingError, lane_schedule, release_time  # noqa: E402
from model.workload import CHIPS_PER_SAMPLE, code_wave  # noqa: E402

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# CORDIC against floating point
gain = 292 / 4.0
for step in range(8):
    gain *= math.sqrt(1.0 + 4.0 ** -step)
phases = np.arange(4096, dtype=np.int64) << 20
cos, sin = cordic_array(phases)
angle = 2 * math.pi * phases / 2.0 ** 32
error = np.maximum(np.abs(cos - gain * np.cos(angle)), np.abs(sin - gain * np.sin(angle)))
check(error.max() < 2.0, f"CORDIC error {error.max():.2f} LSB of {gain:.1f}")
check(max(cos.max(), sin.max()) <= 127 and min(cos.min(), sin.min()) >= -128, "CORDIC output within 8 bits")
scalar = [cordic(int(p)) for p in phases[::37]]
check(scalar == list(zip(cos[::37].tolist(), sin[::37].tolist())), "CORDIC array equals scalar")

# codes
check(chip_sequence(SATELLITE)[:9].tolist() == [1, 1, 1, 1, 1, 1, 1, 0, 0], "satellite chips 0 to 8 as in the ICD")
for kind in (SATELLITE, TONE):
    sequence = chip_sequence(kind)
    period = next(p for p in range(1, 600) if np.array_equal(np.roll(sequence, p), sequence))
    check(period == CODE_LENGTH and sequence.sum() == 256, f"code {kind} is a 511-chip m-sequence")
    wave = 1 - 2 * sequence
    side = max(abs(int(np.dot(wave, np.roll(wave, s)))) for s in range(1, CODE_LENGTH))
    check(side == 1, f"code {kind} periodic sidelobes {side}")


def reference_channel(data, words, switches):
    """Per-sample channel from the specification text, for one epoch from reset."""
    phi = [0, 0]
    phi_past = [[], []]
    psi = [0, 0]
    state = [0x1FF, 0x1FF]
    chip = [0, 0]
    half = [0, 0]
    tap = [[1, 1, 1], [1, 1, 1]]
    acc = np.zeros((2, 3, 2), dtype=np.int64)
    feedback = {SATELLITE: 4, TONE: 3}
    output = {SATELLITE: 6, TONE: 8}
    current = words[0]
    for i, byte in enumerate(data):
        if i in switches:
            current = switches[i]
        sample_i, sample_q = (int(v[0]) for v in unpack_samples([byte]))
        for k in (SATELLITE, TONE):
            f, g = current[k]
            phi_past[k].append(phi[k])
            c, s = cordic(phi_past[k][i - 3]) if i >= 3 else (0, 0)
            mixed = (sample_i * c + sample_q * s, sample_q * c - sample_i * s)
            for t in range(3):
                sign = 1 - 2 * tap[k][t]
                acc[k, t, 0] += sign * mixed[0]
                acc[k, t, 1] += sign * mixed[1]
            phi[k] = (phi[k] + f) & 0xFFFFFFFF
            psi[k] += g
            if psi[k] >= 1 << 32:
                psi[k] -= 1 << 32
                tap[k][2] = tap[k][1]
                tap[k][1] = tap[k][0]
                half[k] ^= 1
                if half[k] == 0:
                    chip[k] += 1
                    if chip[k] == CODE_LENGTH:
                        chip[k] = 0
                        state[k] = 0x1FF
                    else:
                        bit = ((state[k] >> 8) ^ (state[k] >> feedback[k])) & 1
                        state[k] = ((state[k] << 1) & 0x1FF) | bit
                tap[k][0] = (state[k] >> output[k]) & 1
    code_word = [(chip[k] << 23) | (half[k] << 22) | (psi[k] >> 10) for k in (0, 1)]
    return acc, phi, code_word


rng = np.random.default_rng(3)
data = rng.integers(0, 256, 6000)
words = {0: [(0x12345678, GB_RESET), (0x9ABCDEF0, GB_RESET + 99999)]}
switches = {2500: [(0x00ABCDEF, 0x08000000), (0xF0000001, 0x0FFFFFFF)]}
expected_acc, expected_phi, expected_code = reference_channel(data, words, switches)
channel = Channel()
channel.load([w[0] for w in words[0]], [w[1] for w in words[0]], 0)
cycles = np.arange(len(data))
for start, stop in ((0, 1), (1, 2500), (2500, 2502), (2502, len(data))):
    if start in switches:
        channel.load([w[0] for w in switches[start]], [w[1] for w in switches[start]], 0)
    channel.process(data[start:stop], cycles[start:stop])
capture = channel.capture()
check(np.array_equal(channel.acc, expected_acc), "channel accumulators equal the per-sample reference")
check(channel.phase == expected_phi, "carrier phases equal the per-sample reference")
check(capture["code"] == [w >> 8 for w in expected_code], "code phases equal the per-sample reference")

# correlation peaks at the prompt offset
delays = np.arange(-1.0, 2.01, 0.125)
count = 4000
index = np.arange(count, dtype=np.float64)
prompt = []
early = []
late = []
for delay in delays:
    wave = 5.0 * code_wave(TONE, index * CHIPS_PER_SAMPLE - delay)
    data = (np.clip(np.round(wave), -8, 7).astype(np.int64)) & 0xF
    channel = Channel()
    channel.process(data, np.arange(count))
    acc = channel.capture()["acc"][TONE]
    early.append(abs(int(acc[0, 0])))
    prompt.append(abs(int(acc[1, 0])))
    late.append(abs(int(acc[2, 0])))
check(delays[int(np.argmax(early))] == 0.0, f"early tap peaks at delay {delays[int(np.argmax(early))]} chip")
check(delays[int(np.argmax(prompt))] == 0.5, f"prompt tap peaks at delay {delays[int(np.argmax(prompt))]} chip")
check(delays[int(np.argmax(late))] == 1.0, f"late tap peaks at delay {delays[int(np.argmax(late))]} chip")


# lane timing against an edge-by-edge simulation
def lane_reference(core, lane, release, byte_count):
    first = lane.rising_before(release) + 2
    writes = [lane.phase + k * lane.period + lane.period // 2 for k in range(first, byte_count)]
    edge = core.rising_before(release) + 1
    edge_one = edge
    fifo = []
    pending = list(writes)
    cycles = []
    seen = []
    while pending or fifo:
        now = core.phase + edge * core.period
        while pending and pending[0] < now:
            fifo.append(pending.pop(0))
        seen.append(len(fifo))
        # the write is visible at the third edge after it
        ready = [t for t in fifo if core.phase + (edge - 2) * core.period > t]
        # reads are made only in odd cycles, and a read in cycle n is on the bus in cycle n + 2
        if ready and (edge - edge_one) % 2 == 1:
            fifo.pop(0)
            cycles.append(edge - edge_one)
        edge += 1
    return np.array(cycles)


core = Clock(7299000, 1234000)
for lane_phase in (250, 4100250, 9000250):
    lane = Clock(16667000, lane_phase)
    release = release_time(core, [lane], 700000000)
    ours = lane_schedule(core, lane, release, 400).bus_cycle
    theirs = lane_reference(core, lane, release, 400)
    check(np.array_equal(ours, theirs), f"lane reads equal the edge-by-edge simulation (lane phase {lane_phase} fs)")
try:
    lane_schedule(Clock(7000000, 0), Clock(14000000, 0), 143000000, 100)
    check(False, "a lane edge on a core edge is refused")
except TimingError as error:
    check("coincides" in str(error), "a lane edge on a core edge is refused")

# estimator against a floating-point RLS
truth_bias = 0.3 * 2 ** 32 / 4
truth_drift = 123456.0
lambda_inv = 66873 / 65536
estimator = Estimator()
x = np.zeros(2)
p = np.eye(2) * 16.0
transition = np.array([[1.0, 1.0], [0.0, 1.0]])
noise = np.random.default_rng(5).normal(0.0, 2.0e5, 40)
for j in range(40):
    z = truth_bias + truth_drift * j + noise[j]
    estimator.update(0, signed(int(round(z))))
    x = transition @ x
    p = transition @ p @ transition.T * lambda_inv
    k = p[:, 0] / (p[0, 0] + 1.0)
    x = x + k * (z - x[0])
    p = p - np.outer(k, p[0, :])
final = estimator.state[0]
model_error = abs(final.bias - (truth_bias + truth_drift * 39))
float_error = abs(x[0] - (truth_bias + truth_drift * 39))
check(model_error < 1.0e6, f"estimator bias within {model_error:.0f} of the truth after 40 epochs")
check(abs(final.drift - truth_drift) < 1.0e5, f"estimator drift {final.drift} against {truth_drift:.0f}")
check(abs(final.bias - x[0]) < 2.0e5, f"estimator equals the float RLS to {abs(final.bias - x[0]):.0f} (float error {float_error:.0f})")

# code phases modulo the 511-chip code, carrier phases modulo one turn
CHIP = 1 << 23
results = [[0] * 5 for _ in range(28)]
results[0][0] = 100 * CHIP
results[0][1] = 0x10000000
applied = [0] * 56
applied[0] = 300 * CHIP
applied[1] = 0x20000000
frame = build_frame(1, 0, (0, 0), results, applied, applied)
corrected = [int.from_bytes(bytes(frame[16 + 4 * w:20 + 4 * w]), "little") for w in range(2)]
check(corrected == [311 * CHIP, 0xF0000000], f"chip 100 less chip 300 gives chip {corrected[0] / CHIP:g}, a carrier word {corrected[1]:#x}")

estimator = Estimator()
jitter = np.random.default_rng(6).uniform(-1.0, 1.0, 60) * 511.0 / 60000.0
worst = 0.0
for j in range(60):
    phase = (510.0 + 0.03 * j + jitter[j]) % CODE_LENGTH
    estimator.update(0, int(round(phase * CHIP)) & ~0xFF)
    if j >= 40:
        worst = max(worst, abs(code_signed(estimator.state[0].bias - int(round(phase * CHIP)))) / CHIP)
check(worst < 0.05 and 0 <= estimator.state[0].bias < CODE_LENGTH * CHIP,
      f"a code phase across the code start is tracked within {worst:.3f} chip modulo the code")

# workload: tone phases found modulo half a turn (Costas loop), committed frames current
sys.path.insert(0, str(ROOT / "scripts"))
import gen_cases  # noqa: E402


def half_turns(value):
    return (value + 0.25) % 0.5 - 0.25


arguments = gen_cases.parse_arguments([])
setup, run, slots = gen_cases.workload(arguments, write=False)
last = len(run.captures) - 1
measured = [half_turns(signed(run.captures[last][g]["carrier"][1] << 8) / 2.0 ** 32 - slots[g].tone_phase) for g in range(28)]
estimated = [half_turns(signed(run.estimates[last][2 * g + 1]) / 2.0 ** 32 - slots[g].tone_phase) for g in range(28)]
first = [half_turns(signed(run.estimates[1][2 * g + 1]) / 2.0 ** 32 - slots[g].tone_phase) for g in range(28)]
rms = [float(np.sqrt(np.mean(np.square(v)))) for v in (first, estimated, measured)]
check(rms[2] < 0.05, f"tone phase measured within {rms[2]:.3f} turn rms of the injected phase (mod 1/2)")
check(rms[1] < 0.06 and rms[1] < rms[0] / 2, f"phase estimates from {rms[0]:.3f} to {rms[1]:.3f} turn rms of the injected phase")

# workload: every code loop stays on its signal, replica against signal code phase at each strobe
samples = np.zeros(28)
code_rms = []
code_worst = 0.0
for captures in run.captures:
    errors = []
    for g, capture in enumerate(captures):
        samples[g] += capture["count"]
        for k, delay in ((SATELLITE, slots[g].satellite_delay), (TONE, slots[g].tone_delay)):
            offset = capture["code"][k] / 2.0 ** 15 - (samples[g] * CHIPS_PER_SAMPLE - delay)
            errors.append((offset + CODE_LENGTH / 2) % CODE_LENGTH - CODE_LENGTH / 2)
    code_rms.append(float(np.sqrt(np.mean(np.square(errors)))))
    code_worst = max(code_worst, float(np.max(np.abs(errors))))
check(code_worst < 0.25, f"workload code loops within {code_worst:.3f} chip of their signals at every strobe")
check(code_rms[-1] < code_rms[0], f"workload code tracking error from {code_rms[0]:.3f} to {code_rms[-1]:.3f} chip rms")
committed = [int(line, 16) for line in open(ROOT / "tests/cases/workload/frames.hex") if not line.startswith("//")]
check(committed == [b for frame in run.frames for b in frame], "tests/cases/workload/frames.hex is current")

print("MODEL CHECK " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
