from .code import SATELLITE, TONE

MASK = 0xFFFFFFFF
WORDS_PER_CHANNEL = 32
GAINS = 8
CONFIG = 9


def loop_filter(capture, table, channel):
    """Update CI and DI in the slot table; return the new F, G and lane of the channel."""
    base = WORDS_PER_CHANNEL * channel
    gains = table[base + GAINS]
    kp = gains & 0x1F
    ki = (gains >> 8) & 0x1F
    kd = (gains >> 16) & 0x1F
    kc = (gains >> 24) & 0x1F
    config = table[base + CONFIG]
    lane = config & 1
    enabled = (config >> 1) & 1

    carrier_words = []
    code_words = []
    for k in (SATELLITE, TONE):
        (early_i, early_q), (prompt_i, prompt_q), (late_i, late_q) = (
            [int(v) for v in pair] for pair in capture["acc"][k]
        )
        carrier_base = table[base + 2 * k]
        code_base = table[base + 2 * k + 1]
        if enabled:
            # the shifted errors are formed at full width before the modulo 2**32 sums
            carrier_error = prompt_q if prompt_i >= 0 else -prompt_q
            code_error = (abs(early_i) + abs(early_q)) - (abs(late_i) + abs(late_q))
            integrator = (table[base + 4 + 2 * k] + ((carrier_error << 16) >> ki)) & MASK
            carrier = (carrier_base + integrator + ((carrier_error << 16) >> kp)) & MASK
            code_integrator = (table[base + 5 + 2 * k] + ((code_error << 16) >> kd)) & MASK
            code = (code_base + code_integrator + ((code_error << 16) >> kc)) & MASK
            table[base + 4 + 2 * k] = integrator
            table[base + 5 + 2 * k] = code_integrator
        else:
            carrier = carrier_base
            code = code_base
        carrier_words.append(carrier)
        code_words.append(code)
    return carrier_words, code_words, lane


def result_words(capture):
    """The five result words of a channel."""
    code_sat, code_tone = capture["code"]
    carrier_sat, carrier_tone = capture["carrier"]
    status = (capture["first_tag"] << 24) | (capture["first_offset"] << 16) | capture["count"]
    return [code_sat << 8, carrier_sat << 8, code_tone << 8, carrier_tone << 8, status]
