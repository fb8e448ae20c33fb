import argparse
import sys
import tempfile
from dataclasses import dataclass, field, replace
from pathlib import Path


# SETTINGS

@dataclass(frozen=True)
class Settings:
    cluster_limit: int = 24
    escape_limit: int = 48
    palette_max: int = 32
    pred_size: int = 64
    cost_index: int = 7
    cost_above: int = 2
    cost_escape: int = 24


DEFAULT_SETTINGS = Settings()

ESCAPE = 32
COUNT_LIMIT = 1023
MAX_COLORS = 256
DISTANCE_LIMIT = 765
PREDICTOR_LIMIT = 64
ENTRY_LIMIT = 32
QUANT_SCALES = (26214, 23302, 20560, 18396, 16384, 14564)

COST_NOT_CODED = 0xFFFF_FFFF
COST_RESTART = 0xFFFF_FFFE

MODE_INDEX = 0
MODE_ABOVE = 1

BEAT_HEADER = 1
BEAT_PALETTE = 2
BEAT_RUN = 3
BEAT_TRAILER = 4

# APB REGISTER MAP
ADDRESS_ID = 0x000
ADDRESS_CLUSTER_LIMIT = 0x004
ADDRESS_ESCAPE_LIMIT = 0x008
ADDRESS_PALETTE_MAX = 0x00C
ADDRESS_PRED_SIZE = 0x010
ADDRESS_RUN_COST = 0x014
ADDRESS_STATUS = 0x018
ADDRESS_ERRORS = 0x01C
ID_VALUE = 0x504C_5401

# STIMULUS OPS
OP_BEAT = 0x01
OP_APB_WRITE = 0x02
OP_APB_READ = 0x03
OP_IDLE = 0x04
OP_CORE_RESET = 0x05
OP_APB_RESET = 0x06
OP_DRAIN = 0x07
OP_EC_HOLD = 0x08
OP_COST_HOLD = 0x09
OP_CORE_RESET_HOLD = 0x0A
OP_CORE_RESET_RELEASE = 0x0B
OP_READ_CORE_RESET = 0x0C
OP_WRITE_CORE_RESET = 0x0D
OP_READ_RESET_PULSE = 0x0E

# A read across a reset pulse that may also complete normally, with the values from before the reset
READ_EITHER_OUTCOME = 1 << 45


# COLORS

def split_color(color):
    return (color >> 16) & 0xFF, (color >> 8) & 0xFF, color & 0xFF


def join_color(red, green, blue):
    return (red << 16) | (green << 8) | blue


def sad(first, second):
    return sum(abs(a - b) for a, b in zip(split_color(first), split_color(second)))


def nearest(color, table):
    best_distance = None
    best_index = None
    for index, entry in enumerate(table):
        distance = sad(color, entry)
        if best_distance is None or distance < best_distance:
            best_distance = distance
            best_index = index
    return best_distance, best_index


# HISTOGRAM

def count_colors(pixels):
    bins = []
    entry_of = {}
    overflow = False
    for color in pixels:
        if color in entry_of:
            entry = bins[entry_of[color]]
            entry[1] = min(entry[1] + 1, COUNT_LIMIT)
            continue
        if len(bins) == MAX_COLORS:
            overflow = True
            continue
        entry_of[color] = len(bins)
        bins.append([color, 1])
    return bins, overflow


def pass_order(bins):
    return [(color, count) for color, count in bins]


# CLUSTERING

@dataclass
class Accumulator:
    red: int = 0
    green: int = 0
    blue: int = 0
    count: int = 0

    def add(self, color, count):
        red, green, blue = split_color(color)
        self.red += red * count
        self.green += green * count
        self.blue += blue * count
        self.count += count


def rounded_mean(total, count):
    return (2 * total + count) // (2 * count)


