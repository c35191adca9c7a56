import gf256
from gf256 import mul, div

N = 255
K = 247
PARITY = N - K
T = PARITY // 2
ROOTS = [gf256.alpha(i) for i in range(PARITY)]


def generator_polynomial(roots):
    generator = [1]  # highest degree first
    for root in roots:
        shifted = generator + [0]
        scaled = [0] + [mul(coefficient, root) for coefficient in generator]
        generator = [a ^ b for a, b in zip(shifted, scaled)]
    return generator


GENERATOR = generator_polynomial(ROOTS)


def encode(data):
    if len(data) != K:
        raise ValueError(f"RS encoder takes {K} bytes, got {len(data)}")
    remainder = [0] * PARITY
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= mul(feedback, GENERATOR[i + 1])
    return list(data) + remainder


def syndromes(codeword):
    return [gf256.poly_eval_high_first(codeword, root) for root in ROOTS]


# KEY EQUATION

def berlekamp_massey(syndrome):
    locator = [1]  # lowest degree first
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n, value in enumerate(syndrome):
        discrepancy = value
        for i in range(1, min(length, len(locator) - 1) + 1):
            discrepancy ^= mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = div(discrepancy, previous_discrepancy)
        correction = [0] * shift + [mul(scale, c) for c in previous]
        size = max(len(locator), len(correction))
        updated = [0] * size
        for i, c in enumerate(locator):
            updated[i] ^= c
        for i, c in enumerate(correction):
            updated[i] ^= c
        if 2 * length <= n:
            previous = locator
            previous_discrepancy = discrepancy
            length = n + 1 - length
            shift = 1
        else:
            shift += 1
        locator = updated
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


# DECODER

def decode(received):
    """Bounded-distance decoding. Returns (codeword, errors), errors None when flagged."""
    syndrome = syndromes(received)
    if not any(syndrome):
        return list(received), 0

    locator, length = berlekamp_massey(syndrome)
    if length > T or len(locator) - 1 != length:
        return list(received), None

    # Chien search over every position of the full-length code
    positions = []
    for degree in range(N):
        if gf256.poly_eval_low_first(locator, gf256.alpha(-degree)) == 0:
            positions.append(degree)
    if len(positions) != length:
        return list(received), None

    # Forney with the first root at alpha^0
    evaluator = [0] * PARITY
    for i, s in enumerate(syndrome):
        for j, l in enumerate(locator):
            if i + j < PARITY:
                evaluator[i + j] ^= mul(s, l)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = list(received)
    for degree in positions:
        x = gf256.alpha(degree)
        x_inverse = gf256.alpha(-degree)
        numerator = mul(x, gf256.poly_eval_low_first(evaluator, x_inverse))
        denominator = gf256.poly_eval_low_first(derivative, x_inverse)
        corrected[N - 1 - degree] ^= div(numerator, denominator)
    return corrected, length
