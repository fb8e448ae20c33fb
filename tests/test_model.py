import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from plt_model import (  # noqa: E402
    ADDRESS_CLUSTER_LIMIT,
    ADDRESS_ERRORS,
    ADDRESS_ID,
    ADDRESS_PALETTE_MAX,
    ADDRESS_PRED_SIZE,
    ADDRESS_RUN_COST,
    ADDRESS_STATUS,
    COST_NOT_CODED,
    COST_RESTART,
    DEFAULT_SETTINGS,
    ESCAPE,
    MODE_ABOVE,
    MODE_INDEX,
    Block,
    CuTag,
    centroid,
    cluster_pass_one,
    cluster_pass_two,
    count_colors,
    derive_palette,
    encode_cu,
    escape_value,
    exp_golomb_bits,
    join_color,
    match_predictor,
    next_predictor,
    pass_order,
    quantize,
    run_cost,
    run_mode,
    scan_values,
    choose_runs,
)


def red_only(red):
    return join_color(red, 0, 0)


def run_summary(runs, settings):
    return [(run.start, run.length, run.value, run_mode(run, settings)) for run in runs]


# QUANTIZATION

def test_quantize_values():
    assert quantize(255, 0) == 408
    assert quantize(0, 0) == 0
    assert quantize(255, 3) == 286
    assert quantize(128, 6) == 102
    assert quantize(255, 51) == 1


def test_escape_value_packs_nine_bit_components():
    assert escape_value(join_color(255, 0, 128), 0) == (408 << 18) | (0 << 9) | 205


# HISTOGRAM

def test_bins_in_first_appearance_order():
    first, second, third = join_color(9, 9, 9), join_color(200, 10, 10), join_color(10, 200, 10)
    bins, overflow = count_colors([second, first, second, third, first, second])
    assert not overflow
    assert pass_order(bins) == [(second, 3), (first, 2), (third, 1)]


def test_shared_home_row_is_palette_coded():
    colors = [join_color(0x00, 0x00, 0x40), join_color(0x40, 0x00, 0x44), join_color(0x80, 0x00, 0x48),
              join_color(0xC0, 0x00, 0x4C), join_color(0x00, 0xC3, 0x4F), join_color(0x40, 0xC3, 0x4B),
              join_color(0x80, 0xC3, 0x47), join_color(0xC0, 0xC3, 0x43)]
    pixels = [color for color in colors for _ in range(32)]
    bins, overflow = count_colors(pixels)
    assert not overflow
    assert bins == [[color, 32] for color in colors]

    result = encode_cu(pixels, CuTag(False, 10, True), [])
    assert result.palette_coded
    assert result.palette == colors


def test_257_colors_not_palette_coded():
    pixels = list(range(257)) + [0] * (1024 - 257)
    tag = CuTag(True, 0, False, sequence=3)
    predictor = [0x111111, 0x222222]
    result = encode_cu(pixels, tag, predictor)
    assert result.overflow
    assert result.cost == COST_NOT_CODED
    assert result.predictor == predictor
    assert result.beats == [(1 << 60) | (3 << 37) | (2 << 19) | (1 << 11) | 1,
                            (4 << 60) | 0xFFFF_FFFF]

    assert not encode_cu(list(range(256)) * 4, tag, []).overflow


def test_count_saturates():
    bins, _ = count_colors([0x5A5A5A] * 1024)
    assert pass_order(bins) == [(0x5A5A5A, 1023)]


# CLUSTERING

def test_seed_rule_puts_third_color_in_entry_0():
    c0 = join_color(0, 0, 0)
    c1 = join_color(200, 200, 200)
    c2 = join_color(3, 0, 0)
    bins = pass_order(count_colors([c0, c1, c2])[0])
    assert bins == [(c0, 1), (c1, 1), (c2, 1)]

    seeds, accumulators = cluster_pass_one(bins, 8, 32)
    assert seeds == [c0, c1]
    assert [accumulator.count for accumulator in accumulators] == [2, 1]
    assert derive_palette(bins, replace(DEFAULT_SETTINGS, cluster_limit=8)) == [join_color(2, 0, 0), c1]


def test_pass_two_entry_without_colors_is_dropped():
    bins = [(red_only(20), 1), (red_only(30), 253), (red_only(31), 1), (red_only(29), 1)]
    seeds, first = cluster_pass_one(bins, 10, 32)
    assert seeds == [red_only(20), red_only(31)]
    assert [accumulator.count for accumulator in first] == [254, 2]
    assert [centroid(accumulator) for accumulator in first] == [red_only(30), red_only(30)]

    second = cluster_pass_two(bins, [red_only(30), red_only(30)])
    assert [accumulator.count for accumulator in second] == [256, 0]
    assert derive_palette(bins, replace(DEFAULT_SETTINGS, cluster_limit=10)) == [red_only(30)]