def centroid(accumulator):
    count = accumulator.count
    return join_color(rounded_mean(accumulator.red, count),
                      rounded_mean(accumulator.green, count),
                      rounded_mean(accumulator.blue, count))


def cluster_pass_one(bins, cluster_limit, palette_max):
    seeds = []
    accumulators = []
    for color, count in bins:
        entry = None
        if seeds:
            distance, entry = nearest(color, seeds)
            if distance > cluster_limit and len(seeds) < palette_max:
                entry = None
        if entry is None:
            entry = len(seeds)
            seeds.append(color)
            accumulators.append(Accumulator())
        accumulators[entry].add(color, count)
    return seeds, accumulators


def cluster_pass_two(bins, centroids):
    accumulators = [Accumulator() for _ in centroids]
    for color, count in bins:
        _, entry = nearest(color, centroids)
        accumulators[entry].add(color, count)
    return accumulators


def derive_palette(bins, settings):
    _, first = cluster_pass_one(bins, settings.cluster_limit, settings.palette_max)
    second = cluster_pass_two(bins, [centroid(accumulator) for accumulator in first])
    return [centroid(accumulator) for accumulator in second if accumulator.count > 0]


# INDEX ASSIGNMENT

def quantize(value, qp):
    scale = QUANT_SCALES[qp % 6]
    shift = 14 + qp // 6
    return (value * scale + (1 << (shift - 1))) >> shift


def escape_value(color, qp):
    red, green, blue = split_color(color)
    return (quantize(red, qp) << 18) | (quantize(green, qp) << 9) | quantize(blue, qp)


def assign_indices(pixels, palette, escape_limit):
    indices = []
    for color in pixels:
        distance, entry = nearest(color, palette)
        indices.append(ESCAPE if distance > escape_limit else entry)
    return indices


def count_transitions(indices, width):
    horizontal = 0
    vertical = 0
    for position, value in enumerate(indices):
        x = position % width
        y = position // width
        if x >= 1 and value != indices[position - 1]:
            horizontal += 1
        if y >= 1 and value != indices[position - width]:
            vertical += 1
    return horizontal, vertical


def choose_vertical(horizontal, vertical):
    return vertical < horizontal


# PREDICTOR

@dataclass
class PredictorMatch:
    order: list
    remap: list
    position: list
    reused: list

    @property
    def reused_count(self):
        return sum(self.reused)


def match_predictor(palette, predictor):
    matched = [False] * len(palette)
    position = [None] * len(palette)
    reused = [False] * len(predictor)
    for slot, color in enumerate(predictor):
        for entry, candidate in enumerate(palette):
            if not matched[entry] and candidate == color:
                matched[entry] = True
                position[entry] = slot
                reused[slot] = True
                break

    reused_entries = sorted((position[entry], entry) for entry in range(len(palette)) if matched[entry])
    order = [entry for _, entry in reused_entries]
    order += [entry for entry in range(len(palette)) if not matched[entry]]

    remap = [0] * len(palette)
    for palette_index, entry in enumerate(order):
        remap[entry] = palette_index
    return PredictorMatch(order, remap, position, reused)


def next_predictor(palette, predictor, match, pred_size):
    entries = [palette[entry] for entry in match.order]
    entries += [color for slot, color in enumerate(predictor) if not match.reused[slot]]
    return entries[:pred_size]


# RUNS

def scan_positions(width, vertical):
    positions = []
    for line in range(width):
        steps = range(width) if line % 2 == 0 else range(width - 1, -1, -1)
        for step in steps:
            if vertical:
                positions.append((line, step))
            else:
                positions.append((step, line))
    return positions


def scan_values(indices, width, vertical):
    values = []
    above = []
    for x, y in scan_positions(width, vertical):
        values.append(indices[y * width + x])
        if vertical:
            above.append(indices[y * width + x - 1] if x >= 1 else None)
        else:
            above.append(indices[(y - 1) * width + x] if y >= 1 else None)
    return values, above


