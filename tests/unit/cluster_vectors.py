import argparse
import pathlib
import random

CHANNELS = 7
EPOCHS = 3
MASK = 0xFFFFFFFF
CODE_BASE_RESET = 0x045C4BEA
GAINS_RESET = 0x090E0E08

# events of epoch 1, mirrored in the testbench
PASS_WRITE_ADDR = 32 * 3 + 4
PASS_WRITE_DATA = 0x13572468
BIAS_CLASH_ADDR = 32 * 2 + 10
BIAS_CLASH_DATA = 0xCAFEF00D


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def initial_table():
    table = [0] * 256
    for channel in range(CHANNELS):
        base = 32 * channel
        table[base + 1] = CODE_BASE_RESET
        table[base + 3] = CODE_BASE_RESET
        table[base + 8] = GAINS_RESET
    return table


def shifted(error, amount):
    return ((error << 16) >> amount) & MASK


def loop_update(table, channel, words):
    """Loop equations of one channel; returns F and G of both codes and the lane."""
    base = 32 * channel
    gains = table[base + 8]
    kp = gains & 0x1F
    ki = (gains >> 8) & 0x1F
    kd = (gains >> 16) & 0x1F
    kc = (gains >> 24) & 0x1F
    lane = table[base + 9] & 1
    enabled = (table[base + 9] >> 1) & 1
    fields = []
    for word in words[:3]:
        fields += [signed16((word >> shift) & 0xFFFF) for shift in (48, 32, 16, 0)]
    codes = [fields[0:6], fields[6:12]]  # IE QE IP QP IL QL per code
    loads = []
    for code, (ie, qe, ip, qp, il, ql) in enumerate(codes):
        fb = table[base + 2 * code]
        gb = table[base + 2 * code + 1]
        if enabled:
            ep = qp if ip >= 0 else -qp
            ec = (abs(ie) + abs(qe)) - (abs(il) + abs(ql))
            ci = (table[base + 4 + 2 * code] + shifted(ep, ki)) & MASK
            f = (fb + ci + shifted(ep, kp)) & MASK
            di = (table[base + 5 + 2 * code] + shifted(ec, kd)) & MASK
            g = (gb + di + shifted(ec, kc)) & MASK
            table[base + 4 + 2 * code] = ci
            table[base + 5 + 2 * code] = di
        else:
            f = fb
            g = gb
        loads += [f, g]
    return loads + [lane]


def result_words(words):
    w3, w4 = words[3], words[4]
    return [
        ((w3 >> 16) & 0xFFFFFF) << 8,
        ((w3 >> 40) & 0xFFFFFF) << 8,
        ((w4 >> 16) & 0xFFFFFF) << 8,
        ((w4 >> 40) & 0xFFFFFF) << 8,
        (((w3 >> 8) & 0xFF) << 24) | ((w3 & 0xFF) << 16) | (w4 & 0xFFFF),
    ]


def accumulator_value(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([0x8000, 0x7FFF, 0x0000, 0xFFFF])
    return rng.getrandbits(16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    # CONFIGURATION BY RING WRITES
    table = initial_table()
    ring_writes = []
    for channel in range(CHANNELS):
        base = 32 * channel
        for word in range(8):
            ring_writes.append((base + word, rng.getrandbits(32)))
        gains = rng.getrandbits(5) | (rng.getrandbits(5) << 8) | (rng.getrandbits(5) << 16) | (rng.getrandbits(5) << 24)
        if channel == 0:
            gains = 0  # shifts of zero keep the widest errors
        if channel == 1:
            gains = 0x1F1F1F1F
        ring_writes.append((base + 8, gains))
        enable = 0 if channel == 4 else 1
        ring_writes.append((base + 9, (enable << 1) | rng.getrandbits(1)))
    table[250] = 0xA5A50001  # written by the spacing test before the configuration
    for addr, data in ring_writes:
        table[addr] = data

    # EPOCHS
    captures = []
    loads = []
    results = []
    tables = []
    bias_writes = [((channel << 3) | kind, rng.getrandbits(32)) for channel in range(8) for kind in range(2)]
    for epoch in range(EPOCHS):
        epoch_words = []
        for channel in range(CHANNELS):
            words = []
            for _ in range(3):
                value = 0
                for _ in range(4):
                    value = (value << 16) | accumulator_value(rng)
                words.append(value)
            words += [rng.getrandbits(64), rng.getrandbits(64)]
            epoch_words.append(words)
            captures += words
        for channel in range(CHANNELS):
            loads += loop_update(table, channel, epoch_words[channel])
            results += result_words(epoch_words[channel])
        if epoch == 1:
            table[PASS_WRITE_ADDR] = PASS_WRITE_DATA
            for addr, data in bias_writes:
                table[32 * (addr >> 3) + 10 + (addr & 1)] = data
            table[BIAS_CLASH_ADDR] = BIAS_CLASH_DATA
        tables += table

    def write(name, values, digits):
        text = "".join(f"{value:0{digits}x}\n" for value in values)
        (args.out / name).write_text(text)

    write("ring_writes.hex", [(addr << 32) | data for addr, data in ring_writes], 12)
    write("captures.hex", captures, 16)
    write("loads.hex", loads, 8)
    write("results.hex", results, 8)
    write("tables.hex", tables, 8)
    write("initial_table.hex", initial_table(), 8)
    write("bias_writes.hex", [(addr << 32) | data for addr, data in bias_writes], 10)


if __name__ == "__main__":
    main()