def test_dropped_entry_in_a_whole_cu():
    pixels = [red_only(32)] + [red_only(24)] * 253 + [red_only(21), red_only(26)]
    bins, _ = count_colors(pixels)
    assert pass_order(bins) == [(red_only(32), 1), (red_only(24), 253), (red_only(21), 1), (red_only(26), 1)]

    tag = CuTag(False, 4, True, sequence=7, settings=replace(DEFAULT_SETTINGS, cluster_limit=10))
    result = encode_cu(pixels, tag, [0x123456])
    assert result.palette == [red_only(24)]
    assert result.cost == 54
    assert result.beats == [
        (1 << 60) | (7 << 37) | (1 << 13) | (1 << 8) | (1 << 7) | (4 << 1),
        (2 << 60) | 0x180000,
        (3 << 60) | (1 << 59) | (255 << 6),
        (4 << 60) | (1 << 32) | 54,
    ]


# PREDICTOR

def test_predictor_match_and_remap():
    a, b, c, d, x, y = 0xA, 0xB, 0xC, 0xD, 0x1, 0x2
    match = match_predictor([a, b, c, d], [d, x, b, y])
    assert match.order == [3, 1, 0, 2]
    assert match.remap == [2, 1, 3, 0]
    assert match.position == [None, 2, None, 0]
    assert match.reused == [True, False, True, False]
    assert next_predictor([a, b, c, d], [d, x, b, y], match, 6) == [d, b, a, c, x, y]
    assert next_predictor([a, b, c, d], [d, x, b, y], match, 5) == [d, b, a, c, x]


def test_predictor_matches_each_entry_once():
    match = match_predictor([0xA, 0xA], [0xA])
    assert match.order == [0, 1]
    assert match.position == [0, None]
    assert next_predictor([0xA, 0xA], [0xA], match, 64) == [0xA, 0xA]


# RUNS

def test_exp_golomb_bits():
    assert [exp_golomb_bits(length) for length in (1, 2, 3, 4, 7, 8, 1023, 1024)] == [1, 3, 3, 5, 5, 7, 19, 21]


def test_run_choice_with_copy_above():
    indices = [0, 0, 1, 1,
               0, 0, 1, 1,
               2, 2, 2, 2,
               0, 0, 1, 1]
    values, above = scan_values(indices, 4, False)
    runs = choose_runs(values, above)
    settings = DEFAULT_SETTINGS
    assert run_summary(runs, settings) == [(0, 2, 0, MODE_INDEX), (2, 4, 1, MODE_INDEX), (6, 2, 0, MODE_ABOVE),
                                           (8, 4, 2, MODE_INDEX), (12, 2, 1, MODE_INDEX), (14, 2, 0, MODE_INDEX)]
    assert sum(run_cost(run, settings) for run in runs) == 59

    expensive_above = replace(settings, cost_index=2, cost_above=9)
    assert run_mode(runs[2], expensive_above) == MODE_INDEX


def test_run_choice_keeps_above_after_index_ends():
    indices = [0, 1, 2, 3,
               0, 1, 2, 3,
               5, 5, 5, 5,
               5, 5, 5, 5]
    values, above = scan_values(indices, 4, False)
    runs = choose_runs(values, above)
    settings = DEFAULT_SETTINGS
    assert run_summary(runs, settings) == [(0, 1, 0, MODE_INDEX), (1, 1, 1, MODE_INDEX), (2, 1, 2, MODE_INDEX),
                                           (3, 2, 3, MODE_INDEX), (5, 3, 2, MODE_ABOVE), (8, 8, 5, MODE_INDEX)]
    assert sum(run_cost(run, settings) for run in runs) == 53


def test_record_of_one_escape_in_vertical_traverse():
    pixels = [join_color(10, 10, 10)] * 256
    pixels[5] = join_color(200, 200, 200)
    tag = CuTag(False, 0, True, sequence=2, settings=replace(DEFAULT_SETTINGS, palette_max=1))
    result = encode_cu(pixels, tag, [])
    assert result.palette == [join_color(11, 11, 11)]
    assert result.vertical
    assert result.escapes == 1
    assert result.cost == 104

    escape = (320 << 18) | (320 << 9) | 320
    assert result.beats == [
        (1 << 60) | (2 << 37) | (1 << 26) | (1 << 13) | (1 << 12) | (1 << 8) | (1 << 7),
        (2 << 60) | 0x0B0B0B,
        (3 << 60) | (1 << 59) | (1 << 58) | (escape << 31) | (94 << 6),
        (3 << 60) | (1 << 59) | ESCAPE,
        (3 << 60) | (1 << 59) | (159 << 6),
        (4 << 60) | (3 << 32) | 104,
    ]