@dataclass
class Run:
    start: int
    length: int
    value: int
    index_alive: bool
    above_alive: bool


def run_mode(run, settings):
    if run.index_alive and run.above_alive:
        return MODE_ABOVE if settings.cost_above <= settings.cost_index else MODE_INDEX
    if run.index_alive:
        return MODE_INDEX
    return MODE_ABOVE


def exp_golomb_bits(length):
    return 2 * (length.bit_length() - 1) + 1


def run_cost(run, settings):
    mode_cost = settings.cost_above if run_mode(run, settings) == MODE_ABOVE else settings.cost_index
    return mode_cost + exp_golomb_bits(run.length)


def start_run(position, values, above):
    above_alive = above[position] is not None and values[position] == above[position]
    return Run(position, 1, values[position], True, above_alive)


def choose_runs(values, above):
    runs = []
    run = start_run(0, values, above)
    for position in range(1, len(values)):
        index_ok = run.index_alive and values[position] == run.value
        above_ok = run.above_alive and values[position] == above[position]
        if index_ok or above_ok:
            run.index_alive = index_ok
            run.above_alive = above_ok
            run.length += 1
        else:
            runs.append(run)
            run = start_run(position, values, above)
    runs.append(run)
    return runs


# CU RECORD

@dataclass
class CuTag:
    size32: bool
    qp: int
    slice_start: bool
    framing_error: bool = False
    restart: bool = False
    sequence: int = 0
    settings: Settings = DEFAULT_SETTINGS


@dataclass
class CuResult:
    beats: list
    cost: int
    predictor: list
    palette_coded: bool
    overflow: bool
    palette: list = field(default_factory=list)
    vertical: bool = False
    escapes: int = 0
    runs: list = field(default_factory=list)


def header_beat(tag, palette_coded, overflow, vertical, palette_size, pred_in_use, escapes):
    return ((BEAT_HEADER << 60)
            | ((tag.sequence & 0xFFFF) << 37)
            | (escapes << 26)
            | (pred_in_use << 19)
            | (palette_size << 13)
            | (int(vertical) << 12)
            | (int(overflow) << 11)
            | (int(tag.framing_error) << 10)
            | (int(tag.restart) << 9)
            | (int(palette_coded) << 8)
            | (int(tag.slice_start) << 7)
            | (tag.qp << 1)
            | int(tag.size32))


def palette_beat(color, reused, position, palette_index):
    return ((BEAT_PALETTE << 60)
            | (palette_index << 31)
            | ((position if reused else 0) << 25)
            | (int(reused) << 24)
            | color)


def token_field(run, settings, remap):
    mode = run_mode(run, settings)
    if mode == MODE_ABOVE:
        index = 0
    elif run.value == ESCAPE:
        index = ESCAPE
    else:
        index = remap[run.value]
    return (mode << 16) | ((run.length - 1) << 6) | index


def run_beat(token, escape):
    beat = BEAT_RUN << 60
    if token is not None:
        beat |= (1 << 59) | token
    if escape is not None:
        beat |= (1 << 58) | (escape << 31)
    return beat


def trailer_beat(cost, run_count):
    return (BEAT_TRAILER << 60) | ((run_count & 0xFFFF) << 32) | cost


def run_beats(runs, escapes_in_scan, settings, remap):
    tokens_at = {}
    for current, following in zip(runs, runs[1:]):
        tokens_at[following.start] = token_field(current, settings, remap)
    beats = []
    for position, escape in enumerate(escapes_in_scan):
        token = tokens_at.get(position)
        if token is not None or escape is not None:
            beats.append(run_beat(token, escape))
    beats.append(run_beat(token_field(runs[-1], settings, remap), None))
    return beats


def palette_bits(pred_in_use, palette_size, reused_count):
    return pred_in_use + 24 * (palette_size - reused_count) + 6


