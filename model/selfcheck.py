#!/usr/bin/env python3
import random
import sys
import traceback

import cells
import frame
import gf256
import rs
import traffic
import trellis
import viterbi
from receiver import Receiver
from scheduler import Scheduler, make_queues

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    results["passed" if condition else "failed"] += 1
    print("%s  %s%s" % ("PASS" if condition else "FAIL", name, ": " + detail if detail else ""))


def run(group):
    try:
        group()
    except Exception:
        traceback.print_exc()
        check(group.__name__, False, "raised an exception")


def random_frame_cells(rng):
    return traffic.mixed_cells(rng, cells.CELLS_PER_FRAME)


def inject(codeword, positions, rng):
    damaged = list(codeword)
    for position in positions:
        damaged[position] ^= rng.randrange(1, 256)
    return damaged


# GALOIS FIELD AND RS

def galois_field():
    check("GF(256) alpha has order 255", len(set(gf256.EXP[:255])) == 255)
    check("GF(256) multiply and divide agree",
          all(gf256.div(gf256.mul(a, b), b) == a for a in range(256) for b in range(1, 256, 7)))


def rs_code():
    rng = random.Random(11)
    roots_ok = all(gf256.poly_eval_high_first(rs.GENERATOR, gf256.alpha(i)) == 0
                   for i in range(rs.PARITY))
    check("RS generator has roots alpha^0..alpha^7", roots_ok)

    codewords = [rs.encode([rng.randrange(256) for _ in range(rs.K)]) for _ in range(300)]
    check("RS encoder gives zero syndromes", all(not any(rs.syndromes(c)) for c in codewords),
          "300 codewords")

    corrected = 0
    for index, codeword in enumerate(codewords):
        errors = index % (rs.T + 1)
        damaged = inject(codeword, rng.sample(range(rs.N), errors), rng)
        decoded, count = rs.decode(damaged)
        corrected += decoded == codeword and count == errors
    check("RS corrects 0 to 4 byte errors", corrected == len(codewords),
          "%d of %d codewords" % (corrected, len(codewords)))

    edge = inject(codewords[0], [0, 123, 246, 250], rng)
    decoded, count = rs.decode(edge)
    check("R2 exactly 4 errors (c_0, c_123, c_246, c_250) corrected",
          decoded == codewords[0] and count == 4)

    for errors in (5, 6, 8):
        flagged = miscorrected = bad = 0
        for trial in range(200):
            codeword = codewords[trial % len(codewords)]
            damaged = inject(codeword, rng.sample(range(rs.N), errors), rng)
            decoded, count = rs.decode(damaged)
            if count is None:
                flagged += decoded == damaged
                continue
            distance = sum(a != b for a, b in zip(decoded, damaged))
            if not any(rs.syndromes(decoded)) and distance == count <= rs.T:
                miscorrected += 1
            else:
                bad += 1
        check("R2 %d errors flagged or decoded to a codeword within 4 bytes" % errors,
              bad == 0 and flagged > 180,
              "%d flagged, %d other codeword, %d wrong" % (flagged, miscorrected, bad))


def rs_failure_cells():
    rng = random.Random(12)
    frame_cells = random_frame_cells(rng)
    payload = [byte for cell in frame_cells for byte in cell]
    codewords = frame.payload_codewords(payload)

    straddling = [k for k in range(cells.CELLS_PER_FRAME) if len(cells.touched_codewords(k)) == 2]
    check("cells straddling two codewords", straddling == [4, 9, 14, 23, 28, 33],
          " ".join(map(str, straddling)))

    for failing, errors, expected in ((0, 5, range(0, 5)), (5, 8, range(23, 29))):
        while True:
            damaged = inject(codewords[failing], rng.sample(range(rs.N), errors), rng)
            if rs.decode(damaged)[1] is None:
                break
        received = list(codewords)
        received[failing] = damaged
        decoded = [rs.decode(c) for c in received]
        demux = cells.Demultiplexer()
        demux.frame(frame.codeword_payload([c for c, _ in decoded]),
                    [e is None for _, e in decoded])
        kept = [cell for _, cell in demux.delivered]
        wanted = [cell for k, cell in enumerate(frame_cells)
                  if k not in expected and cells.tunnel_of(cell) < 6]
        check("R2 codeword %d with %d errors drops cells %d..%d" %
              (failing, errors, expected[0], expected[-1]),
              kept == wanted and demux.counters["CELLS_RS_FAIL"] == len(expected),
              "CELLS_RS_FAIL %d" % demux.counters["CELLS_RS_FAIL"])


