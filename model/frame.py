from .estimator import CODE_MODULUS

MASK = 0xFFFFFFFF
SYNC = (0xA5, 0x3C)
FRAME_BYTES = 800


def little(value, size):
    return [(value >> (8 * b)) & 0xFF for b in range(size)]


def build_frame(epoch, strobe, lane_counts, results, applied, updated):
    """results: 28 lists of five words; applied and updated: 56 biases before and after the update."""
    frame = list(SYNC)
    frame += little(epoch, 2)
    frame += little(strobe, 4)
    frame += little(min(lane_counts[0], 0xFFFF), 2)
    frame += little(min(lane_counts[1], 0xFFFF), 2)
    frame += little(FRAME_BYTES, 2)
    frame += [0, 0]
    for g, words in enumerate(results):
        corrected = list(words)
        corrected[0] = (words[0] - applied[2 * g]) % CODE_MODULUS
        corrected[1] = (words[1] - applied[2 * g + 1]) & MASK
        for word in corrected:
            frame += little(word, 4)
    for bias in updated:
        frame += little(bias & MASK, 4)
    assert len(frame) == FRAME_BYTES
    return frame


def bias_writes(updated):
    """(partition, bias_addr, data) of the applied-bias burst after an update, in estimate order."""
    writes = []
    for e, bias in enumerate(updated):
        g, kind = divmod(e, 2)
        partition, channel = divmod(g, 7)
        writes.append((partition, (channel << 3) | kind, bias & MASK))
    return writes