def not_coded_result(tag, overflow, predictor):
    beats = [header_beat(tag, False, overflow, False, 0, len(predictor), 0),
             trailer_beat(COST_NOT_CODED, 0)]
    return CuResult(beats, COST_NOT_CODED, predictor, False, overflow)


def encode_cu(pixels, tag, predictor):
    if tag.slice_start:
        predictor = []
    width = 32 if tag.size32 else 16
    settings = tag.settings

    bins, overflow = count_colors(pixels)
    if tag.framing_error or overflow:
        return not_coded_result(tag, overflow, predictor)

    palette = derive_palette(pass_order(bins), settings)
    indices = assign_indices(pixels, palette, settings.escape_limit)
    horizontal, vertical_transitions = count_transitions(indices, width)
    vertical = choose_vertical(horizontal, vertical_transitions)
    escapes = indices.count(ESCAPE)

    match = match_predictor(palette, predictor)

    values, above = scan_values(indices, width, vertical)
    runs = choose_runs(values, above)
    escapes_in_scan = []
    for x, y in scan_positions(width, vertical):
        raster = y * width + x
        escaped = indices[raster] == ESCAPE
        escapes_in_scan.append(escape_value(pixels[raster], tag.qp) if escaped else None)

    cost = (palette_bits(len(predictor), len(palette), match.reused_count)
            + sum(run_cost(run, settings) for run in runs)
            + escapes * settings.cost_escape)

    beats = [header_beat(tag, True, False, vertical, len(palette), len(predictor), escapes)]
    for palette_index, entry in enumerate(match.order):
        reused = match.position[entry] is not None
        beats.append(palette_beat(palette[entry], reused, match.position[entry] or 0, palette_index))
    beats += run_beats(runs, escapes_in_scan, settings, match.remap)
    beats.append(trailer_beat(cost, len(runs)))

    following = next_predictor(palette, predictor, match, settings.pred_size)
    return CuResult(beats, cost, following, True, False, palette, vertical, escapes, runs)


# BLOCK AT ITS PORTS

@dataclass
class OpenCu:
    tag: CuTag
    pixels: list
    beats_left: int


