import numpy as np

CODE_LENGTH = 511
SATELLITE = 0
TONE = 1
FEEDBACK_TAP = {SATELLITE: 4, TONE: 3}
CHIP_STAGE = {SATELLITE: 6, TONE: 8}  # st[6] is the seventh stage, the ICD's output


def chip_sequence(kind):
    """Chip values for chip index 0 .. 510, starting from 9'h1FF."""
    state = 0x1FF
    values = []
    for _ in range(CODE_LENGTH):
        values.append((state >> CHIP_STAGE[kind]) & 1)
        feedback = ((state >> 8) ^ (state >> FEEDBACK_TAP[kind])) & 1
        state = ((state << 1) & 0x1FF) | feedback
    return np.array(values, dtype=np.int64)


def taps(sequence, half_steps):
    """Chip values (0 or 1) of E, P and L after the given number of half-chip steps from reset."""
    half_steps = np.asarray(half_steps, dtype=np.int64)
    early = sequence[(half_steps >> 1) % CODE_LENGTH]
    prompt = np.where(half_steps >= 1, sequence[((half_steps - 1) >> 1) % CODE_LENGTH], sequence[0])
    late = np.where(half_steps >= 2, sequence[((half_steps - 2) >> 1) % CODE_LENGTH], sequence[0])
    return early, prompt, late


def code_phase_word(total):
    """{chip, half, psi[31:10]} from the unbounded sum of code frequency words."""
    half_steps = total >> 32
    chip = (half_steps >> 1) % CODE_LENGTH
    half = half_steps & 1
    psi = total & 0xFFFFFFFF
    return (chip << 23) | (half << 22) | (psi >> 10)
