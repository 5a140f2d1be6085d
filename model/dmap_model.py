import functools
import math
from dataclasses import dataclass, field


# MODULATIONS

@dataclass(frozen=True)
class Modulation:
    name: str
    code: int
    bits: int
    levels: int
    norm: int
    angle: float  # radians

    @property
    def candidates(self):
        return 64 if self.levels == 16 else self.levels * self.levels

    @property
    def window(self):
        return 8 if self.levels == 16 else self.levels


QPSK = Modulation("qpsk", 0, 2, 2, 2, math.radians(29.0))
QAM16 = Modulation("16qam", 1, 4, 4, 10, math.radians(16.8))
QAM64 = Modulation("64qam", 2, 6, 8, 42, math.radians(8.6))
QAM256 = Modulation("256qam", 3, 8, 16, 170, math.atan(1 / 16))
MODULATIONS = (QPSK, QAM16, QAM64, QAM256)

SHORT_FRAME_BITS = 16200
LONG_FRAME_BITS = 64800
PRIOR_SCALE = 4096
LLR_MAX = 127


# AXIS TABLES

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def level(mod, index):
    return -(mod.levels - 1) + 2 * index


def axis_tables(mod):
    unit = 256 / math.sqrt(mod.norm)
    plain = tuple(round_half_away(unit * level(mod, i)) for i in range(mod.levels))
    cosine = tuple(round_half_away(unit * level(mod, i) * math.cos(mod.angle)) for i in range(mod.levels))
    sine = tuple(round_half_away(unit * level(mod, i) * math.sin(mod.angle)) for i in range(mod.levels))
    return plain, cosine, sine


# Upper halves (indices K/2 to K-1) of N, C and S as the specification lists them.
TYPED_TABLES = {
    0: ((181,), (158,), (88,)),
    1: ((81, 243), (77, 232), (23, 70)),
    2: ((40, 119, 198, 277), (39, 117, 195, 273), (6, 18, 30, 41)),
    3: ((20, 59, 98, 137, 177, 216, 255, 295),
        (20, 59, 98, 137, 176, 216, 255, 294),
        (1, 4, 6, 9, 11, 13, 16, 18)),
}

TABLES = {mod.code: axis_tables(mod) for mod in MODULATIONS}

