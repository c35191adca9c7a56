import cells
import frame

# Share of data cells per tunnel: control 5%, video 60%, Ethernet 35%
MIXED = {0: 0.20, 1: 0.20, 2: 0.20, 3: 0.175, 4: 0.175, 5: 0.05}


def data_cell(rng, tunnel):
    payload = [rng.randrange(256) for _ in range(cells.CELL_BYTES - 4)]
    return cells.make_cell(tunnel, payload, rng.randrange(32), rng.randrange(256),
                           rng.randrange(256))


def pick_tunnel(rng, mix=MIXED):
    draw = rng.random()
    for tunnel, share in mix.items():
        draw -= share
        if draw < 0:
            return tunnel
    return tunnel


def mixed_cells(rng, count, mix=MIXED):
    return [data_cell(rng, pick_tunnel(rng, mix)) for _ in range(count)]


def frame_bytes(frame_cells):
    payload = [byte for cell in frame_cells for byte in cell]
    return frame.interleave(frame.payload_codewords(payload))


# VECTOR LINES

def vector_line(strobe, valid, symbols):
    return strobe << 33 | valid << 32 | frame.pack_symbols(symbols)


IDLE_LINE = 0


def frame_lines(symbol_cycles, strobe=True, gap_rng=None, gap_rate=0.0, max_gap=3):
    """Valid lines of one frame, with random idle cycles before valid cycles after the first."""
    lines = []
    for index, symbols in enumerate(symbol_cycles):
        if index > 0 and gap_rng is not None and gap_rng.random() < gap_rate:
            lines.extend([IDLE_LINE] * gap_rng.randint(1, max_gap))
        lines.append(vector_line(1 if strobe and index == 0 else 0, 1, symbols))
    return lines
