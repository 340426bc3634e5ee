"""Reference model of the binner at its ports. Coordinates are in units of 1/16 pixel."""

from dataclasses import dataclass, field

COORD_BITS = 18
BIN_UNITS = 1024
BIN_SHIFT = 10
REGION_BINS = 32

BATCH_LIMIT = 64
IDS_PER_WORD = 4
MAX_RUNS = 4

WORD_BYTES = 8
LINE_BYTES = 256
WORDS_PER_LINE = LINE_BYTES // WORD_BYTES
BEATS_PER_LINE = 16
MIN_RING_LINES = 65
MAX_RING_LINES = 65535

WORD_MASK = (1 << 64) - 1
ADDRESS_MASK = (1 << 32) - 1
BATCH_NUMBER_MASK = 0xFFFF

CODE_HEADER = 0b00
CODE_RUNS = 0b01
CODE_RAW = 0b10
CODE_END = 0b11

STROBE_FULL = 0xFFFF
STROBE_LOWER = 0x00FF
STROBE_NONE = 0x0000


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# triangle word

@dataclass(frozen=True)
class Triangle:
    vertices: tuple
    primitive_id: int
    end_of_batch: bool


def decode_triangle(word):
    coords = [signed(word >> (COORD_BITS * k), COORD_BITS) for k in range(6)]
    vertices = ((coords[0], coords[1]), (coords[2], coords[3]), (coords[4], coords[5]))
    return Triangle(vertices, (word >> 108) & 0xFFFF, bool((word >> 124) & 1))


def encode_triangle(vertices, primitive_id=0, end_of_batch=False, reserved=0):
    word = 0
    coords = [c for vertex in vertices for c in vertex]
    for k, coord in enumerate(coords):
        if not -(1 << (COORD_BITS - 1)) <= coord < (1 << (COORD_BITS - 1)):
            raise ValueError(f"coordinate {coord} does not fit {COORD_BITS} bits")
        word |= (coord & ((1 << COORD_BITS) - 1)) << (COORD_BITS * k)
    word |= (primitive_id & 0xFFFF) << 108
    word |= int(bool(end_of_batch)) << 124
    word |= (reserved & 0b111) << 125
    return word


# registers

@dataclass(frozen=True)
class Control:
    enable: bool = True
    cull_back: bool = False
    front_cw: bool = False

    @property
    def word(self):
        return int(self.enable) | int(self.cull_back) << 1 | int(self.front_cw) << 2


def decode_control(word):
    return Control(bool(word & 1), bool(word >> 1 & 1), bool(word >> 2 & 1))


def check_ring(ring_base, ring_size):
    if not MIN_RING_LINES <= ring_size <= MAX_RING_LINES:
        raise ValueError(f"RING_SIZE {ring_size} would be refused with VALUE")
    return ring_base & ADDRESS_MASK & ~0xFF, ring_size


# cull

def area2(triangle):
    (x0, y0), (x1, y1), (x2, y2) = triangle.vertices
    return (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)


def is_front_facing(triangle, control):
    area = area2(triangle)
    return area < 0 if control.front_cw else area > 0


def is_culled(triangle, control):
    if area2(triangle) == 0:
        return True
    return control.cull_back and not is_front_facing(triangle, control)


# bounding box

@dataclass(frozen=True)
class Box:
    xmin: int
    xmax: int
    ymin: int
    ymax: int

    def contains(self, row, column):
        return self.xmin <= column <= self.xmax and self.ymin <= row <= self.ymax


def bin_box(triangle):
    xs = [x for x, _ in triangle.vertices]
    ys = [y for _, y in triangle.vertices]
    return min(xs) >> BIN_SHIFT, max(xs) >> BIN_SHIFT, min(ys) >> BIN_SHIFT, max(ys) >> BIN_SHIFT


def is_empty(triangle):
    bx_min, bx_max, by_min, by_max = bin_box(triangle)
    last = REGION_BINS - 1
    return bx_max < 0 or bx_min > last or by_max < 0 or by_min > last


def clipped_box(triangle):
    if is_empty(triangle):
        return None
    bx_min, bx_max, by_min, by_max = bin_box(triangle)
    last = REGION_BINS - 1
    return Box(max(bx_min, 0), min(bx_max, last), max(by_min, 0), min(by_max, last))


# edges

@dataclass(frozen=True)
class Edge:
    a: int
    b: int
    x: int
    y: int

    def value(self, x, y):
        return self.a * (x - self.x) + self.b * (y - self.y)


EDGE_VERTICES = ((0, 1), (1, 2), (2, 0))


def edges(triangle):
    sign = -1 if area2(triangle) < 0 else 1
    result = []
    for i, j in EDGE_VERTICES:
        (xi, yi), (xj, yj) = triangle.vertices[i], triangle.vertices[j]
        result.append(Edge(sign * (yi - yj), sign * (xj - xi), xi, yi))
    return result


def inside_corner(edge, row, column):
    cx = BIN_UNITS * column + (BIN_UNITS if edge.a > 0 else 0)
    cy = BIN_UNITS * row + (BIN_UNITS if edge.b > 0 else 0)
    return cx, cy


def corner_value(edge, row, column):
    return edge.value(*inside_corner(edge, row, column))


