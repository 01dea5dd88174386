from dataclasses import dataclass, field

# FORMATS
VECTOR_BITS = 12
LUMA_MAX = 255
PIXEL_BITS = 33
PIXEL_MASK = (1 << PIXEL_BITS) - 1
END_OF_FRAME_BIT = 33
COST_BITS = 24
WEIGHT_BITS = 6
RANGE_BITS = 6
SPATIAL_BITS = 4

WINDOW_SIDE = 5
POSITIONS = WINDOW_SIDE * WINDOW_SIDE
CENTRE = 12
RANGE_ENTRIES = 64
SPATIAL_ENTRIES = 6
LUT_ENTRIES = RANGE_ENTRIES + SPATIAL_ENTRIES

DEFAULT_RANGE_LUT = tuple(63 - d for d in range(RANGE_ENTRIES))
DEFAULT_SPATIAL_LUT = (15, 12, 10, 7, 6, 4)
MIN_LINE_PAIRS = 4
MAX_LINE_PAIRS = 1920
DEFAULT_LINE_PAIRS = 1920

VECTOR_MIN = -(1 << (VECTOR_BITS - 1))
VECTOR_MAX = (1 << (VECTOR_BITS - 1)) - 1

# squared distance to spatial class
SQUARED_DISTANCE_CLASS = {0: 0, 1: 1, 2: 2, 4: 3, 5: 4, 8: 5}


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def position_offset(position):
    return position % WINDOW_SIDE - 2, position // WINDOW_SIDE - 2


def position_class(position):
    dx, dy = position_offset(position)
    return SQUARED_DISTANCE_CLASS[dx * dx + dy * dy]


def line_width(line_pairs):
    return 2 * clamp(line_pairs, MIN_LINE_PAIRS, MAX_LINE_PAIRS)


# PIXELS AND RESULTS
@dataclass(frozen=True, slots=True)
class Pixel:
    vx: int
    vy: int
    luma: int
    occluded: bool = False

    def __post_init__(self):
        assert VECTOR_MIN <= self.vx <= VECTOR_MAX, self.vx
        assert VECTOR_MIN <= self.vy <= VECTOR_MAX, self.vy
        assert 0 <= self.luma <= LUMA_MAX, self.luma

    def pack(self):
        return ((self.vx & 0xFFF)
                | (self.vy & 0xFFF) << 12
                | self.luma << 24
                | int(self.occluded) << 32)

    @classmethod
    def unpack(cls, word):
        return cls(to_signed(word, 12), to_signed(word >> 12, 12),
                   word >> 24 & 0xFF, bool(word >> 32 & 1))


@dataclass(frozen=True, slots=True)
class Result:
    index: int
    vx: int
    vy: int

    def pack_tile(self):
        return (self.vx & 0xFFF) | (self.vy & 0xFFF) << 12 | self.index << 24

    def pack_output(self, start_of_frame, end_of_line, end_of_frame):
        return ((self.vx & 0xFFF)
                | (self.vy & 0xFFF) << 12
                | int(start_of_frame) << 24
                | int(end_of_line) << 25
                | int(end_of_frame) << 26
                | self.index << 27)


# LOOK-UP TABLES
@dataclass(frozen=True)
class Luts:
    range_lut: tuple = DEFAULT_RANGE_LUT
    spatial_lut: tuple = DEFAULT_SPATIAL_LUT

    def __post_init__(self):
        object.__setattr__(self, "range_lut", tuple(self.range_lut))
        object.__setattr__(self, "spatial_lut", tuple(self.spatial_lut))
        assert len(self.range_lut) == RANGE_ENTRIES
        assert len(self.spatial_lut) == SPATIAL_ENTRIES
        assert all(0 <= v < 1 << RANGE_BITS for v in self.range_lut)
        assert all(0 <= v < 1 << SPATIAL_BITS for v in self.spatial_lut)

    def entries(self):
        return list(self.range_lut) + list(self.spatial_lut)


DEFAULT_LUTS = Luts()


# WEIGHTS
def weight(neighbour, centre, position, luts):
    if neighbour.occluded:
        return 0
    d = min(abs(neighbour.luma - centre.luma), 63)
    product = luts.range_lut[d] * luts.spatial_lut[position_class(position)]
    value = min(63, (product + 8) >> 4)
    assert 0 <= value < 1 << WEIGHT_BITS
    return value


def window_weights(window, luts):
    centre = window[CENTRE]
    return [weight(pixel, centre, k, luts) for k, pixel in enumerate(window)]


# COSTS AND ARGMIN
def window_costs(window, weights):
    terms = [(pixel.vx, pixel.vy, w) for pixel, w in zip(window, weights) if w]
    costs = []
    for candidate in window:
        cost = sum(w * (abs(candidate.vx - vx) + abs(candidate.vy - vy))
                   for vx, vy, w in terms)
        assert 0 <= cost < 1 << COST_BITS, cost
        costs.append(cost)
    return costs


