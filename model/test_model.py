import random
import re
from pathlib import Path

import pytest

import dmap_model as model
import gen_cases
from dmap_model import QPSK, QAM16, QAM64, QAM256, MODULATIONS

ROOT = Path(__file__).resolve().parents[1]
PLAN = ROOT / "doc" / "plan.rst"


# TABLES

@pytest.mark.parametrize("mod", MODULATIONS, ids=lambda mod: mod.name)
def test_tables_are_odd(mod):
    for table in model.TABLES[mod.code]:
        assert len(table) == mod.levels
        for i in range(mod.levels):
            assert table[mod.levels - 1 - i] == -table[i]


def typed_plan_tables():
    names = {"QPSK": QPSK, "16-QAM": QAM16, "64-QAM": QAM64, "256-QAM": QAM256}
    rows = {}
    in_table = False
    for line in PLAN.read_text().splitlines():
        if "N(K/2 .. K-1)" in line:
            in_table = True
            continue
        if not in_table:
            continue
        fields = re.split(r"\s{2,}", line.strip())
        if fields[0] in names:
            rows[names[fields[0]].code] = tuple(tuple(int(value) for value in column.split()) for column in fields[1:])
        if len(rows) == len(names):
            break
    return rows


def test_tables_match_plan():
    rows = typed_plan_tables()
    assert sorted(rows) == [0, 1, 2, 3]
    for mod in MODULATIONS:
        upper = tuple(table[mod.levels // 2:] for table in model.TABLES[mod.code])
        assert upper == rows[mod.code], mod.name


def test_window_constants():
    assert model.derotation_weights(True) == (4088, 256)
    assert model.derotation_weights(False) == (4096, 0)
    assert model.THRESHOLDS == (-562955, -402111, -241266, -80422, 80422, 241266, 402111, 562955)


# LABELS

def test_64qam_real_axis_labels():
    labels = ["".join(str(bit) for bit in model.axis_label(QAM64, i)) for i in range(8)]
    assert labels == ["100", "101", "111", "110", "010", "011", "001", "000"]


def test_16qam_point_label_interleaves_axes():
    # y0 y2 from the real axis, y1 y3 from the imaginary axis
    assert model.point_label(QAM16, 0, 3) == (1, 0, 0, 0)
    assert model.point_label(QAM16, 3, 0) == (0, 1, 0, 0)
    assert model.point_label(QAM16, 1, 2) == (1, 0, 1, 1)


# REALIGNMENT

def test_realignment_tiny_block():
    cells = [model.pack(10 + n, -20 - n, 30 + n, 40 + n) for n in range(3)]
    rotated = [model.unpack(word) for word in model.realign(cells, True)]
    assert rotated == [(10, -21, 30, 41), (11, -22, 31, 42), (12, -20, 32, 40)]
    plain = [model.unpack(word) for word in model.realign(cells, False)]
    assert plain == [(10, -20, 30, 40), (11, -21, 31, 41), (12, -22, 32, 42)]


# NOISE-FREE POINTS

@pytest.mark.parametrize("rotation", [False, True], ids=["plain", "rotated"])
@pytest.mark.parametrize("mod", MODULATIONS, ids=lambda mod: mod.name)
def test_noise_free_point_signs(mod, rotation):
    for ia in range(mod.levels):
        for ib in range(mod.levels):
            x, y = model.position(mod, rotation, ia, ib)
            llrs = model.demap_point(mod, rotation, model.pack(x, y, 63, 63))
            for bit, llr in zip(model.point_label(mod, ia, ib), llrs):
                assert (llr > 0) if bit == 0 else (llr < 0), (ia, ib, llrs)


# SATURATION AND MISSING HYPOTHESES

def test_rounding_half_up():
    assert model.round_llr(2047) == 0
    assert model.round_llr(2048) == 1
    assert model.round_llr(-2048) == 0
    assert model.round_llr(-2049) == -1
    assert model.round_llr(-6144) == -1
    assert model.round_llr(127 * 4096 + 2047) == 127
    assert model.round_llr(1 << 27) == 127
    assert model.round_llr(-(1 << 27)) == -127


def test_saturation():
    assert model.demap_point(QPSK, False, model.pack(-512, 511, 63, 63)) == [-127, 127]
    assert model.demap_point(QPSK, True, model.pack(511, -512, 63, 63)) == [127, -127]


def test_no_candidate_rule():
    priors = [127] * 8
    low = model.demap_point(QAM256, False, model.pack(-512, 0, 0, 0), priors)
    assert low[0] == -127
    high = model.demap_point(QAM256, False, model.pack(511, 0, 0, 0), [-128] * 8)
    assert high[0] == 127
    corner = model.demap_point(QAM256, True, model.pack(511, -512, 0, 0), priors)
    assert corner[0] == 127 and corner[1] == -127


def test_metric_extremes_stay_in_range():
    for mod in MODULATIONS:
        for rotation in (False, True):
            for i in (-512, 511):
                for q in (-512, 511):
                    word = model.pack(i, q, 63, 63)
                    model.demap_point(mod, rotation, word, [-128] * mod.bits)
                    model.demap_point(mod, rotation, word, [127] * mod.bits)


# LLR WIDTH

WIDTHS = ((0, 127), (1, 63), (2, 31), (3, 15))


def clip(values, limit):
    return [max(-limit, min(limit, value)) for value in values]


def test_llr_width_field():
    for llr_width, _ in WIDTHS:
        word = model.config_word(QAM64, passes=2, llr_width=llr_width)
        assert word >> 7 == llr_width
        assert word & 0x7F == model.config_word(QAM64, passes=2)
        assert model.Config(word).llr_width == llr_width
    assert model.Config(0x7F).llr_width == 0


@pytest.mark.parametrize("llr_width, limit", WIDTHS)
def test_rounding_and_saturation_per_width(llr_width, limit):
    assert model.llr_limit(llr_width) == limit
    assert model.round_llr(limit * 4096 + 2047, llr_width) == limit
    assert model.round_llr(limit * 4096 + 2048, llr_width) == limit
    assert model.round_llr((limit - 1) * 4096 + 2048, llr_width) == limit
    assert model.round_llr((limit - 1) * 4096 + 2047, llr_width) == limit - 1
    assert model.round_llr(-limit * 4096 - 2048, llr_width) == -limit
    assert model.round_llr(-limit * 4096 - 2049, llr_width) == -limit
    assert model.round_llr(-(limit - 1) * 4096 - 2049, llr_width) == -limit
    assert model.round_llr(-(limit - 1) * 4096 - 2048, llr_width) == -(limit - 1)
    assert model.round_llr(1 << 27, llr_width) == limit
    assert model.round_llr(-(1 << 27), llr_width) == -limit
    assert model.round_llr(2048, llr_width) == 1
    assert model.round_llr(-2048, llr_width) == 0


@pytest.mark.parametrize("llr_width, limit", WIDTHS)
def test_saturated_bytes_are_sign_extended(llr_width, limit):
    llrs = model.demap_point(QPSK, False, model.pack(-512, 511, 63, 63), llr_width=llr_width)
    assert llrs == [-limit, limit]
    word = model.llr_word(llrs)
    assert word == (limit << 8) | (256 - limit)
    assert word >> 16 == 0
    negative = word & 255
    assert negative >> (7 - llr_width) == (1 << (llr_width + 1)) - 1


def test_narrow_bytes_by_hand():
    assert model.llr_word([-15, 15, -1, 0]) == 0x00_FF_0F_F1
    assert model.llr_word([-63, 63, -31, 31]) == 0x1F_E1_3F_C1


@pytest.mark.parametrize("llr_width, limit", WIDTHS)
def test_no_candidate_rule_per_width(llr_width, limit):
    priors = [127] * 8
    low = model.demap_point(QAM256, False, model.pack(-512, 0, 0, 0), priors, llr_width)
    assert low[0] == -limit
    high = model.demap_point(QAM256, False, model.pack(511, 0, 0, 0), [-128] * 8, llr_width)
    assert high[0] == limit
    corner = model.demap_point(QAM256, True, model.pack(511, -512, 0, 0), priors, llr_width)
    assert corner[0] == limit and corner[1] == -limit


@pytest.mark.parametrize("mod", MODULATIONS, ids=lambda mod: mod.name)
def test_narrow_widths_clip_the_full_width(mod):
    rng = random.Random(100 + mod.code)
    clipped = 0
    for _ in range(200):
        word = model.pack(rng.randrange(-512, 512), rng.randrange(-512, 512), rng.randrange(64), rng.randrange(64))
        priors = [rng.randrange(-128, 128) for _ in range(mod.bits)]
        full = model.demap_point(mod, True, word, priors)
        assert full == model.demap_point(mod, True, word, priors, 0)
        for llr_width, limit in WIDTHS[1:]:
            narrow = model.demap_point(mod, True, word, priors, llr_width)
            assert narrow == clip(full, limit)
            clipped += narrow != full
    assert clipped > 0


def test_each_block_keeps_its_own_width():
    # Two 16-QAM blocks with two passes each, the first at width 3 and the second at width 0
    configs = [model.config_word(QAM16, rotation=False, passes=2, llr_width=3),
               model.config_word(QAM16, rotation=False, passes=2)]
    cells = [model.pack((n * 37) % 1024 - 512, (n * 91) % 1024 - 512, n % 64, (n * 7) % 64) for n in range(4050)]
    stream = [(int(n == 0), cell) for n, cell in enumerate(cells)] * 2

    def decoder(block, pass_number, llrs):
        return [(w, 0x7F80_0102_FEFD_4040 if w % 2 else 0, w == 2024) for w in range(2025)]

    result = model.run_stream(stream, configs, decoder)
    assert len(result.beats) == 4 * 4050
    narrow = [beat for _, _, beat in result.beats[:8100]]
    full = [beat for _, _, beat in result.beats[8100:]]
    assert narrow != full
    for narrow_word, full_word in zip(narrow, full):
        full_llrs = [model.signed(full_word >> (8 * k), 8) for k in range(4)]
        assert narrow_word == model.llr_word(clip(full_llrs, 15))
    assert max(abs(model.signed(word >> (8 * k), 8)) for word in full for k in range(4)) == 127


# HAND-WORKED EXAMPLE

def test_hand_worked_qpsk_metric():
    # QPSK, rotation off, I 100, Q -50, weights 3 and 5, priors 10 and -20
    word = model.pack(100, -50, 3, 5)
    priors = [10, -20]
    expected = {
        (0, 0): (322688, -10, 281728),
        (0, 1): (503688, 10, 544648),
        (1, 0): (105488, -20, 23568),
        (1, 1): (286488, 0, 286488),
    }
    for (ia, ib), values in expected.items():
        x, y = model.position(QPSK, False, ia, ib)
        bits = model.point_label(QPSK, ia, ib)
        assert model.metric(word, x, y, bits, priors) == values
    assert model.minima(QPSK, False, word, priors) == [[23568, 281728], [286488, 23568]]
    assert model.demap_point(QPSK, False, word, priors) == [53, -44]


# FRAMING

def test_framing_counts_and_discards():
    config = model.config_word(QPSK, rotation=True)
    count = 8100
    stream = [(0, 1), (0, 2), (0, 3)]
    stream += [(1, 100)] + [(int(n in (10, 11)), 100 + n) for n in range(1, count)]
    stream += [(0, 4), (0, 5)]
    stream += [(1, 200)] + [(int(n == count - 1), 200 + n) for n in range(1, count)]
    stream += [(0, 6)]
    blocks, discarded = model.frame(stream, [config, config])
    assert [block.first_cell for block in blocks] == [3, count + 5]
    assert [block.misplaced for block in blocks] == [2, 1]
    assert all(block.complete for block in blocks)
    assert discarded == [0, 1, 2, count + 3, count + 4, 2 * count + 5]
    assert blocks[1].cells[:2] == [200, 201]


def test_framing_needs_a_configuration_per_block():
    with pytest.raises(ValueError):
        model.frame([(1, 0)], [])


# PASSES AND PRIORS

def test_pass_count_rule():
    assert model.Config(model.config_word(QPSK, passes=4)).passes == 1
    assert model.Config(model.config_word(QAM256, long_frame=True, passes=3)).passes == 1
    assert model.Config(model.config_word(QAM16, passes=3)).passes == 3
    assert model.Config(model.config_word(QAM64, long_frame=True)).points == 10800
    assert model.Config(model.config_word(QAM256)).points == 2025


def test_prior_addressing_64qam():
    memory = model.PriorMemory()
    memory.write(0, 0x80_7F_06_05_04_03_02_01)
    memory.write(1, 0x0F_0E_0D_0C_FE_FD_FC_FB)
    assert memory.priors(QAM64, 0) == [1, 2, 3, 4, 5, 6]
    assert memory.priors(QAM64, 1) == [127, -128, -5, -4, -3, -2]
    with pytest.raises(ValueError):
        memory.priors(QAM64, 2)


def test_unused_output_bytes_are_zero():
    assert model.llr_word([-1, 2, -127, 127]) == 0x7F_81_02_FF


def test_second_pass_uses_last_write():
    config = model.config_word(QAM16, rotation=False, passes=2)
    cells = [model.pack((n * 37) % 1024 - 512, (n * 91) % 1024 - 512, n % 64, (n * 7) % 64) for n in range(4050)]
    stream = [(int(n == 0), cell) for n, cell in enumerate(cells)]

    def clean(block, pass_number, llrs):
        return [(w, 0x0102030405060708 * (w % 3), w == 2024) for w in range(2025)]

    def repeated(block, pass_number, llrs):
        writes = [(w, 0x7F7F7F7F80808080, False) for w in range(0, 2025, 5)]
        return writes + clean(block, pass_number, llrs)

    first = model.run_stream(stream, [config], clean)
    second = model.run_stream(stream, [config], repeated)
    assert len(first.beats) == 8100
    assert [n for n, (last, _, _) in enumerate(first.beats) if last] == [4049, 8099]
    assert [final for _, final, _ in first.beats] == [0] * 4050 + [1] * 4050
    assert first.beats == second.beats
    assert first.beats[4050:] != first.beats[:4050]
    assert first.blocks[0].completed == 1


# TRANSMITTER AGAINST MODEL

@pytest.mark.parametrize("rotation", [False, True], ids=["plain", "rotated"])
@pytest.mark.parametrize("mod", MODULATIONS, ids=lambda mod: mod.name)
def test_transmitter_and_model_agree(mod, rotation):
    labels, symbols = gen_cases.transmit(random.Random(mod.code), mod, rotation, 300)
    cells = [model.pack(gen_cases.quantize(256 * symbol.real, -512, 511),
                        gen_cases.quantize(256 * symbol.imag, -512, 511), 63, 63) for symbol in symbols]
    for word, label in zip(model.realign(cells, rotation), labels):
        llrs = model.demap_point(mod, rotation, word)
        assert all((llr > 0) if bit == 0 else (llr < 0) for bit, llr in zip(label, llrs))


# COMMITTED CASES

@pytest.mark.parametrize("name", ["framing", "qam16_3_passes"])
def test_committed_case_matches_model(name):
    gen_cases.check_case(ROOT / "tests" / "cases" / name)


# MEMORY SELF-TEST

def plan_table(heading):
    """Rows of the plan's simple table whose header line starts with the given words."""
    lines = PLAN.read_text().splitlines()
    start = next(n for n, line in enumerate(lines) if line.startswith(heading))
    rows = []
    for line in lines[start + 2:]:
        if line.startswith("="):
            break
        rows.append(re.split(r"\s{2,}", line.strip()))
    return rows


def test_march_elements_match_plan():
    rows = plan_table("Element Order")
    assert [row[0] for row in rows] == [f"M{n}" for n in range(6)]
    for (order, operations), row in zip(model.MARCH_C_MINUS, rows):
        assert order == row[1]
        assert ", ".join(f"{op[0]} D{op[1]}" for op in operations) == row[2]
        assert len(operations) == int(row[3])


def test_inject_targets_match_plan():
    rows = plan_table("INJECT_TARGET  Row")
    targets = [(int(row[1], 16), int(row[2]), int(row[3].split()[0])) for row in rows]
    assert [int(row[0]) for row in rows] == [0, 1]
    assert tuple(targets) == model.INJECT_TARGETS


def test_march_schedule_and_counts():
    ops = model.MARCH_OPS
    assert model.MBIST_OPERATIONS == 40960
    assert model.MBIST_RUN_CYCLES == 40964
    assert model.APPLY_OFFSET == 2
    assert [op.index for op in ops] == list(range(40960))

    # arrays in turn, solid before checkerboard, 5,120 operations each
    for number, op in enumerate(ops):
        assert op.array == number // 10240
        assert op.background == (number // 5120) % 2

    # element order and row direction within one array and background
    first = [op for op in ops if op.array == 2 and op.background == 1]
    assert [op.element for op in first] == sorted(op.element for op in first)
    assert [op.row for op in first[:512]] == list(range(512))
    m3 = [op for op in first if op.element == 3]
    assert [op.row for op in m3[::2]] == list(range(511, -1, -1))
    assert [op.write for op in m3[:4]] == [False, True, False, True]
    assert sum(op.write for op in ops) == 4 * 2 * 512 * 5


def test_checkerboard_summary_form():
    for row in range(512):
        c = (row & 1) ^ ((row >> 2) & 1)
        low = 0xFFFFFFFF if c else 0
        assert model.checkerboard(row) == ((low ^ 0xFFFFFFFF) << 32) | low


def test_checkerboard_neighbours_differ():
    # physical grid: 128 rows, left and right sub-arrays of 128 columns
    grid = {}
    for row in range(512):
        word = model.checkerboard(row)
        y = ~(row >> 2) & 0x7F
        x = row & 3
        for bit in range(64):
            side, column = (0, bit * 4 + 3 - x) if bit < 32 else (1, (bit - 32) * 4 + x)
            assert (y, side, column) not in grid
            grid[(y, side, column)] = (word >> bit) & 1
    assert len(grid) == 128 * 256
    for (y, side, column), value in grid.items():
        if column + 1 < 128:
            assert grid[(y, side, column + 1)] != value
        if y + 1 < 128:
            assert grid[(y + 1, side, column)] != value


def test_solid_and_complement_data():
    for op in model.MARCH_OPS[:5120]:
        assert op.data in (0, model.MBIST_WORD)
    m1 = [op for op in model.MARCH_OPS if op.array == 0 and op.background == 1 and op.element == 1]
    for read, write in zip(m1[::2], m1[1::2]):
        assert read.row == write.row and not read.write and write.write
        assert read.data == model.checkerboard(read.row)
        assert write.data == model.checkerboard(read.row) ^ model.MBIST_WORD


def random_contents(seed):
    rng = random.Random(seed)
    return [[rng.getrandbits(64) for _ in range(512)] for _ in range(8)]


def test_good_arrays_pass_and_hold_the_last_d0():
    result = model.mbist_run(contents=random_contents(1))
    assert (result.fail, result.mask, result.first_array, result.first_row) == (0, 0, 0, 0)
    assert result.first_op is None
    assert result.status == 0x2
    for array in range(8):
        assert result.contents[array] == [model.checkerboard(row) for row in range(512)]


@pytest.mark.parametrize("target", [0, 1])
@pytest.mark.parametrize("array", range(8))
def test_injection(array, target):
    result = model.mbist_run(inject=True, inject_array=array, inject_target=target, contents=random_contents(array))
    row = 0x1FF * target
    assert (result.fail, result.mask, result.first_array, result.first_row) == (1, 1 << array, array, row)
    op = model.MARCH_OPS[result.first_op]
    assert (op.array, op.background, op.element, op.row, op.write) == (array % 4, target, 1, row, False)
    assert result.status == 0x2 | 0x4 | (1 << (4 + array)) | (array << 12) | (row << 15)


def test_injection_leaves_the_contents_alone():
    clean = model.mbist_run()
    injected = model.mbist_run(inject=True, inject_array=6, inject_target=1)
    assert injected.contents == clean.contents


def test_stuck_cells():
    defects = [model.CellDefect(6, 17, 40, stuck=0), model.CellDefect(1, 300, 2, stuck=1)]
    result = model.mbist_run(defects=defects)
    assert result.mask == (1 << 6) | (1 << 1)

    # array 1 runs before the east stack's array 6; a stuck 1 first fails the solid M1 read
    assert (result.first_array, result.first_row) == (1, 300)
    op = model.MARCH_OPS[result.first_op]
    assert (op.array, op.background, op.element) == (1, 0, 1)
    assert result.contents[1][300] >> 2 & 1 == 1
    assert result.contents[6][17] >> 40 & 1 == 0


def test_flipped_cells_by_time():
    # a flip after M1 has written row 100 of array 3 in the solid background shows in M2
    m2_read = next(op for op in model.MARCH_OPS
                   if (op.array, op.background, op.element, op.row, op.write) == (3, 0, 2, 100, False))
    caught = model.mbist_run(defects=[model.CellDefect(7, 100, 5, at=m2_read.index)])
    assert (caught.mask, caught.first_array, caught.first_row, caught.first_op) == (1 << 7, 7, 100, m2_read.index)

    # the same flip one operation later, after that read and before M2 writes D0 over it, is lost
    missed = model.mbist_run(defects=[model.CellDefect(7, 100, 5, at=m2_read.index + 1)])
    assert missed.mask == 0

    # after the last read of the row the flip stays in the array
    last = model.MBIST_OPERATIONS - 1
    kept = model.mbist_run(defects=[model.CellDefect(0, 5, 9, at=last)])
    assert kept.mask == 0
    assert kept.contents[0][5] == model.checkerboard(5) ^ (1 << 9)


def test_down_elements_meet_the_high_row_first():
    # one flip ahead of M3 in row 0 and one in row 511: M3 runs down, so row 511 fails first
    m3_start = next(op.index for op in model.MARCH_OPS if (op.array, op.background, op.element) == (0, 1, 3))
    defects = [model.CellDefect(4, 0, 0, at=m3_start), model.CellDefect(4, 511, 63, at=m3_start)]
    result = model.mbist_run(defects=defects)
    assert (result.mask, result.first_array, result.first_row) == (1 << 4, 4, 511)


def test_same_cycle_failure_names_the_west_array():
    defects = [model.CellDefect(6, 40, 1, stuck=1), model.CellDefect(2, 40, 1, stuck=1)]
    result = model.mbist_run(defects=defects)
    assert (result.mask, result.first_array, result.first_row) == ((1 << 2) | (1 << 6), 2, 40)


def test_control_words_of_the_interface():
    assert model.mbist_ctrl() == 0xA501
    assert model.mbist_ctrl(irq_enable=True) == 0xA541
    for array in range(8):
        for target in (0, 1):
            assert model.mbist_ctrl(inject=True, array=array, target=target) == 0xA503 | (array << 2) | (target << 5)


def test_committed_mbist_cases_match_model():
    folders = [path.parent for path in (ROOT / "tests" / "cases").glob("*/mbist.hex")]
    assert folders
    for folder in folders:
        gen_cases.check_mbist(folder)
