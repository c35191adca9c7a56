import rs
import viterbi
from cells import Demultiplexer
from frame import FRAME_CYCLES, codeword_payload, decode_symbols, deinterleave


def line_fields(line):
    """(rx_frame, rx_valid, four symbols) of one vector line."""
    return (line >> 33) & 1, (line >> 32) & 1, [(line >> (8 * k)) & 0xFF for k in range(4)]


class Receiver:
    """West side from rx_symbols to the queues, frame by frame."""

    def __init__(self, depth=viterbi.SURVIVOR_DEPTH, tunnel_enable=0x3F, queues=None):
        self.depth = depth
        self.demux = Demultiplexer(tunnel_enable, queues)
        self.counters = self.demux.counters
        self.current = None  # symbols of the frame in progress
        self.frames = []

    def run(self, lines):
        for line in lines:
            self.line(*line_fields(line))
        return self

    def line(self, strobe, valid, symbols):
        if not valid:
            return
        if strobe:
            if self.current is not None and len(self.current) < FRAME_CYCLES:
                self.counters["RX_FRAMES_ABORTED"] += 1
            self.current = []
        elif self.current is None or len(self.current) >= FRAME_CYCLES:
            return
        self.current.append(list(symbols))
        if len(self.current) == FRAME_CYCLES:
            self.finish(self.current)

    def finish(self, cycles):
        frame_bytes = decode_symbols(cycles, self.depth)
        results = [rs.decode(codeword) for codeword in deinterleave(frame_bytes)]
        failed = [errors is None for _, errors in results]
        self.counters["RX_FRAMES"] += 1
        self.counters["CW_FAILED"] += sum(failed)
        self.counters["CW_CORRECTED"] += sum(1 for _, e in results if e is not None and e > 0)
        self.frames.append((frame_bytes, [errors for _, errors in results]))
        self.demux.frame(codeword_payload([codeword for codeword, _ in results]), failed)