# TRELLIS

def trellis_tables():
    matches = 0
    for state in range(trellis.STATES):
        for x1 in (0, 1):
            for x2 in (0, 1):
                middle, subset1 = trellis.encoder_step(state, x1)
                final, subset2 = trellis.encoder_step(middle, x2)
                branch = trellis.BRANCHES[final][state & 3]
                matches += branch == (state, x1, subset1, x2, subset2)
    check("radix-4 branch table matches the encoder", matches == 32, "%d of 32" % matches)

    metrics_ok = all(trellis.branch_metric(16 * level + 8, level % 4) == 0 for level in range(16))
    check("noise-free symbol has zero metric on its subset", metrics_ok)
    check("metric saturates at 511", trellis.branch_metric(248, 0) == 511
          and trellis.branch_metric(8, 3) == 511 and trellis.branch_metric(200, 0) == 0)
    check("slicer ties go to the lower level", trellis.nearest_uncoded(40, 0) == 0
          and trellis.nearest_uncoded(41, 0) == 1)


def tail_states():
    cleared = []
    stuck = []
    for state in range(trellis.STATES):
        current = state
        for step in range(trellis.TAIL_STEPS):
            x = trellis.feedback(current) if step < trellis.TAIL_STEPS - 1 else 0
            current, _ = trellis.encoder_step(current, x)
        cleared.append(current == 0)
        current = state
        for step in range(trellis.TAIL_STEPS):
            current, _ = trellis.encoder_step(current, 0)
        stuck.append(current != 0)
    check("R10 feedback tail reaches state 0 from all 8 states", all(cleared))
    check("R10 zero tail misses state 0 from all 7 other states", sum(stuck) == 7)


def steer_end_state(frame_bytes, stream, target):
    """Set the last three data inputs of a stream so that it ends in the target state."""
    bits = frame.bytes_to_bits(frame_bytes)
    positions = []
    for cycle in range(frame.DATA_CYCLES):
        for k in (stream, stream + 2):
            positions.append(12 * cycle + 3 * k)
    state = 0
    for position in positions[:-3]:
        state, _ = trellis.encoder_step(state, bits[position])
    for shift, position in zip((0, 1, 2), positions[-3:]):
        wanted = (target >> shift) & 1
        bits[position] = wanted ^ trellis.feedback(state)
        state, _ = trellis.encoder_step(state, bits[position])
    return frame.bits_to_bytes(bits)


def frame_end_states():
    rng = random.Random(13)
    exact = 0
    for target in range(trellis.STATES):
        frame_bytes = traffic.frame_bytes(random_frame_cells(rng))
        frame_bytes = steer_end_state(frame_bytes, 0, target)
        frame_bytes = steer_end_state(frame_bytes, 1, 7 - target)
        ends = [trellis.end_state(steps) for steps in frame.stream_steps(frame_bytes)]
        levels = frame.encode_levels(frame_bytes)
        decoded = frame.decode_symbols(frame.transmit(levels, 2.0, rng))
        exact += ends == [target, 7 - target] and decoded == frame_bytes
    check("R10 frames ending in every encoder state decode exactly", exact == 8,
          "%d of 8 frames" % exact)


