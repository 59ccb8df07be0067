"""Bit-exact reference model of the Quiraing-ECU frame function.

The model follows the Quiraing-ECU specification, Frame function. Pictures are
flat byte strings stored row by row at 720 bytes a row: luma planes hold
4*height rows, chroma planes 2*height rows of interleaved Cb and Cr.

A band cell is the tuple ((vx, vy), weight, valid). The empty cell is
((0, 0), 0, False), which is the all-zero band word.
"""

WIDTH = 720
BLOCKS_PER_ROW = 180
CHROMA_PAIRS = 360
MAX_BLOCK_ROWS = 144

BAND_ROWS = 22
BAND_BANKS = 8
WORDS_PER_BAND_ROW = 45
BAND_WORDS = 495

VY_LIMIT = 128
VX_MIN = -4096
VX_MAX = 4095

EMPTY = ((0, 0), 0, False)
ZERO = (0, 0)


# motion-field words

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def split_word(word):
    return signed(word, 16), signed(word >> 16, 16)


def join_word(vx, vy):
    return ((vy & 0xFFFF) << 16) | (vx & 0xFFFF)


def limit_vector(vx, vy):
    vx = min(max(vx, VX_MIN), VX_MAX)
    vy = min(max(vy, -VY_LIMIT), VY_LIMIT)
    return vx, vy


def components(entry):
    if isinstance(entry, int):
        return split_word(entry)
    return entry


# band mapping and band word