class Block:
    def __init__(self):
        self.registers = DEFAULT_SETTINGS
        self.segment = 0
        self.expect_ec = []
        self.expect_cost = []
        self.results = []
        self.outstanding = False
        self.in_reset = False
        self.reset_core()

    def reset_core(self):
        self.predictor = []
        self.sequence = 0
        self.records = 0
        self.sent_palette_size = 0
        self.just_released = True
        self.framing_errors = 0
        self.overflow_cus = 0
        self.open = None
        self.waiting_for_start = True
        self.outstanding = False
        self.expect_cost.append((self.segment, COST_RESTART))

    def core_reset(self):
        self.segment += 1
        self.reset_core()

    def release_core(self):
        self.in_reset = False
        self.just_released = True

    def apb_reset(self):
        self.registers = DEFAULT_SETTINGS
        self.just_released = False

    # The register side learns of the end of a core reset through synchronizers, so a status read played
    # straight after the release is refused as in reset. The case generator keeps every later status read
    # far enough from the release to complete normally.
    def wait(self):
        self.just_released = False

    # PIXEL INPUT

    def beat(self, pixels, first, size32, slice_start, qp):
        self.just_released = False
        if self.open is None:
            if self.waiting_for_start and not (first and slice_start):
                return
            tag = CuTag(size32, qp, slice_start,
                        framing_error=not first,
                        restart=self.waiting_for_start,
                        sequence=self.sequence,
                        settings=self.registers)
            self.waiting_for_start = False
            self.sequence = (self.sequence + 1) & 0xFFFF
            self.open = OpenCu(tag, [], 256 if size32 else 64)
        elif first:
            self.open.tag.framing_error = True

        self.open.pixels += pixels
        self.open.beats_left -= 1
        if self.open.beats_left == 0:
            self.finish(self.open)
            self.open = None

    def finish(self, cu):
        result = encode_cu(cu.pixels, cu.tag, self.predictor)
        self.predictor = result.predictor
        self.results.append(result)
        self.records = (self.records + 1) & 0xFFFF
        self.sent_palette_size = len(result.palette) if result.palette_coded else 0
        if cu.tag.framing_error:
            self.framing_errors = (self.framing_errors + 1) & 0xFFFF
        if result.overflow:
            self.overflow_cus = (self.overflow_cus + 1) & 0xFFFF
        for position, beat in enumerate(result.beats):
            self.expect_ec.append((self.segment, position == len(result.beats) - 1, beat))
        self.expect_cost.append((self.segment, result.cost))
        self.outstanding = True

    def drain(self):
        self.outstanding = False
        self.just_released = False

    # APB

    def apb_write(self, address, data):
        self.just_released = False
        registers = self.registers
        if address == ADDRESS_CLUSTER_LIMIT and data <= DISTANCE_LIMIT:
            self.registers = replace(registers, cluster_limit=data)
        elif address == ADDRESS_ESCAPE_LIMIT and data <= DISTANCE_LIMIT:
            self.registers = replace(registers, escape_limit=data)
        elif address == ADDRESS_PALETTE_MAX and 1 <= data <= min(ENTRY_LIMIT, registers.pred_size):
            self.registers = replace(registers, palette_max=data)
        elif address == ADDRESS_PRED_SIZE and registers.palette_max <= data <= PREDICTOR_LIMIT:
            self.registers = replace(registers, pred_size=data)
        elif address == ADDRESS_RUN_COST and data >> 24 == 0:
            self.registers = replace(registers,
                                     cost_index=data & 0xFF,
                                     cost_above=(data >> 8) & 0xFF,
                                     cost_escape=(data >> 16) & 0xFF)
        else:
            return True
        return False

    def apb_read(self, address):
        in_reset = self.in_reset or self.just_released
        self.just_released = False
        registers = self.registers
        if address == ADDRESS_ID:
            return ID_VALUE, False
        if address == ADDRESS_CLUSTER_LIMIT:
            return registers.cluster_limit, False
        if address == ADDRESS_ESCAPE_LIMIT:
            return registers.escape_limit, False
        if address == ADDRESS_PALETTE_MAX:
            return registers.palette_max, False
        if address == ADDRESS_PRED_SIZE:
            return registers.pred_size, False
        if address == ADDRESS_RUN_COST:
            return (registers.cost_escape << 16) | (registers.cost_above << 8) | registers.cost_index, False
        if address in (ADDRESS_STATUS, ADDRESS_ERRORS) and in_reset:
            return 0, True
        if address == ADDRESS_STATUS:
            return (self.sent_palette_size << 17) | (int(self.open is not None) << 16) | self.records, False
        if address == ADDRESS_ERRORS:
            return (self.overflow_cus << 16) | self.framing_errors, False
        return 0, True


# STIMULUS FILES

def beat_pixels(data):
    return [(data >> (24 * lane)) & 0xFF_FFFF for lane in range(4)]