# PORTS

def test_framing_restart_and_counters():
    block = Block()
    gray = [0x101010] * 4
    block.beat(gray, False, False, True, 0)
    block.beat(gray, True, False, False, 0)
    assert block.open is None

    for number in range(64):
        block.beat(gray, number == 0, False, True, 0)
    for number in range(64):
        block.beat(gray, number in (0, 3), False, False, 0)

    assert [entry[2] >> 60 for entry in block.expect_ec] == [1, 2, 3, 4, 1, 4]
    assert block.expect_ec[0][2] == (1 << 60) | (1 << 13) | (1 << 9) | (1 << 8) | (1 << 7)
    assert block.expect_ec[4][2] == (1 << 60) | (1 << 37) | (1 << 19) | (1 << 10)
    assert block.expect_cost == [(0, COST_RESTART), (0, 54), (0, COST_NOT_CODED)]
    assert block.apb_read(ADDRESS_STATUS) == (2, False)
    assert block.apb_read(ADDRESS_ERRORS) == (1, False)

    block.core_reset()
    assert block.expect_cost[-1] == (1, COST_RESTART)
    assert block.apb_read(ADDRESS_STATUS) == (0, True)
    block.wait()
    assert block.apb_read(ADDRESS_STATUS) == (0, False)


def send_cu(block, pixels, first=True, slice_start=False):
    for number in range(len(pixels) // 4):
        opening = number == 0
        block.beat(pixels[4 * number:4 * number + 4], first and opening, len(pixels) == 1024, slice_start, 0)


def test_status_palette_size():
    block = Block()
    block.wait()
    assert block.apb_read(ADDRESS_STATUS) == (0, False)

    # 32 colors at least 80 apart open one entry each
    levels = (0, 80, 160, 240)
    colors = [join_color(red, green, blue) for red in levels for green in levels for blue in (0, 200)]
    send_cu(block, [color for color in colors for _ in range(8)], slice_start=True)
    assert block.apb_read(ADDRESS_STATUS) == (0x0040_0001, False)

    # two colors 336 apart
    send_cu(block, [0x101010] * 128 + [0x808080] * 128)
    assert block.apb_read(ADDRESS_STATUS) == (0x0004_0002, False)

    # opening beat without pix_first
    send_cu(block, [0x101010] * 256, first=False)
    assert block.apb_read(ADDRESS_STATUS) == (0x0000_0003, False)

    send_cu(block, [0x202020] * 256)
    assert block.apb_read(ADDRESS_STATUS) == (0x0002_0004, False)

    # 257 colors
    send_cu(block, list(range(257)) + [0] * 767)
    assert block.apb_read(ADDRESS_STATUS) == (0x0000_0005, False)

    send_cu(block, [0x202020] * 256)
    block.beat([0x303030] * 4, True, False, False, 0)
    assert block.apb_read(ADDRESS_STATUS) == (0x0003_0006, False)

    block.core_reset()
    assert block.apb_read(ADDRESS_STATUS) == (0, True)
    block.wait()
    assert block.apb_read(ADDRESS_STATUS) == (0, False)


def test_register_limits():
    block = Block()
    assert block.apb_read(ADDRESS_ID) == (0x504C_5401, False)
    assert block.apb_read(ADDRESS_RUN_COST) == (0x0018_0207, False)
    assert block.apb_write(ADDRESS_CLUSTER_LIMIT, 766)
    assert not block.apb_write(ADDRESS_CLUSTER_LIMIT, 765)
    assert block.apb_write(ADDRESS_PALETTE_MAX, 0)
    assert block.apb_write(ADDRESS_PALETTE_MAX, 33)
    assert block.apb_write(ADDRESS_PRED_SIZE, 0)
    assert block.apb_write(ADDRESS_PRED_SIZE, 8)
    assert block.apb_write(ADDRESS_RUN_COST, 0x0100_0000)
    assert block.apb_write(ADDRESS_STATUS, 1)
    assert block.apb_read(0x020) == (0, True)
    assert block.apb_read(ADDRESS_CLUSTER_LIMIT) == (765, False)
    assert block.apb_read(ADDRESS_PRED_SIZE) == (64, False)