def survivor_depths():
    rng = random.Random(14)
    frame_bytes = traffic.frame_bytes(random_frame_cells(rng))
    symbols = frame.transmit(frame.encode_levels(frame_bytes), 0, rng)
    good = []
    for depth in (24, 32, 48):
        steps = viterbi.decode_stream([(s[0], s[2]) for s in symbols], depth)
        good.append(len(steps) == frame.STREAM_STEPS
                    and frame.decode_symbols(symbols, depth) == frame_bytes)
    check("2720 steps per stream at SURVIVOR_DEPTH 24, 32, 48", all(good))

    decoder = viterbi.StreamDecoder()
    leaving = [len(decoder.cycle(s[0], s[2])) for s in symbols]
    first = leaving.index(2)
    flushed = len(decoder.flush()) - trellis.TAIL_STEPS
    depth = viterbi.SURVIVOR_DEPTH
    check("steps leave from cycle D/2 on, the flush carries D-4",
          first == depth // 2 and sum(leaving) == 2724 - depth and flushed == depth - 4,
          "first in cycle %d, %d in frame, %d flushed" % (first, sum(leaving), flushed))


def round_trip():
    rng = random.Random(15)
    for sigma in (0.0, 2.0, 3.0, 4.0, 5.0):
        frame_cells = random_frame_cells(rng)
        frame_bytes = traffic.frame_bytes(frame_cells)
        levels = frame.encode_levels(frame_bytes)
        symbols = frame.transmit(levels, sigma, rng)
        raw = sum(trellis.slice_level(s) != level
                  for cycle, ideal in zip(symbols, levels) for s, level in zip(cycle, ideal))
        receiver = Receiver()
        receiver.run(traffic.frame_lines(symbols))
        decoded, errors = receiver.frames[0]
        byte_errors = sum(a != b for a, b in zip(decoded, frame_bytes))
        sent = [(cells.tunnel_of(c), c) for c in frame_cells]
        check("round trip at sigma %.1f" % sigma, receiver.demux.delivered == sent,
              "%d raw symbol errors, %d decoder byte errors, %d codewords corrected"
              % (raw, byte_errors, receiver.counters["CW_CORRECTED"]))


# PATH METRIC WIDTH

def metric_width():
    # Noise-free step 1 on level 15 (subset 3) against a competitor through subset 0, whose
    # step-1 metric saturates. Predecessor metrics put that competitor exactly 511 LSB behind.
    symbol1 = 248
    next_state = 0
    branches = trellis.BRANCHES[next_state]
    true_path = next(p for p in range(4) if branches[p][2] == 3)
    rival = next(p for p in range(4) if branches[p][2] == 0)
    symbol2 = 16 * (4 + branches[true_path][4]) + 8
    pairs = [trellis.METRICS[symbol1][b[2]] + trellis.METRICS[symbol2][b[4]] for b in branches]
    base = 2000
    offsets = [100 - pairs[p] for p in range(4)]
    offsets[true_path] = 0
    offsets[rival] = 511 - pairs[rival]
    chosen = {}
    for bits in (13, 9):
        decoder = viterbi.StreamDecoder(metric_bits=bits, record=True)
        decoder.metrics = [0] * trellis.STATES
        for p in range(4):
            decoder.metrics[branches[p][0]] = (base + offsets[p]) % (1 << bits)
        decoder.cycle(symbol1, symbol2)
        chosen[bits] = decoder.decisions[-1][next_state]
    check("R3 saturated competitor 511 LSB worse: 13-bit keeps the true path",
          chosen[13] == true_path, "pair %s, branch %d" % (pairs, chosen[13]))
    check("R3 same case: 9-bit modulo metrics keep the competitor",
          chosen[9] == rival, "branch %d" % chosen[9])

    rng = random.Random(16)
    frame_bytes = traffic.frame_bytes(random_frame_cells(rng))
    symbols = frame.transmit(frame.encode_levels(frame_bytes), 0, rng)
    wrong = {}
    for bits in (13, 9):
        decoded = frame.decode_symbols(symbols, metric_bits=bits)
        wrong[bits] = sum(a != b for a, b in zip(decoded, frame_bytes))
    check("R3 noise-free frame: 13-bit exact, 9-bit wrong", wrong[13] == 0 and wrong[9] > 0,
          "byte errors 13-bit %d, 9-bit %d" % (wrong[13], wrong[9]))

    symbols = frame.transmit(frame.encode_levels(frame_bytes), 8.0, rng)
    saturated = sum(m == trellis.METRIC_MAX for cycle in symbols for s in cycle
                    for m in trellis.METRICS[s])
    decisions = {}
    for bits in (None, 13, 9):
        decisions[bits] = []
        for stream in (0, 1):
            decoder = viterbi.StreamDecoder(metric_bits=bits, record=True)
            viterbi.decode_stream([(s[stream], s[stream + 2]) for s in symbols], decoder=decoder)
            decisions[bits].extend(decoder.decisions)
    total = 8 * len(decisions[None])
    differ9 = sum(a != b for row, other in zip(decisions[None], decisions[9])
                  for a, b in zip(row, other))
    check("R3 13-bit decisions equal exact integers under saturation",
          decisions[13] == decisions[None],
          "%d decisions, %d saturated metrics" % (total, saturated))
    check("R3 9-bit decisions depart from exact integers", differ9 > 0,
          "%d of %d differ" % (differ9, total))