def replay(words):
    block = Block()
    for number, word in enumerate(words):
        op = word >> 120
        low = word & 0xFFFF_FFFF
        if op == OP_BEAT:
            block.beat(beat_pixels(word & ((1 << 96) - 1)),
                       bool((word >> 104) & 1),
                       bool((word >> 103) & 1),
                       bool((word >> 102) & 1),
                       (word >> 96) & 0x3F)
        elif op == OP_APB_WRITE:
            slverr = block.apb_write((word >> 32) & 0xFFF, low)
            if slverr != bool((word >> 44) & 1):
                raise ValueError(f"stimulus line {number + 1}: write response differs")
        elif op == OP_APB_READ:
            check_read(block, word, number)
        elif op == OP_APB_RESET:
            block.apb_reset()
        elif op == OP_CORE_RESET:
            block.core_reset()
        elif op == OP_CORE_RESET_HOLD:
            block.core_reset()
            block.in_reset = True
        elif op == OP_CORE_RESET_RELEASE:
            block.release_core()
        elif op == OP_READ_CORE_RESET:
            block.core_reset()
            block.in_reset = True
            check_read(block, word, number)
            block.release_core()
        elif op == OP_WRITE_CORE_RESET:
            slverr = block.apb_write((word >> 32) & 0xFFF, low)
            if slverr != bool((word >> 44) & 1):
                raise ValueError(f"stimulus line {number + 1}: write response differs")
            block.core_reset()
            if (word >> 96) & 0xFFFF:
                block.release_core()
            else:
                block.in_reset = True
        elif op == OP_READ_RESET_PULSE:
            if word & READ_EITHER_OUTCOME:
                check_read(block, word, number)
            block.core_reset()
            block.in_reset = True
            if not word & READ_EITHER_OUTCOME:
                check_read(block, word, number)
            block.release_core()
        elif op == OP_DRAIN or (op == OP_IDLE and low > 0):
            block.wait()
    return block


def check_read(block, word, number):
    data, slverr = block.apb_read((word >> 32) & 0xFFF)
    mask = (word >> 64) & 0xFFFF_FFFF
    if slverr != bool((word >> 44) & 1) or (data ^ (word & 0xFFFF_FFFF)) & mask:
        raise ValueError(f"stimulus line {number + 1}: read response differs")


def format_ec(segment, last, data):
    return f"{(segment << 68) | (int(last) << 64) | data:018x}"


def format_cost(segment, cost):
    return f"{(segment << 36) | cost:010x}"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def compare_folders(expected_root, actual_root):
    differences = []
    expected_files = sorted(path.relative_to(expected_root) for path in expected_root.rglob("*") if path.is_file())
    actual_files = sorted(path.relative_to(actual_root) for path in actual_root.rglob("*") if path.is_file())
    for name in sorted(set(expected_files) ^ set(actual_files)):
        differences.append(f"{name}: present in one folder only")
    for name in sorted(set(expected_files) & set(actual_files)):
        expected_lines = (expected_root / name).read_text().splitlines()
        actual_lines = (actual_root / name).read_text().splitlines()
        if expected_lines != actual_lines:
            line = next((number for number, pair in enumerate(zip(expected_lines, actual_lines)) if pair[0] != pair[1]),
                        min(len(expected_lines), len(actual_lines)))
            differences.append(f"{name}: differs from line {line + 1}")
    return differences


def replay_folder(folder):
    block = replay(read_hex(folder / "stimulus.hex"))
    expect_ec = [format_ec(*entry) for entry in block.expect_ec]
    expect_cost = [format_cost(*entry) for entry in block.expect_cost]
    differences = []
    if (folder / "expect_ec.hex").read_text().split() != expect_ec:
        differences.append(f"{folder.name}/expect_ec.hex: differs from a replay of its stimulus")
    if (folder / "expect_cost.hex").read_text().split() != expect_cost:
        differences.append(f"{folder.name}/expect_cost.hex: differs from a replay of its stimulus")
    return differences


def check(cases):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from gen_cases import write_cases

    differences = []
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        write_cases(fresh)
        differences += compare_folders(fresh, cases)
    for folder in sorted(path for path in cases.iterdir() if (path / "stimulus.hex").is_file()):
        try:
            differences += replay_folder(folder)
        except ValueError as error:
            differences.append(f"{folder.name}: {error}")
    for line in differences:
        print(line)
    print("cases match the model" if not differences else f"{len(differences)} differences")
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="regenerate the cases and compare them")
    parser.add_argument("--cases", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()
    if not arguments.check:
        parser.print_help()
        return 0
    return check(arguments.cases)


if __name__ == "__main__":
    sys.exit(main())