def start_value(edge, first_row):
    return corner_value(edge, first_row, 0)


def stepped_value(edge, start, first_row, row, column):
    # the tester's form: start value plus whole-bin steps from global column 0
    return start + edge.a * BIN_UNITS * column + edge.b * BIN_UNITS * (row - first_row)


# bin test

def bin_index(row, column):
    return REGION_BINS * row + column


def bins_hit(triangle, control):
    if is_culled(triangle, control):
        return []
    box = clipped_box(triangle)
    if box is None:
        return []
    triangle_edges = edges(triangle)
    hits = []
    for row in range(box.ymin, box.ymax + 1):
        for column in range(box.xmin, box.xmax + 1):
            if all(corner_value(edge, row, column) >= 0 for edge in triangle_edges):
                hits.append(bin_index(row, column))
    return hits


# batches

@dataclass
class Batch:
    number: int
    triangles: list = field(default_factory=list)

    @property
    def count(self):
        return len(self.triangles)


def split_batches(triangles):
    """Return the closed batches and the triangles of a batch still open."""
    closed = []
    current = []
    for triangle in triangles:
        current.append(triangle)
        if triangle.end_of_batch or len(current) == BATCH_LIMIT:
            closed.append(Batch(len(closed) & BATCH_NUMBER_MASK, current))
            current = []
    return closed, current


def batch_masks(triangles, control):
    masks = {}
    for position, triangle in enumerate(triangles):
        for index in bins_hit(triangle, control):
            masks[index] = masks.get(index, 0) | (1 << position)
    return dict(sorted(masks.items()))


# records

def runs(mask):
    result = []
    position = 0
    while position < 64:
        if mask >> position & 1:
            first = position
            while position < 64 and mask >> position & 1:
                position += 1
            result.append((first, position - first))
        else:
            position += 1
    return result


def record_words(index, mask):
    mask_runs = runs(mask)
    if not mask_runs:
        raise ValueError(f"bin {index} has an empty mask")
    if len(mask_runs) <= MAX_RUNS:
        word = CODE_RUNS << 62 | index << 52 | (len(mask_runs) - 1) << 50
        for r, (first, length) in enumerate(mask_runs):
            word |= ((length - 1) << 6 | first) << (12 * r)
        return [word]
    return [CODE_RAW << 62 | index << 52, mask & WORD_MASK]


def header_word(number, count):
    return CODE_HEADER << 62 | (number & BATCH_NUMBER_MASK) << 40 | count


def id_words(primitive_ids):
    words = []
    for base in range(0, len(primitive_ids), IDS_PER_WORD):
        word = 0
        for k, primitive_id in enumerate(primitive_ids[base:base + IDS_PER_WORD]):
            word |= (primitive_id & 0xFFFF) << (16 * k)
        words.append(word)
    return words


def end_word(number, words, lines):
    return CODE_END << 62 | (number & BATCH_NUMBER_MASK) << 40 | words << 16 | lines


def line_count(words):
    return -(-words // WORDS_PER_LINE)


def batch_words(batch, control):
    words = [header_word(batch.number, batch.count)]
    words += id_words([triangle.primitive_id for triangle in batch.triangles])
    for index, mask in batch_masks(batch.triangles, control).items():
        words += record_words(index, mask)
    total = len(words) + 1
    words.append(end_word(batch.number, total, line_count(total)))
    return words


# beats

def line_beats(words):
    """Split a batch's words into (wstrb, wdata) beats, whole lines long."""
    beats = []
    for beat in range(line_count(len(words)) * BEATS_PER_LINE):
        lower = 2 * beat
        upper = lower + 1
        if upper < len(words):
            beats.append((STROBE_FULL, words[upper] << 64 | words[lower]))
        elif lower < len(words):
            beats.append((STROBE_LOWER, words[lower]))
        else:
            beats.append((STROBE_NONE, 0))
    return beats


def line_address(ring_base, ring_size, line_index):
    return (ring_base + LINE_BYTES * (line_index % ring_size)) & ADDRESS_MASK


# whole run

@dataclass(frozen=True)
class Beat:
    batch: int
    address: int
    strobe: int
    data: int


@dataclass
class Result:
    batches: list
    words: list
    beats: list
    done: list
    open_triangles: list


def run(triangle_words, control, ring_base, ring_size):
    """Bin a stream of triangle words from a core reset with the ring registers set once."""
    ring_base, ring_size = check_ring(ring_base, ring_size)
    if isinstance(control, int):
        control = decode_control(control)
    if not control.enable:
        raise ValueError("CONTROL.enable is 0, so no triangle is accepted")
    triangles = [decode_triangle(word) for word in triangle_words]
    batches, open_triangles = split_batches(triangles)

    all_words = []
    beats = []
    line_index = 0
    for batch in batches:
        words = batch_words(batch, control)
        all_words.append(words)
        for position, (strobe, data) in enumerate(line_beats(words)):
            line = line_index + position // BEATS_PER_LINE
            address = line_address(ring_base, ring_size, line)
            beats.append(Beat(batch.number, address, strobe, data))
        line_index += line_count(len(words))

    done = [batch.number for batch in batches]
    return Result(batches, all_words, beats, done, open_triangles)
