from trellis import BRANCHES, METRICS, STATES, TAIL_STEPS, UNCODED

SURVIVOR_DEPTH = 32
METRIC_BITS = 13
INITIAL_METRIC = 1536  # every state but 0, above the 3 x 511 spread


class StreamDecoder:
    """One trellis stream, two steps per cycle. metric_bits=None keeps exact integers."""

    def __init__(self, depth=SURVIVOR_DEPTH, metric_bits=METRIC_BITS, record=False):
        if depth % 2 or depth < TAIL_STEPS + 2:
            raise ValueError("survivor depth must be even and at least 6")
        self.depth = depth
        self.metric_bits = metric_bits
        self.survivor_mask = (1 << (3 * depth)) - 1
        self.decisions = [] if record else None
        self.start()

    def start(self):
        self.metrics = [0] + [INITIAL_METRIC] * (STATES - 1)
        if self.metric_bits is not None:
            self.metrics = [m % (1 << self.metric_bits) for m in self.metrics]
        self.survivors = [0] * STATES
        self.history = 0

    def less(self, a, b):
        if self.metric_bits is None:
            return a < b
        modulus = 1 << self.metric_bits
        return (a - b) % modulus >= modulus // 2

    def select(self, candidates):
        w01 = 1 if self.less(candidates[1], candidates[0]) else 0
        w23 = 3 if self.less(candidates[3], candidates[2]) else 2
        return w23 if self.less(candidates[w23], candidates[w01]) else w01

    def cycle(self, symbol1, symbol2):
        """Advance two steps. Returns the two steps that state 0's new path drops, if any."""
        metric1 = METRICS[symbol1]
        metric2 = METRICS[symbol2]
        uncoded1 = UNCODED[symbol1]
        uncoded2 = UNCODED[symbol2]
        modulus_mask = None if self.metric_bits is None else (1 << self.metric_bits) - 1

        metrics = []
        survivors = []
        chosen = []
        leaving = 0
        for state, branches in enumerate(BRANCHES):
            candidates = []
            for predecessor, _, subset1, _, subset2 in branches:
                candidate = self.metrics[predecessor] + metric1[subset1] + metric2[subset2]
                if modulus_mask is not None:
                    candidate &= modulus_mask
                candidates.append(candidate)
            win = self.select(candidates)
            predecessor, x1, subset1, x2, subset2 = branches[win]
            step1 = x1 | (uncoded1[subset1] << 1)
            step2 = x2 | (uncoded2[subset2] << 1)
            path = (self.survivors[predecessor] << 6) | (step1 << 3) | step2
            if state == 0:
                leaving = path >> (3 * self.depth)
            metrics.append(candidates[win])
            survivors.append(path & self.survivor_mask)
            chosen.append(win)

        self.metrics = metrics
        self.survivors = survivors
        self.history += 2
        if self.decisions is not None:
            self.decisions.append(tuple(chosen))
        if self.history <= self.depth:
            return []
        return [leaving >> 3, leaving & 7]

    def flush(self):
        """Every step still held by state 0's survivor, oldest first."""
        held = min(self.history, self.depth)
        survivor = self.survivors[0]
        return [(survivor >> (3 * (held - 1 - i))) & 7 for i in range(held)]


def decode_stream(symbol_pairs, depth=SURVIVOR_DEPTH, metric_bits=METRIC_BITS, decoder=None):
    """Data steps of one complete stream (x | u << 1 per step), the tail removed."""
    if decoder is None:
        decoder = StreamDecoder(depth, metric_bits)
    decoder.start()
    steps = []
    for symbol1, symbol2 in symbol_pairs:
        steps.extend(decoder.cycle(symbol1, symbol2))
    steps.extend(decoder.flush()[:-TAIL_STEPS])
    return steps