for _mod in MODULATIONS:
    for _table, _typed in zip(TABLES[_mod.code], TYPED_TABLES[_mod.code]):
        assert _table[_mod.levels // 2:] == _typed, (_mod.name, _table, _typed)


# BIT LABELS

def gray(value):
    return value ^ (value >> 1)


def axis_label(mod, index):
    width = mod.bits // 2
    code = gray(mod.levels - 1 - index)
    return tuple((code >> (width - 1 - position)) & 1 for position in range(width))


@functools.cache
def point_label(mod, ia, ib):
    real = axis_label(mod, ia)
    imaginary = axis_label(mod, ib)
    bits = []
    for real_bit, imaginary_bit in zip(real, imaginary):
        bits.append(real_bit)
        bits.append(imaginary_bit)
    return tuple(bits)


@functools.cache
def position(mod, rotation, ia, ib):
    plain, cosine, sine = TABLES[mod.code]
    if rotation:
        return cosine[ia] - sine[ib], sine[ia] + cosine[ib]
    return plain[ia], plain[ib]


# 256-QAM WINDOW

def derotation_weights(rotation):
    if not rotation:
        return 4096, 0
    return (round_half_away(4096 * math.cos(QAM256.angle)),
            round_half_away(4096 * math.sin(QAM256.angle)))


assert derotation_weights(True) == (4088, 256)

THRESHOLDS = tuple(round_half_away(4096 * 256 * (2 * j - 9) / math.sqrt(170)) for j in range(1, 9))

assert THRESHOLDS == (-562955, -402111, -241266, -80422, 80422, 241266, 402111, 562955)


def window_start(coordinate):
    return sum(1 for threshold in THRESHOLDS if coordinate >= threshold)


def window(rotation, i, q):
    cw, sw = derotation_weights(rotation)
    u = i * cw + q * sw
    v = q * cw - i * sw
    return window_start(u), window_start(v)


def candidates(mod, rotation, i, q):
    if mod.levels == 16:
        sa, sb = window(rotation, i, q)
    else:
        sa, sb = 0, 0
    width = mod.window
    return [(sa + n // width, sb + n % width) for n in range(mod.candidates)]


# POINT WORD

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack(word):
    return (signed(word, 10), signed(word >> 10, 10), (word >> 20) & 63, (word >> 26) & 63)


def pack(i, q, weight_i, weight_q):
    assert -512 <= i <= 511 and -512 <= q <= 511
    assert 0 <= weight_i <= 63 and 0 <= weight_q <= 63
    return (i & 1023) | ((q & 1023) << 10) | (weight_i << 20) | (weight_q << 26)


# METRIC

def metric(word, x, y, bits, priors):
    i, q, weight_i, weight_q = unpack(word)
    distance = weight_i * (i - x) ** 2 + weight_q * (q - y) ** 2
    prior_sum = sum(prior for prior, bit in zip(priors, bits) if bit)
    total = distance + prior_sum * PRIOR_SCALE
    assert 0 <= distance < 1 << 27
    assert -(1 << 11) <= prior_sum < 1 << 11
    assert -(1 << 27) <= total < 1 << 27
    return distance, prior_sum, total


def minima(mod, rotation, word, priors):
    i, q, _, _ = unpack(word)
    held = [[None, None] for _ in range(mod.bits)]
    for ia, ib in candidates(mod, rotation, i, q):
        x, y = position(mod, rotation, ia, ib)
        bits = point_label(mod, ia, ib)
        total = metric(word, x, y, bits, priors)[2]
        for k, bit in enumerate(bits):
            if held[k][bit] is None or total < held[k][bit]:
                held[k][bit] = total
    return held


# LLR_WIDTH 0 to 3 sends 8- to 5-bit LLRs.
def llr_limit(llr_width):
    assert 0 <= llr_width <= 3
    return LLR_MAX >> llr_width


def round_llr(extrinsic, llr_width=0):
    limit = llr_limit(llr_width)
    return max(-limit, min(limit, (extrinsic + PRIOR_SCALE // 2) >> 12))


def demap_point(mod, rotation, word, priors=None, llr_width=0):
    if priors is None:
        priors = [0] * mod.bits
    limit = llr_limit(llr_width)
    llrs = []
    for k, (min_zero, min_one) in enumerate(minima(mod, rotation, word, priors)):
        if min_one is None:
            llrs.append(limit)
        elif min_zero is None:
            llrs.append(-limit)
        else:
            llrs.append(round_llr(min_one - min_zero - priors[k] * PRIOR_SCALE, llr_width))
    return llrs


def llr_word(llrs):
    word = 0
    for k, llr in enumerate(llrs):
        word |= (llr & 255) << (8 * k)
    return word


# REALIGNMENT

def realign(cells, rotation):
    if not rotation:
        return list(cells)
    count = len(cells)
    points = []
    for index in range(count):
        partner = cells[(index + 1) % count]
        points.append((cells[index] & 0x03F003FF) | (partner & 0xFC0FFC00))
    return points


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    word: int

    @property
    def enable(self):
        return self.word & 1

    @property
    def modulation(self):
        return MODULATIONS[(self.word >> 1) & 3]

    @property
    def long_frame(self):
        return bool((self.word >> 3) & 1)

    @property
    def rotation(self):
        return bool((self.word >> 4) & 1)

    @property
    def passes_field(self):
        return ((self.word >> 5) & 3) + 1

    @property
    def llr_width(self):
        return (self.word >> 7) & 3

    @property
    def points(self):
        bits = LONG_FRAME_BITS if self.long_frame else SHORT_FRAME_BITS
        return bits // self.modulation.bits

    @property
    def passes(self):
        if self.long_frame or self.modulation is QPSK:
            return 1
        return self.passes_field


def config_word(modulation, long_frame=False, rotation=True, passes=1, llr_width=0):
    assert 1 <= passes <= 4
    assert 0 <= llr_width <= 3
    return (1 | (modulation.code << 1) | (int(long_frame) << 3) | (int(rotation) << 4) | ((passes - 1) << 5)
            | (llr_width << 7))


# FRAMING

@dataclass
class Block:
    config: Config
    first_cell: int
    cells: list = field(default_factory=list)
    misplaced: int = 0

    @property
    def complete(self):
        return len(self.cells) == self.config.points


def frame(stream, configs):
    """Split (cell_first, cell_data) pairs into blocks, taking one configuration per block start."""
    configs = iter(configs)
    blocks = []
    discarded = []
    current = None
    for index, (first, data) in enumerate(stream):
        if current is not None and not current.complete:
            current.cells.append(data)
            current.misplaced += first
        elif first:
            word = next(configs, None)
            if word is None:
                raise ValueError(f"cell_first at cell {index} has no configuration left")
            config = Config(word)
            assert config.enable, f"block at cell {index} starts with ENABLE clear"
            current = Block(config, index, [data])
            blocks.append(current)
        else:
            discarded.append(index)
    return blocks, discarded


# PRIOR BANKS

PRIOR_WORDS = 2048


class PriorMemory:
    def __init__(self):
        self.words = {}

    def write(self, address, data):
        assert 0 <= address < PRIOR_WORDS
        self.words[address] = data & ((1 << 64) - 1)

    def llr(self, index):
        address = index // 8
        if address not in self.words:
            raise ValueError(f"prior word {address} read before any write")
        return signed(self.words[address] >> (8 * (index % 8)), 8)

    def priors(self, mod, point):
        return [self.llr(point * mod.bits + k) for k in range(mod.bits)]


# BLOCK SEQUENCING

def demap_pass(config, points, memory=None):
    mod = config.modulation
    llrs = []
    for index, word in enumerate(points):
        priors = memory.priors(mod, index) if memory is not None else None
        llrs.append(demap_point(mod, config.rotation, word, priors, config.llr_width))
    return llrs


@dataclass
class BlockReport:
    config: Config
    first_cell: int
    misplaced: int
    completed: int


@dataclass
class StreamResult:
    beats: list
    blocks: list
    discarded: list
    pending_cells: int


def run_stream(stream, configs, decoder, memory=None):
    """Demap a cell stream.

    decoder(block_index, pass_number, llrs) returns the prior writes [(address, data, last)]
    that start the pass after pass_number. The list must end with its only last write.
    """
    memory = memory if memory is not None else PriorMemory()
    blocks, discarded = frame(stream, configs)
    beats = []
    reports = []
    pending = 0
    completed = 0
    for block_index, block in enumerate(blocks):
        if not block.complete:
            pending = len(block.cells)
            break
        config = block.config
        points = realign(block.cells, config.rotation)
        llrs = demap_pass(config, points)
        for pass_number in range(1, config.passes + 1):
            if pass_number > 1:
                writes = decoder(block_index, pass_number - 1, llrs)
                assert writes and all(not last for _, _, last in writes[:-1]) and writes[-1][2]
                for address, data, _ in writes:
                    memory.write(address, data)
                llrs = demap_pass(config, points, memory)
            final = int(pass_number == config.passes)
            for index, point_llrs in enumerate(llrs):
                beats.append((int(index == config.points - 1), final, llr_word(point_llrs)))
        completed += 1
        reports.append(BlockReport(config, block.first_cell, block.misplaced, completed))
    return StreamResult(beats, reports, discarded, pending)


# MEMORY SELF-TEST

MBIST_ARRAYS = 8
MBIST_STACK = 4
MBIST_ROWS = 512
MBIST_WORD = (1 << 64) - 1
MBIST_KEY = 0xA5

# March C-: order and operations of each element, one operation a cycle
MARCH_C_MINUS = (
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
)

# INJECT_TARGET: (row, bit, background)
INJECT_TARGETS = ((0x000, 0, 0), (0x1FF, 63, 1))

# Edges after edge A (RUNNING rises) at which operation n meets the SRAMs, and
# after which its read data is compared. DONE rises one edge after the last compare.
APPLY_OFFSET = 2
COMPARE_OFFSET = 4
DONE_AFTER_COMPARE = 1

# Edges from the start's arrival in the dmap domain (edge S) to edge A, and from
# DONE to the edge at which cell_ready may rise again
ACCEPT_AFTER_START = 2
READY_AFTER_DONE = 1


def checkerboard(row):
    """D0 of the checkerboard background for the cells of the macro's datasheet layout."""
    physical_row = ~(row >> 2) & 0x7F
    column = row & 3
    word = 0
    for bit in range(64):
        if bit < 32:
            topological = bit * 4 + 3 - column
        else:
            topological = bit * 4 + column
        word |= ((topological + physical_row) & 1) << bit
    return word


def background_word(background, row):
    return 0 if background == 0 else checkerboard(row)


@dataclass(frozen=True)
class MarchOp:
    index: int                     # operation number n
    array: int                     # west-stack array k; array k + 4 runs with it
    background: int
    element: int
    row: int
    write: bool
    data: int                      # written, or expected from a good array


def march_ops():
    ops = []
    for array in range(MBIST_STACK):
        for background in (0, 1):
            for element, (order, operations) in enumerate(MARCH_C_MINUS):
                rows = range(MBIST_ROWS) if order == "up" else range(MBIST_ROWS - 1, -1, -1)
                for row in rows:
                    zero = background_word(background, row)
                    for operation in operations:
                        data = zero if operation[1] == "0" else zero ^ MBIST_WORD
                        ops.append(MarchOp(len(ops), array, background, element, row, operation[0] == "w", data))
    return ops


MARCH_OPS = tuple(march_ops())
MBIST_OPERATIONS = len(MARCH_OPS)
MBIST_RUN_CYCLES = (MBIST_OPERATIONS - 1) + COMPARE_OFFSET + DONE_AFTER_COMPARE


def mbist_ctrl(start=True, inject=False, array=0, target=0, irq_enable=False, key=MBIST_KEY):
    assert 0 <= array < MBIST_ARRAYS and target in (0, 1)
    return int(start) | (int(inject) << 1) | (array << 2) | (target << 5) | (int(irq_enable) << 6) | (key << 8)


@dataclass(frozen=True)
class CellDefect:
    """A bit cell that reads a fixed value, or that flips once before operation `at`."""
    array: int
    row: int
    bit: int
    stuck: int = None
    at: int = None

    def __post_init__(self):
        assert (self.stuck is None) != (self.at is None)


@dataclass
class MbistResult:
    fail: int
    mask: int
    first_array: int
    first_row: int
    first_op: int                  # operation of the first mismatch, None without one
    operations: int
    run_cycles: int
    first_apply: int
    contents: list

    @property
    def status(self):
        """MBIST_STATUS once the run is DONE and no start was refused."""
        return (1 << 1) | (self.fail << 2) | (self.mask << 4) | (self.first_array << 12) | (self.first_row << 15)


def mbist_run(inject=False, inject_array=0, inject_target=0, defects=(), contents=None):
    """One self-test run over the eight arrays, from the given contents (default all zero)."""
    arrays = [list(rows) for rows in contents] if contents else [[0] * MBIST_ROWS for _ in range(MBIST_ARRAYS)]
    flips = {}
    stuck = []
    for defect in defects:
        if defect.at is None:
            stuck.append(defect)
        else:
            flips.setdefault(defect.at, []).append(defect)

    def settle(array, row):
        for defect in stuck:
            if defect.array == array and defect.row == row:
                bit = 1 << defect.bit
                arrays[array][row] = (arrays[array][row] & ~bit) | (bit if defect.stuck else 0)

    for array in range(MBIST_ARRAYS):
        for row in range(MBIST_ROWS):
            settle(array, row)

    inject_row, inject_bit, inject_background = INJECT_TARGETS[inject_target]
    mask = 0
    first = None
    for op in MARCH_OPS:
        for defect in flips.get(op.index, ()):
            arrays[defect.array][defect.row] ^= 1 << defect.bit
            settle(defect.array, defect.row)
        for array in (op.array, op.array + MBIST_STACK):
            if op.write:
                arrays[array][op.row] = op.data
                settle(array, op.row)
                continue
            expected = op.data
            if inject and array == inject_array and op.row == inject_row and op.background == inject_background:
                expected ^= 1 << inject_bit
            if arrays[array][op.row] != expected:
                mask |= 1 << array
                if first is None:
                    first = (array, op.row, op.index)
    first_array, first_row, first_op = first if first else (0, 0, None)
    return MbistResult(int(mask != 0), mask, first_array, first_row, first_op, MBIST_OPERATIONS, MBIST_RUN_CYCLES,
                       APPLY_OFFSET, arrays)