# FRAME STROBE

def strobe_rules():
    rng = random.Random(17)
    noise = random.Random(18)
    sent = []
    symbols = []
    for _ in range(4):
        frame_cells = random_frame_cells(rng)
        sent.append([(cells.tunnel_of(c), c) for c in frame_cells])
        symbols.append(frame.transmit(frame.encode_levels(traffic.frame_bytes(frame_cells)),
                                      2.0, noise))

    lines = [traffic.vector_line(0, 1, s) for s in symbols[3][:20]]
    lines += traffic.frame_lines(symbols[0][:700])
    lines += traffic.frame_lines(symbols[1], gap_rng=rng, gap_rate=0.1)
    lines += [traffic.vector_line(0, 1, s) for s in symbols[0][700:740]]
    lines += traffic.frame_lines(symbols[2][:frame.FRAME_CYCLES - 1])
    lines += traffic.frame_lines(symbols[3])
    receiver = Receiver().run(lines)
    counters = receiver.counters
    check("early strobes drop their frames, stray valid cycles are ignored",
          receiver.demux.delivered == sent[1] + sent[3]
          and counters["RX_FRAMES"] == 2 and counters["RX_FRAMES_ABORTED"] == 2,
          "RX_FRAMES %d, RX_FRAMES_ABORTED %d" % (counters["RX_FRAMES"],
                                                  counters["RX_FRAMES_ABORTED"]))


# CELLS AND DEMULTIPLEXER

def cell_format():
    check("CRC-8 check value of '123456789' is 0xF4", cells.crc8(b"123456789") == 0xF4)
    idle = cells.idle_cell()
    check("idle cell header", idle[:4] == [0x07, 0x00, 0x00, cells.crc8([7, 0, 0])]
          and not any(idle[4:]), "%02x %02x %02x %02x" % tuple(idle[:4]))
    words = cells.cell_words(list(range(52)))
    check("cell word 0 holds bytes 3..0", words[0] == 0x03020100 and words[12] == 0x33323130)

    rng = random.Random(19)
    good = traffic.data_cell(rng, 2)
    bad_header = list(good)
    bad_header[3] ^= 0x40
    idle_bad = list(idle)
    idle_bad[1] ^= 1
    reserved = cells.make_cell(6, [0] * 48)
    queues = make_queues()
    demux = cells.Demultiplexer(queues=queues)
    for _ in range(cells.QUEUE_CELLS[2]):
        demux.cell(traffic.data_cell(rng, 2), False)

    cases = [(bad_header, True, 0x3F, "CELLS_RS_FAIL"),
             (bad_header, False, 0x3F, "CELLS_HDR_ERR"),
             (idle_bad, False, 0x3F, "CELLS_HDR_ERR"),
             (idle, False, 0x3F, "CELLS_IDLE_RX"),
             (reserved, False, 0x3F, "CELLS_RESERVED"),
             (traffic.data_cell(rng, 2), False, 0x3B, "CELLS_DISABLED"),
             (traffic.data_cell(rng, 2), False, 0x3F, "CELLS_DROP_FULL[2]"),
             (traffic.data_cell(rng, 1), False, 0x3F, "CELLS_IN[1]")]
    order_ok = True
    for cell, failed, enable, counter in cases:
        demux.tunnel_enable = enable
        before = dict(demux.counters)
        demux.cell(cell, failed)
        changed = [name for name in demux.counters if demux.counters[name] != before[name]]
        order_ok &= changed == [counter]
    check("demultiplexer counts each cell once, in rule order", order_ok)


