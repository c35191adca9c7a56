import rs
from frame import PAYLOAD_BYTES

CELL_BYTES = 52
CELL_WORDS = 13
CELLS_PER_FRAME = PAYLOAD_BYTES // CELL_BYTES
QUEUES = 6
CONTROL = 5
RESERVED = 6
IDLE = 7
VIDEO = (0, 1, 2)
ETHERNET = (3, 4)
QUEUE_CELLS = [39, 39, 39, 39, 39, 19]  # 512 or 256 words, 13 words a cell


# HEADER

def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def make_cell(tunnel, payload, reserved=0, field1=0, field2=0):
    header = [(reserved << 3) | tunnel, field1, field2]
    cell = header + [crc8(header)] + list(payload)
    if len(cell) != CELL_BYTES:
        raise ValueError("a cell is %d bytes" % CELL_BYTES)
    return cell


def idle_cell():
    return make_cell(IDLE, [0] * (CELL_BYTES - 4))


def tunnel_of(cell):
    return cell[0] & 7


def header_ok(cell):
    return crc8(cell[:3]) == cell[3]


def cell_words(cell):
    return [cell[4 * w] | cell[4 * w + 1] << 8 | cell[4 * w + 2] << 16 | cell[4 * w + 3] << 24
            for w in range(CELL_WORDS)]


# FRAME LAYOUT

def frame_cells(payload):
    return [payload[CELL_BYTES * k:CELL_BYTES * (k + 1)] for k in range(CELLS_PER_FRAME)]


def touched_codewords(index):
    first = CELL_BYTES * index // rs.K
    last = (CELL_BYTES * index + CELL_BYTES - 1) // rs.K
    return range(first, last + 1)


# DEMULTIPLEXER

def counter_names():
    names = ["RX_FRAMES", "RX_FRAMES_ABORTED", "CW_CORRECTED", "CW_FAILED",
             "CELLS_HDR_ERR", "CELLS_RS_FAIL", "CELLS_RESERVED", "CELLS_IDLE_RX",
             "CELLS_DISABLED"]
    for prefix in ("CELLS_IN", "CELLS_DROP_FULL", "CELLS_DROP_FLUSH"):
        names.extend("%s[%d]" % (prefix, q) for q in range(QUEUES))
    return names


class Demultiplexer:
    """Counts every cell once. With queues given, a full queue drops the cell."""

    def __init__(self, tunnel_enable=0x3F, queues=None):
        self.tunnel_enable = tunnel_enable
        self.queues = queues
        self.counters = dict.fromkeys(counter_names(), 0)
        self.delivered = []

    def count(self, name):
        self.counters[name] += 1

    def frame(self, payload, failed):
        for index, cell in enumerate(frame_cells(payload)):
            self.cell(cell, any(failed[i] for i in touched_codewords(index)))

    def cell(self, cell, failed):
        tunnel = tunnel_of(cell)
        if failed:
            self.count("CELLS_RS_FAIL")
        elif not header_ok(cell):
            self.count("CELLS_HDR_ERR")
        elif tunnel == IDLE:
            self.count("CELLS_IDLE_RX")
        elif tunnel == RESERVED:
            self.count("CELLS_RESERVED")
        elif not (self.tunnel_enable >> tunnel) & 1:
            self.count("CELLS_DISABLED")
        elif self.queues is not None and not self.queues[tunnel].has_room():
            self.count("CELLS_DROP_FULL[%d]" % tunnel)
        else:
            self.count("CELLS_IN[%d]" % tunnel)
            if self.queues is not None:
                self.queues[tunnel].push(cell)
            self.delivered.append((tunnel, cell))

