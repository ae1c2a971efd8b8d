from dataclasses import dataclass

MASK = 0xFFFFFFFF
ESTIMATES = 56
LIMIT = 65536
CODE_MODULUS = 511 << 23  # 511 chips of code phase
GROUP_DELAY = 0


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x80000000 else value


def code_signed(value):
    """A code-phase difference modulo the code, read as signed."""
    value %= CODE_MODULUS
    return value - CODE_MODULUS if value >= CODE_MODULUS // 2 else value


def sat(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def clamp(value):
    return max(-LIMIT, min(LIMIT, value))


def divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


@dataclass
class Estimate:
    bias: int
    drift: int
    p00: int
    p01: int
    p11: int


class Estimator:
    def __init__(self, lambda_inv=66873, rls_r=65536, p_init=1048576):
        self.lambda_inv = lambda_inv & MASK
        self.rls_r = rls_r
        self.state = [Estimate(0, 0, signed(p_init), 0, signed(p_init)) for _ in range(ESTIMATES)]

    def update(self, index, measurement):
        """Estimate index e takes kind e % 2. A group-delay bias is kept in 0 .. CODE_MODULUS - 1."""
        e = self.state[index]
        code = index % 2 == GROUP_DELAY
        measurement &= MASK
        lambda_inv = self.lambda_inv

        if code:
            predicted = (e.bias + e.drift) % CODE_MODULUS
        else:
            predicted = signed(e.bias + e.drift)
        q00 = sat(((e.p00 + 2 * e.p01 + e.p11) * lambda_inv) >> 16)
        q01 = sat(((e.p01 + e.p11) * lambda_inv) >> 16)
        q11 = sat((e.p11 * lambda_inv) >> 16)
        total = max(q00, 0) + max(self.rls_r & 0xFFFFFFFF, 65536)
        inverse = divide(1 << 32, total)
        k0 = clamp((q00 * inverse) >> 16)
        k1 = clamp((q01 * inverse) >> 16)

        if code:
            error = code_signed(measurement - predicted)
            e.bias = (predicted + ((k0 * error) >> 16)) % CODE_MODULUS
        else:
            error = signed(measurement - predicted)
            e.bias = signed(predicted + ((k0 * error) >> 16))
        e.drift = signed(e.drift + ((k1 * error) >> 16))
        e.p00 = sat(q00 - ((k0 * q00) >> 16))
        e.p01 = sat(q01 - ((k0 * q01) >> 16))
        e.p11 = sat(q11 - ((k1 * q01) >> 16))

    def biases(self):
        return [e.bias for e in self.state]
