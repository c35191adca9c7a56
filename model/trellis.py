import math

STATES = 8
TAIL_STEPS = 4
METRIC_MAX = 511  # 255.5 in the 8.1 format


# ENCODER

def feedback(state):
    return ((state >> 2) ^ state) & 1


def encoder_step(state, x):
    a1 = (state >> 2) & 1
    a2 = (state >> 1) & 1
    a = x ^ feedback(state)
    subset = 2 * x + a2
    return (a << 2) | (a1 << 1) | a2, subset


def encode_stream(steps):
    """Levels for one stream: data steps (x, u) followed by the four tail steps."""
    state = 0
    levels = []
    for x, u in steps:
        state, subset = encoder_step(state, x)
        levels.append(4 * u + subset)
    for tail in range(TAIL_STEPS):
        x = feedback(state) if tail < TAIL_STEPS - 1 else 0
        state, subset = encoder_step(state, x)
        levels.append(subset)
    if state != 0:
        raise AssertionError("tail left the encoder in state %d" % state)
    return levels


def end_state(steps):
    state = 0
    for x, _ in steps:
        state, _ = encoder_step(state, x)
    return state


# CHANNEL

def ideal_symbol(level):
    return 16 * level + 8


def channel(levels, sigma, rng):
    symbols = []
    for level in levels:
        value = ideal_symbol(level)
        if sigma > 0:
            value = math.floor(value + rng.gauss(0.0, sigma) + 0.5)
        symbols.append(min(255, max(0, value)))
    return symbols


def slice_level(symbol):
    return min(15, symbol // 16)


# BRANCH METRICS

def nearest_uncoded(symbol, subset):
    return min(3, max(0, (symbol - 16 * subset + 23) // 64))


def branch_metric(symbol, subset):
    distance = abs(symbol - (64 * nearest_uncoded(symbol, subset) + 16 * subset + 8))
    return min(METRIC_MAX, distance * distance // 4)


METRICS = [tuple(branch_metric(r, s) for s in range(4)) for r in range(256)]
UNCODED = [tuple(nearest_uncoded(r, s) for s in range(4)) for r in range(256)]


# RADIX-4 TRELLIS
# For next state (c1, c2, c3) and p = 2*a2 + a3 the predecessor is (c3, a2, a3).

def _radix4_branches():
    table = []
    for next_state in range(STATES):
        c1 = (next_state >> 2) & 1
        c2 = (next_state >> 1) & 1
        c3 = next_state & 1
        branches = []
        for p in range(4):
            a2 = p >> 1
            a3 = p & 1
            x1 = c2 ^ c3 ^ a3
            x2 = c1 ^ c2 ^ a2
            branches.append((4 * c3 + p, x1, 2 * x1 + a2, x2, 2 * x2 + c3))
        table.append(tuple(branches))
    return tuple(table)


BRANCHES = _radix4_branches()
