import rs
import trellis
import viterbi

FRAME_CYCLES = 1362
DATA_CYCLES = 1360
FRAME_BYTES = 2040
CODEWORDS = 8
PAYLOAD_BYTES = CODEWORDS * rs.K
STREAM_STEPS = 2 * DATA_CYCLES


# BYTES AND BITS

def bytes_to_bits(data):
    return [(byte >> i) & 1 for byte in data for i in range(8)]


def bits_to_bytes(bits):
    return [sum(bits[8 * m + i] << i for i in range(8)) for m in range(len(bits) // 8)]


# INTERLEAVING

def interleave(codewords):
    return [codewords[index % CODEWORDS][index // CODEWORDS] for index in range(FRAME_BYTES)]


def deinterleave(frame_bytes):
    return [frame_bytes[i::CODEWORDS] for i in range(CODEWORDS)]


def payload_codewords(payload):
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError("a frame carries %d payload bytes" % PAYLOAD_BYTES)
    return [rs.encode(payload[rs.K * i:rs.K * (i + 1)]) for i in range(CODEWORDS)]


def codeword_payload(codewords):
    return [byte for codeword in codewords for byte in codeword[:rs.K]]


# SYMBOLS
# Symbols 0 and 2 of a cycle are steps 2c and 2c+1 of stream A, symbols 1 and 3 those of B.

def stream_steps(frame_bytes):
    bits = bytes_to_bits(frame_bytes)
    streams = ([], [])
    for cycle in range(DATA_CYCLES):
        for k in range(4):
            base = 12 * cycle + 3 * k
            streams[k & 1].append((bits[base], bits[base + 1] | bits[base + 2] << 1))
    return streams


def encode_levels(frame_bytes):
    """Levels of one frame as FRAME_CYCLES lists of four, tail included."""
    stream_a, stream_b = (trellis.encode_stream(steps) for steps in stream_steps(frame_bytes))
    return [[stream_a[2 * c], stream_b[2 * c], stream_a[2 * c + 1], stream_b[2 * c + 1]]
            for c in range(FRAME_CYCLES)]


def transmit(levels, sigma, rng):
    flat = [level for cycle in levels for level in cycle]
    symbols = trellis.channel(flat, sigma, rng)
    return [symbols[4 * c:4 * c + 4] for c in range(len(levels))]


def decode_symbols(cycles, depth=viterbi.SURVIVOR_DEPTH, metric_bits=viterbi.METRIC_BITS):
    """Frame bytes decoded from FRAME_CYCLES cycles of four soft symbols."""
    if len(cycles) != FRAME_CYCLES:
        raise ValueError("a frame is %d valid cycles" % FRAME_CYCLES)
    stream_a = viterbi.decode_stream([(s[0], s[2]) for s in cycles], depth, metric_bits)
    stream_b = viterbi.decode_stream([(s[1], s[3]) for s in cycles], depth, metric_bits)
    bits = []
    for cycle in range(DATA_CYCLES):
        for step in (stream_a[2 * cycle], stream_b[2 * cycle],
                     stream_a[2 * cycle + 1], stream_b[2 * cycle + 1]):
            bits.extend((step & 1, (step >> 1) & 1, (step >> 2) & 1))
    return bits_to_bytes(bits)


def pack_symbols(symbols):
    return symbols[0] | symbols[1] << 8 | symbols[2] << 16 | symbols[3] << 24