def band_location(x, y):
    bank = 4 * (y % 2) + (x % 4)
    address = ((y % BAND_ROWS) // 2) * WORDS_PER_BAND_ROW + x // 4
    return bank, address


def band_word(cell):
    (vx, vy), weight, valid = cell
    word = (vy & 0x1FF) << 23
    word |= (weight & 0x1FF) << 14
    word |= int(valid) << 13
    word |= vx & 0x1FFF
    return word


def band_cell(word):
    vx = signed(word, 13)
    vy = signed(word >> 23, 9)
    weight = (word >> 14) & 0x1FF
    valid = bool((word >> 13) & 1)
    return (vx, vy), weight, valid


def check_band_map():
    used = {}
    for y in range(BAND_ROWS):
        for x in range(BLOCKS_PER_ROW):
            bank, address = band_location(x, y)
            assert 0 <= bank < BAND_BANKS
            assert 0 <= address < BAND_WORDS
            assert (bank, address) not in used, (x, y, used.get((bank, address)))
            used[(bank, address)] = (x, y)

    for y in range(-1, BAND_ROWS + 1):
        for x in range(-1, BLOCKS_PER_ROW + 1):
            banks = {band_location(x + dx, y + dy)[0] for dx in (0, 1) for dy in (0, 1)}
            assert len(banks) == 4, (x, y, banks)


check_band_map()


# projection

def candidates(bx, by, vx, vy):
    """Cells and weights that the limited vector (vx, vy) of block (bx, by)
    covers, weight 0 dropped, picture bounds not yet applied."""
    target_x = 16 * bx + vx
    target_y = 16 * by + vy
    cx0 = target_x >> 4
    cy0 = target_y >> 4
    fx = target_x & 15
    fy = target_y & 15
    result = [
        (cx0, cy0, (16 - fx) * (16 - fy)),
        (cx0 + 1, cy0, fx * (16 - fy)),
        (cx0, cy0 + 1, (16 - fx) * fy),
        (cx0 + 1, cy0 + 1, fx * fy),
    ]
    return [entry for entry in result if entry[2] > 0]


def wins(vector, weight, stored, eco=False):
    stored_vector, stored_weight, stored_valid = stored
    if not stored_valid:
        return True
    if weight > stored_weight:
        return True

    # the eco revision lets a nonzero vector take a tied zero cell
    if eco and weight == stored_weight:
        return vector != ZERO and stored_vector == ZERO
    return False


def project(vectors, height, eco=False, trace=None):
    """Project the motion field (180*height entries in raster order, raw
    32-bit words or (vx, vy) pairs) into the cell grid.

    Returns cells[y][x] = ((vx, vy), weight, valid) after the last vector.
    When trace is a list, every candidate cell inside the picture is appended
    in projection order as (bx, by, x, y, vector, weight, won).
    """
    cells = [[EMPTY] * BLOCKS_PER_ROW for _ in range(height)]
    for index in range(BLOCKS_PER_ROW * height):
        by, bx = divmod(index, BLOCKS_PER_ROW)
        vector = limit_vector(*components(vectors[index]))
        for x, y, weight in candidates(bx, by, *vector):
            if not (0 <= x < BLOCKS_PER_ROW and 0 <= y < height):
                continue
            won = wins(vector, weight, cells[y][x], eco)
            if won:
                cells[y][x] = (vector, weight, True)
            if trace is not None:
                trace.append((bx, by, x, y, vector, weight, won))
    return cells


# hole filling

def median(values):
    ordered = sorted(values)
    return ordered[(len(ordered) - 1) >> 1]


def fill_cell(cells, x, y, height):
    vector, _, valid = cells[y][x]
    if valid:
        return vector

    neighbours = []
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            nx = x + dx
            ny = y + dy
            if (dx or dy) and 0 <= nx < BLOCKS_PER_ROW and 0 <= ny < height:
                if cells[ny][nx][2]:
                    neighbours.append(cells[ny][nx][0])
    if not neighbours:
        return ZERO
    return median(v[0] for v in neighbours), median(v[1] for v in neighbours)


def fill(cells, height):
    """Final vector (vx, vy) of every block, final[by][bx]."""
    return [[fill_cell(cells, x, y, height) for x in range(BLOCKS_PER_ROW)]
            for y in range(height)]


# compensation

def sample(plane, columns, lines, step, offset, qx, qy, shift):
    """Bilinear sample at (qx, qy) in units of 1/2**shift of a sample.
    A sample (x, y) is the byte at y*WIDTH + x*step + offset."""
    scale = 1 << shift
    ix = qx >> shift
    iy = qy >> shift
    fx = qx & (scale - 1)
    fy = qy & (scale - 1)
    x0 = min(max(ix, 0), columns - 1)
    x1 = min(max(ix + 1, 0), columns - 1)
    row0 = min(max(iy, 0), lines - 1) * WIDTH + offset
    row1 = min(max(iy + 1, 0), lines - 1) * WIDTH + offset
    a = plane[row0 + x0 * step]
    b = plane[row0 + x1 * step]
    c = plane[row1 + x0 * step]
    d = plane[row1 + x1 * step]
    total = (scale - fx) * (scale - fy) * a + fx * (scale - fy) * b
    total += (scale - fx) * fy * c + fx * fy * d
    return (total + scale * scale // 2) >> (2 * shift)


def average(previous, before):
    return (previous + before + 1) >> 1


def compensate(final_vectors, prev_y, prev_c, before_y, before_c, height):
    """Predicted planes (out_y, out_c) as bytes."""
    luma_lines = 4 * height
    chroma_lines = 2 * height
    out_y = bytearray(WIDTH * luma_lines)
    out_c = bytearray(WIDTH * chroma_lines)

    for by in range(height):
        for bx in range(BLOCKS_PER_ROW):
            vx, vy = final_vectors[by][bx]

            # luma, quarter pixels
            for y in range(4 * by, 4 * by + 4):
                for x in range(4 * bx, 4 * bx + 4):
                    previous = sample(prev_y, WIDTH, luma_lines, 1, 0,
                                      4 * x - vx, 4 * y - vy, 2)
                    before = sample(before_y, WIDTH, luma_lines, 1, 0,
                                    4 * x - 2 * vx, 4 * y - 2 * vy, 2)
                    out_y[y * WIDTH + x] = average(previous, before)

            # chroma, eighth pixels, Cb at offset 0 and Cr at offset 1
            for cy in range(2 * by, 2 * by + 2):
                for cx in range(2 * bx, 2 * bx + 2):
                    for offset in (0, 1):
                        previous = sample(prev_c, CHROMA_PAIRS, chroma_lines, 2, offset,
                                          8 * cx - vx, 8 * cy - vy, 3)
                        before = sample(before_c, CHROMA_PAIRS, chroma_lines, 2, offset,
                                        8 * cx - 2 * vx, 8 * cy - 2 * vy, 3)
                        out_c[cy * WIDTH + 2 * cx + offset] = average(previous, before)

    return bytes(out_y), bytes(out_c)


# whole frame

def final_vectors(vectors, height, eco=False):
    return fill(project(vectors, height, eco), height)


def frame(vectors, height, prev_y, prev_c, before_y, before_c, eco=False):
    """The lost frame (out_y, out_c) rebuilt from the motion field and the
    two pictures, for the base revision or with eco=True the ECO revision."""
    assert 1 <= height <= MAX_BLOCK_ROWS
    assert len(prev_y) == len(before_y) == WIDTH * 4 * height
    assert len(prev_c) == len(before_c) == WIDTH * 2 * height
    return compensate(final_vectors(vectors, height, eco),
                      prev_y, prev_c, before_y, before_c, height)