# SCHEDULER

def scheduler_rule():
    rng = random.Random(20)
    queues = make_queues()
    for tunnel, count in ((5, 1), (0, 1), (1, 2), (3, 1), (4, 1)):
        for _ in range(count):
            queues[tunnel].push(traffic.data_cell(rng, tunnel))
    scheduler = Scheduler(queues)
    held = [scheduler.next_cell(hold=True)[0] for _ in range(2)]
    order = [scheduler.next_cell()[0] for _ in range(7)]
    check("scheduler order C, video then Ethernet round robin, idle when empty",
          held == [7, 7] and order == [5, 0, 1, 1, 3, 4, 7], " ".join(map(str, order)))

    for tunnel in (0, 2, 0, 2, 4, 3):
        queues[tunnel].push(traffic.data_cell(rng, tunnel))
    order = [scheduler.next_cell()[0] for _ in range(7)]
    check("round robin resumes after the queue last served", order == [2, 0, 2, 0, 3, 4, 7],
          " ".join(map(str, order)))


def rate_study(forced_idle, duration):
    """Input at +200 ppm with 2,499 data cells in 2,500, output at -200 ppm, one tunnel."""
    slot = frame.FRAME_CYCLES / cells.CELLS_PER_FRAME / 120e6
    input_period = slot / (1 + 200e-6)
    output_period = slot / (1 - 200e-6)
    queues = make_queues()
    scheduler = Scheduler(queues, forced_idle)
    rng = random.Random(21)
    cell = traffic.data_cell(rng, 0)
    arrived = dropped = 0
    first_drop = None
    index = 0
    output = 0
    while (output + 0.5) * output_period < duration:
        now = (output + 0.5) * output_period
        while index * input_period <= now:
            if index % 2500 != 2499:
                arrived += 1
                if queues[0].has_room():
                    queues[0].push(cell)
                else:
                    dropped += 1
                    if first_drop is None:
                        first_drop = index * input_period
            index += 1
        scheduler.next_cell()
        output += 1
    return arrived, dropped, first_drop, queues[0].high_water


def rate_adaptation():
    duration = 40e-3
    arrived, dropped, _, peak = rate_study(None, duration)
    check("rate study, idle only when nothing is queued: no cell lost",
          dropped == 0 and arrived > 100000,
          "%.0f ms, %d cells, %d dropped, queue peak %d" % (duration * 1e3, arrived, dropped, peak))
    arrived, dropped, first_drop, peak = rate_study(2500, duration)
    check("rate study, one forced idle in 2,500: the 39-cell queue overflows", dropped > 0,
          "first drop at %.2f ms, %d dropped in %.0f ms"
          % ((first_drop or 0) * 1e3, dropped, duration * 1e3))


GROUPS = [galois_field, rs_code, rs_failure_cells, trellis_tables, tail_states, frame_end_states,
          survivor_depths, round_trip, metric_width, strobe_rules, cell_format, scheduler_rule,
          rate_adaptation]

if __name__ == "__main__":
    for group in GROUPS:
        run(group)
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    sys.exit(1 if results["failed"] else 0)