def refine_window(window, luts):
    assert len(window) == POSITIONS
    weights = window_weights(window, luts)
    if not any(weights):
        centre = window[CENTRE]
        return Result(CENTRE, centre.vx, centre.vy)

    costs = window_costs(window, weights)
    best = 0
    for k in range(1, POSITIONS):
        if costs[k] < costs[best]:
            best = k
    return Result(best, window[best].vx, window[best].vy)


# WINDOWS
def extract_window(rows, x, y):
    height, width = len(rows), len(rows[0])
    return [rows[clamp(y + dy, 0, height - 1)][clamp(x + dx, 0, width - 1)]
            for dy in range(-2, 3) for dx in range(-2, 3)]


@dataclass(frozen=True, slots=True)
class ColumnBeat:
    last: bool
    slots: int
    data: int

    def pack(self):
        return int(self.last) << 170 | self.slots << 165 | self.data


def column_beats(rows, x, y):
    # One beat per distinct input column, so border windows get merged slot masks
    height, width = len(rows), len(rows[0])
    columns = [clamp(x - 2 + j, 0, width - 1) for j in range(WINDOW_SIDE)]
    beats = []
    for column in sorted(set(columns)):
        slots = sum(1 << j for j in range(WINDOW_SIDE) if columns[j] == column)
        data = 0
        for i in range(WINDOW_SIDE):
            pixel = rows[clamp(y - 2 + i, 0, height - 1)][column]
            data |= pixel.pack() << (PIXEL_BITS * i)
        beats.append(ColumnBeat(bool(slots & 0x10), slots, data))
    return beats


def capture_windows(beats):
    # Rebuild windows from column beats, holding the tile's ordering rules
    windows = []
    bank = [None] * WINDOW_SIDE
    next_slot = 0
    for beat in beats:
        if not beat.slots:
            continue
        for j in range(WINDOW_SIDE):
            if beat.slots >> j & 1:
                if j != next_slot:
                    raise ValueError(f"slot {j} set out of order")
                bank[j] = [Pixel.unpack(beat.data >> (PIXEL_BITS * i) & PIXEL_MASK)
                           for i in range(WINDOW_SIDE)]
                next_slot += 1
        if beat.last != bool(beat.slots & 0x10):
            raise ValueError("last flag does not match slot 4")
        if beat.last:
            windows.append([bank[j][i] for i in range(WINDOW_SIDE)
                            for j in range(WINDOW_SIDE)])
            bank = [None] * WINDOW_SIDE
            next_slot = 0
    if next_slot:
        raise ValueError("beats end inside a window")
    return windows


# FRAMES AND STREAMS
def refine_frame(rows, luts):
    width = len(rows[0])
    assert all(len(row) == width for row in rows)
    return [[refine_window(extract_window(rows, x, y), luts) for x in range(width)]
            for y in range(len(rows))]


def output_words(rows, luts):
    results = refine_frame(rows, luts)
    height, width = len(rows), len(rows[0])
    words = []
    for y, line in enumerate(results):
        for x, result in enumerate(line):
            words.append(result.pack_output(
                x == 0 and y == 0,
                x == width - 1,
                x == width - 1 and y == height - 1))
    return words


@dataclass
class FrameConfig:
    line_pairs: int = DEFAULT_LINE_PAIRS
    luts: Luts = field(default_factory=Luts)


@dataclass
class StreamResult:
    words: list
    frame_lengths: list
    stray_end_of_frame: bool


def split_frames(flow_in, configs):
    # A set end-of-frame bit ends the frame only on the last pixel of a line
    frames = []
    stray = False
    position = 0
    while position < len(flow_in):
        if len(frames) >= len(configs):
            raise ValueError("stream holds more frames than configurations")
        width = line_width(configs[len(frames)].line_pairs)
        rows, line = [], []
        while True:
            if position >= len(flow_in):
                raise ValueError("stream ends inside a frame")
            word = flow_in[position]
            position += 1
            line.append(Pixel.unpack(word & PIXEL_MASK))
            end = bool(word >> END_OF_FRAME_BIT & 1)
            if len(line) == width:
                rows.append(line)
                line = []
                if end:
                    break
            elif end:
                stray = True
        frames.append(rows)
    return frames, stray


def refine_stream(flow_in, configs):
    frames, stray = split_frames(flow_in, configs)
    words = []
    lengths = []
    for rows, config in zip(frames, configs):
        frame_words = output_words(rows, config.luts)
        words.extend(frame_words)
        lengths.append(len(frame_words))
    return StreamResult(words, lengths, stray)


def flow_in_words(rows, rng=None, stray_end=()):
    height, width = len(rows), len(rows[0])
    words = []
    for y, line in enumerate(rows):
        for x, pixel in enumerate(line):
            end = (x == width - 1 and y == height - 1) or (x, y) in stray_end
            word = pixel.pack() | int(end) << END_OF_FRAME_BIT
            if rng is not None:
                word |= rng.getrandbits(30) << 34
            words.append(word)
    return words
