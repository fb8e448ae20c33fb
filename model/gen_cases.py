import random
import sys
from dataclasses import replace
from pathlib import Path

from plt_model import (
    ADDRESS_CLUSTER_LIMIT,
    ADDRESS_ERRORS,
    ADDRESS_ESCAPE_LIMIT,
    ADDRESS_ID,
    ADDRESS_PALETTE_MAX,
    ADDRESS_PRED_SIZE,
    ADDRESS_RUN_COST,
    ADDRESS_STATUS,
    DEFAULT_SETTINGS,
    OP_APB_READ,
    OP_APB_RESET,
    OP_APB_WRITE,
    OP_BEAT,
    OP_CORE_RESET,
    OP_CORE_RESET_HOLD,
    OP_CORE_RESET_RELEASE,
    OP_COST_HOLD,
    OP_DRAIN,
    OP_EC_HOLD,
    OP_IDLE,
    OP_READ_CORE_RESET,
    OP_READ_RESET_PULSE,
    OP_WRITE_CORE_RESET,
    READ_EITHER_OUTCOME,
    Block,
    CuTag,
    cluster_pass_one,
    count_colors,
    encode_cu,
    format_cost,
    format_ec,
    join_color,
    pass_order,
    sad,
    split_color,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SETTLE_CYCLES = 64
FULL_MASK = 0xFFFF_FFFF

# The bench waits until the given number of clk cycles have passed since it saw the last opening beat taken.
# The model ignores the operation, since a CU's settings are those held when its opening beat was taken.
OP_AFTER_OPEN = 0x0F

# A STATUS read in flight has bit 112 set. Its records, busy and palette size fields depend on timing, so the
# bench compares only the zero bits and checks the records field against the trailers it saw and the palette
# size against the record that the field counts.
READ_IN_FLIGHT = 1 << 112
IN_FLIGHT_MASK = 0xFF80_0000

# EC_HOLD cycles before a held record moves, each with a STATUS read started at once
SNAPSHOT_HOLDS = (4, 8, 12, 16, 20, 24)

# A status read sampled at the first register clock edge after a core reset ends is refused, and one sampled
# at the sixth edge or later is answered when the reset lasted ten cycles or more. The first access after a
# release meets the first edge and every access takes two edges, so a status read may be the first access,
# the fourth or a later one, or follow these idle cycles (six pclk cycles). After a shorter reset pulse the
# runs wait 100 cycles and send a CU before the next status read.
RELEASE_CYCLES = 30

# EC_HOLD cycles of the predictor contention pairs, counted from the drain before each pair
CONTENTION_HOLDS = (480, 520, 560, 600, 640, 680, 720, 760, 1000)

REGISTER_FIELDS = {
    "cluster_limit": ADDRESS_CLUSTER_LIMIT,
    "escape_limit": ADDRESS_ESCAPE_LIMIT,
    "palette_max": ADDRESS_PALETTE_MAX,
    "pred_size": ADDRESS_PRED_SIZE,
    "run_cost": ADDRESS_RUN_COST,
}


# STIMULUS

class Case:
    def __init__(self, title):
        self.title = title
        self.notes = []
        self.block = Block()
        self.words = []
        self.settling = False
        self.accesses_since_release = 0

    def note(self, text):
        self.notes.append(text)

    def beat(self, pixels, first, size32, slice_start, qp, measure=False):
        block = self.block
        self.accesses_since_release = None
        opening = block.open is None and (not block.waiting_for_start or (first and slice_start))
        if opening and self.settling:
            raise ValueError(f"{self.title}: opening beat before the settings have crossed")
        data = 0
        for lane, color in enumerate(pixels):
            data |= color << (24 * lane)
        self.words.append((OP_BEAT << 120)
                          | (int(measure) << 105)
                          | (int(first) << 104)
                          | (int(size32) << 103)
                          | (int(slice_start) << 102)
                          | (qp << 96)
                          | data)
        block.beat(pixels, first, size32, slice_start, qp)

    def cu(self, pixels, qp=0, slice_start=False, measure=False, beats=None, stray_first=(),
           missing_first=False, later_tag=None):
        require(len(pixels) in (256, 1024), "CU picture size")
        size32 = len(pixels) == 1024
        results_before = len(self.block.results)
        for number in beats if beats is not None else range(len(pixels) // 4):
            lane_pixels = pixels[4 * number:4 * number + 4]
            if number == 0:
                first = not missing_first
                tag = (size32, slice_start, qp)
            else:
                first = number in stray_first
                tag = later_tag if later_tag is not None else (size32, slice_start, qp)
            self.beat(lane_pixels, first, tag[0], tag[1], tag[2], measure and number == 0)
        if len(self.block.results) > results_before:
            return self.block.results[-1]
        return None

    def write(self, address, data):
        self.count_access()
        slverr = self.block.apb_write(address, data)
        self.words.append((OP_APB_WRITE << 120) | (int(slverr) << 44) | (address << 32) | data)
        if not slverr:
            self.settling = True
        return slverr

    def count_access(self, reads_status=False):
        since = self.accesses_since_release
        if reads_status and not self.block.in_reset and since in (1, 2):
            raise ValueError(f"{self.title}: status read too close to the end of a core reset")
        if since is not None:
            self.accesses_since_release = since + 1

    def read(self, address, mask=FULL_MASK):
        block = self.block
        self.count_access(address in (ADDRESS_STATUS, ADDRESS_ERRORS))
        if address in (ADDRESS_STATUS, ADDRESS_ERRORS) and not block.in_reset and block.outstanding:
            raise ValueError(f"{self.title}: status read before a drain")
        data, slverr = block.apb_read(address)
        self.words.append((OP_APB_READ << 120) | (mask << 64) | (int(slverr) << 44) | (address << 32) | data)
        return data

    def read_in_flight(self):
        self.count_access(True)
        data, slverr = self.block.apb_read(ADDRESS_STATUS)
        require(not slverr, "STATUS read in flight answers")
        self.words.append((OP_APB_READ << 120) | READ_IN_FLIGHT | (IN_FLIGHT_MASK << 64) | (ADDRESS_STATUS << 32)
                          | data)

    def set(self, **values):
        for name, value in values.items():
            if name == "run_cost":
                index, above, escape = value
                value = (escape << 16) | (above << 8) | index
            if self.write(REGISTER_FIELDS[name], value):
                raise ValueError(f"{self.title}: {name} = {value} refused")

    def program(self, **values):
        self.set(**values)
        self.idle(SETTLE_CYCLES)

    def after_open(self, cycles):
        self.words.append((OP_AFTER_OPEN << 120) | cycles)

    def idle(self, cycles):
        self.words.append((OP_IDLE << 120) | cycles)
        if cycles > 0:
            self.block.wait()
        if cycles >= RELEASE_CYCLES:
            self.accesses_since_release = None
        if cycles >= SETTLE_CYCLES:
            self.settling = False

    def drain(self):
        self.words.append(OP_DRAIN << 120)
        self.block.drain()
        self.accesses_since_release = None

    def core_reset(self, cycles):
        self.words.append((OP_CORE_RESET << 120) | cycles)
        self.block.core_reset()
        self.settling = False
        self.accesses_since_release = 0

    def core_reset_hold(self):
        self.words.append(OP_CORE_RESET_HOLD << 120)
        self.block.core_reset()
        self.block.in_reset = True

    def core_reset_release(self):
        self.words.append(OP_CORE_RESET_RELEASE << 120)
        self.block.release_core()
        self.settling = False
        self.accesses_since_release = 0

    def read_core_reset(self, address, cycles):
        block = self.block
        block.core_reset()
        block.in_reset = True
        data, slverr = block.apb_read(address)
        block.release_core()
        self.words.append((OP_READ_CORE_RESET << 120) | (cycles << 96) | (FULL_MASK << 64) | (int(slverr) << 44)
                          | (address << 32) | data)
        self.settling = False
        self.accesses_since_release = 0

    # The core reset falls offset_ps from the register clock edge that ends the write. It is held, or with
    # length_ps it is a pulse, and a second write given as then follows the first at once.
    def write_core_reset(self, address, data, offset_ps, length_ps=0, then=None):
        require(-0x8000 <= offset_ps < 0x8000 and 0 <= length_ps < 0x10000, "reset timing")
        require(then is None or length_ps > 0, "a second write goes with a pulse")
        self.count_access()
        slverr = self.block.apb_write(address, data)
        require(not slverr, "write across a core reset is taken")
        self.words.append((OP_WRITE_CORE_RESET << 120) | (length_ps << 96) | ((offset_ps & 0xFFFF) << 48)
                          | (address << 32) | data)
        if then is not None:
            require(not self.write(*then), "second write across a core reset is taken")
        self.block.core_reset()
        if length_ps:
            self.block.release_core()
            self.settling = False
            self.accesses_since_release = 0
        else:
            self.block.in_reset = True

    # A core reset pulse of length_ps falls offset_ps after the anchor edge of a status read (0: the edge that
    # samples the setup phase, 1: the edge that ends the first access cycle) and clk_edges rising clk edges.
    # With either, the read may complete normally with the values from before the pulse.
    def read_reset_pulse(self, address, anchor, clk_edges, offset_ps, length_ps, either):
        block = self.block
        require(-0x8000 <= offset_ps < 0x8000 and 0 < length_ps < 0x10000 and 0 <= clk_edges < 8, "pulse timing")
        self.count_access(True)
        flags = 0
        if either:
            require(not block.in_reset and not block.outstanding, "read before the pulse after a drain")
            data, slverr = block.apb_read(address)
            require(not slverr, "read before the pulse answers")
            flags = READ_EITHER_OUTCOME
        block.core_reset()
        block.in_reset = True
        if not either:
            data, slverr = block.apb_read(address)
        block.release_core()
        self.words.append((OP_READ_RESET_PULSE << 120) | (anchor << 116) | (clk_edges << 113) | (length_ps << 96)
                          | (FULL_MASK << 64) | ((offset_ps & 0xFFFF) << 48) | flags | (int(slverr) << 44)
                          | (address << 32) | data)
        self.settling = False
        self.accesses_since_release = 0

    def apb_reset(self, cycles):
        self.words.append((OP_APB_RESET << 120) | cycles)
        self.block.apb_reset()
        self.settling = True

    def ec_hold(self, cycles):
        self.words.append((OP_EC_HOLD << 120) | cycles)

    def cost_hold(self, cycles):
        self.words.append((OP_COST_HOLD << 120) | cycles)

    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        block = self.block
        stimulus = [f"{word:032x}" for word in self.words]
        expect_ec = [format_ec(*entry) for entry in block.expect_ec]
        expect_cost = [format_cost(*entry) for entry in block.expect_cost]
        write_lines(folder / "stimulus.hex", stimulus)
        write_lines(folder / "expect_ec.hex", expect_ec)
        write_lines(folder / "expect_cost.hex", expect_cost)
        write_lines(folder / "sizes.hex", [f"{len(lines):08x}" for lines in (stimulus, expect_ec, expect_cost)])
        readme = [self.title, "=" * len(self.title), "",
                  "These vectors are generated by model/gen_cases.py and are not edited by hand.",
                  "The run contains the following traffic, in this order.", ""]
        readme += [f"- {text}" for text in self.notes]
        write_lines(folder / "README.rst", readme)
        return len(stimulus), len(expect_ec), len(expect_cost)


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


# PICTURES

def solid(width, color):
    return [color] * (width * width)


def transpose(pixels, width):
    return [pixels[x * width + y] for y in range(width) for x in range(width)]


def clamp(value):
    return max(0, min(255, value))


def distinct_colors(rng, count, low=0, high=255, avoid=()):
    chosen = []
    seen = set(avoid)
    while len(chosen) < count:
        color = join_color(rng.randint(low, high), rng.randint(low, high), rng.randint(low, high))
        if color not in seen:
            seen.add(color)
            chosen.append(color)
    return chosen


def lattice_colors(offset, levels=(8, 72, 136, 200)):
    require(0 <= offset and levels[-1] + offset <= 255, "lattice offset")
    return [join_color(red + offset, green + offset, blue + offset)
            for red in levels for green in levels for blue in levels]


def shuffled_uses(rng, colors, uses):
    pixels = [color for color in colors for _ in range(uses)]
    rng.shuffle(pixels)
    return pixels


def blocks(width, colors, block_width, block_height):
    columns = width // block_width
    return [colors[(y // block_height) * columns + x // block_width] for y in range(width) for x in range(width)]


def text_picture(rng, width, background, inks, strokes, aliasing=None):
    pixels = [background] * (width * width)
    for _ in range(strokes):
        ink = rng.choice(inks)
        length = rng.randint(3, width // 2)
        x = rng.randrange(width)
        y = rng.randrange(width)
        horizontal = rng.random() < 0.5
        for step in range(length):
            px = x + step if horizontal else x
            py = y if horizontal else y + step
            if px < width and py < width:
                pixels[py * width + px] = ink
                side = py * width + px + (width if horizontal else 1)
                if aliasing is not None and side < len(pixels) and pixels[side] == background:
                    pixels[side] = aliasing
    return pixels


def gradient(width, start, step_x, step_y, cell=1):
    pixels = []
    for y in range(width):
        for x in range(width):
            components = [clamp(base + dx * (x // cell) + dy * (y // cell))
                          for base, dx, dy in zip(split_color(start), step_x, step_y)]
            pixels.append(join_color(*components))
    return pixels


def place(pixels, width, x, y, color):
    pixels[y * width + x] = color


# STRUCTURED COLORS
# Screen content often holds sets of colors that differ in a few bits. A set here shares a key, the two low
# bits of R xor G xor B, and a mix, a byte that mixes the three components.

def color_key(color):
    red, green, blue = split_color(color)
    return (red ^ green ^ blue) & 0x3


def mixed_red_green(red, green):
    swapped = ((red & 0x0F) << 4) | (red >> 4)
    rotated = ((green << 2) & 0xFF) | (green >> 6)
    return swapped ^ rotated


def color_mix(color):
    red, green, blue = split_color(color)
    return mixed_red_green(red, green) ^ blue


def color_at(key, mixes, near, within, exclude=()):
    red0, green0, blue0 = split_color(near)
    best = None
    for red in range(max(0, red0 - within), min(255, red0 + within) + 1):
        for green in range(max(0, green0 - within), min(255, green0 + within) + 1):
            for mix in mixes:
                color = join_color(red, green, mix ^ mixed_red_green(red, green))
                if color_key(color) != key or sad(color, near) > within or color in exclude:
                    continue
                rank = (sad(color, near), color)
                if best is None or rank < best:
                    best = rank
    if best is None:
        raise ValueError("no color found for that key and mix")
    return best[1]


def colors_of_mix(rng, key, mix, count, spacing):
    chosen = []
    while len(chosen) < count:
        red = rng.randrange(256)
        green = rng.randrange(256)
        color = join_color(red, green, mix ^ mixed_red_green(red, green))
        if color_key(color) == key and all(sad(color, other) > spacing for other in chosen):
            chosen.append(color)
    return chosen


def first_occurrence_picture(width, colors, counts, filler):
    pixels = []
    for color, count in zip(colors, counts):
        pixels += [color] * count
    pixels += [filler] * (width * width - len(pixels))
    return pixels


def bins_of(pixels):
    bins, _ = count_colors(pixels)
    return pass_order(bins)


# MODEL PREVIEW

def preview(pixels, settings=DEFAULT_SETTINGS, predictor=()):
    tag = CuTag(len(pixels) == 1024, 0, False, settings=settings)
    return encode_cu(pixels, tag, list(predictor))


def both_directions(make, width, settings=DEFAULT_SETTINGS):
    for attempt in range(100):
        pixels = make(random.Random(attempt))
        turned = transpose(pixels, width)
        first = preview(pixels, settings).vertical
        second = preview(turned, settings).vertical
        if first != second:
            return (turned, pixels) if first else (pixels, turned)
    raise ValueError("no picture with distinct traverses")


def require(condition, text):
    if not condition:
        raise ValueError(text)


# WORKLOAD PICTURES

def random_uses_picture(rng):
    return shuffled_uses(rng, distinct_colors(rng, 256), 4)


def text_colors_picture(rng):
    background = join_color(236, 236, 230)
    inks = distinct_colors(rng, 255, 0, 200, avoid=(background,))
    slots = [(x, y) for y in range(0, 32, 2) for x in range(32)]
    rng.shuffle(slots)
    pixels = solid(32, background)
    for ink, (x, y) in zip(inks, slots):
        place(pixels, 32, x, y, ink)
        place(pixels, 32, x, y + 1, ink)
    return pixels


def stripes_picture(rng):
    paper = join_color(250, 250, 250)
    ink = color_at(color_key(paper), (color_mix(paper) ^ 0x5A,), join_color(20, 40, 90), 24)
    offset = rng.randrange(4)
    pixels = []
    for y in range(32):
        for x in range(32):
            phase = (x - y + offset) % 4
            pixels.append(ink if phase == 0 or (phase == 1 and y % 2 == 0) else paper)
    return pixels


def new_colors_picture(rng):
    colors = distinct_colors(rng, 256)
    rows = [y % 8 for y in range(32)]
    rows[4] = rows[3]
    return [colors[32 * rows[y] + x] for y in range(32) for x in range(32)]


def escape_heavy_picture(rng):
    corner = join_color(0, 0, 0)
    levels = (30, 95, 160, 225)
    seeds = []
    for red_step in range(4):
        for green_step in range(4):
            for blue_step in range(4):
                if (red_step + green_step + blue_step) % 2 or red_step + green_step + blue_step == 0:
                    continue
                seeds.append(join_color(levels[red_step], levels[green_step], levels[blue_step]))
    require(len(seeds) == 31, "escape-heavy picture needs 31 seeds")

    used = {corner, *seeds}
    pairs = []
    for number, seed in enumerate(seeds):
        wanted = 4 if number < 19 else 3
        while wanted:
            offset = [rng.randint(-26, 26) for _ in range(3)]
            if not 49 <= sum(abs(value) for value in offset) <= 52:
                continue
            plus = [component + delta for component, delta in zip(split_color(seed), offset)]
            minus = [component - delta for component, delta in zip(split_color(seed), offset)]
            if min(plus + minus) < 0 or max(plus + minus) > 255:
                continue
            pair = (join_color(*plus), join_color(*minus))
            if any(color in used for color in pair):
                continue
            used.update(pair)
            pairs.append(pair)
            wanted -= 1

    bulk = []
    for number, pair in enumerate(pairs):
        uses = 5 if number < 32 else 4
        bulk += [pair[0]] * uses + [pair[1]] * uses
    rng.shuffle(bulk)
    rest = bulk + [seeds[0]]
    pixels = [corner] + seeds
    for y in range(1, 32):
        pixels.append(corner)
        pixels += rest[31 * (y - 1):31 * y]
    return pixels


# CROWDED COLOR SETS
# Sets of 256 colors whose values share few bits, as screen content often has. The last one agrees in two
# 10-bit hash functions of the color, which would put every color into one bucket of a hashed table.

def grid_colors():
    return [join_color(red, green, 0) for red in range(0, 256, 16) for green in range(0, 256, 16)]


def web_safe_colors(rng):
    levels = range(0, 256, 51)
    safe = [join_color(red, green, blue) for red in levels for green in levels for blue in levels]
    return safe + distinct_colors(rng, 40, avoid=safe)


def one_bucket_colors(rng):
    chosen = []
    while len(chosen) < 256:
        red = rng.randrange(256)
        green = rng.randrange(256)
        swapped = ((red & 0x0F) << 4) | (red >> 4)
        rotated = ((green << 2) & 0xFF) | (green >> 6)
        blue = 0x5A ^ swapped ^ rotated
        color = join_color(red, green, blue)
        if (red ^ green ^ blue) & 0x3 == 1 and color not in chosen:
            chosen.append(color)
    return chosen


def strip_picture(rng, colors):
    require(len(set(colors)) == 256, "256 distinct colors for strips")
    strips = []
    for top in range(0, 32, 4):
        for left in range(0, 32, 4):
            upright = rng.random() < 0.5
            for step in range(4):
                if upright:
                    strips.append([(left + step, top + row) for row in range(4)])
                else:
                    strips.append([(left + column, top + step) for column in range(4)])
    shuffled = list(colors)
    rng.shuffle(shuffled)
    pixels = [None] * 1024
    for color, strip in zip(shuffled, strips):
        for x, y in strip:
            place(pixels, 32, x, y, color)
    return pixels


# RUNS

def basic_run():
    case = Case("basic")
    rng = random.Random(101)
    white = join_color(255, 255, 255)
    black = join_color(16, 16, 16)
    blue = join_color(30, 60, 200)
    grey = join_color(136, 136, 136)

    case.note("16x16 black and blue text on white with grey edges (slice start, QP 22), then a 32x32 "
              "horizontal gradient of 32 colors and a 16x16 block gradient of 64 colors, back to back")
    case.cu(text_picture(rng, 16, white, [black, blue], 10, grey), qp=22, slice_start=True)
    case.cu(gradient(32, join_color(40, 80, 200), (6, 3, -4), (0, 0, 0)), qp=27)
    case.cu(gradient(16, join_color(10, 20, 30), (9, 2, 0), (0, 7, 3), cell=2), qp=30)

    case.note("32x32 of one color, whose count saturates at 1023")
    result = case.cu(solid(32, join_color(90, 140, 60)), qp=32)
    require(result.palette == [join_color(90, 140, 60)], "solid CU palette")

    case.note("32x32 text in four inks on a dark background, then the same picture again, which reuses "
              "every predictor entry")
    inks = [join_color(250, 250, 250), join_color(250, 200, 40), join_color(80, 220, 90), join_color(220, 60, 60)]
    text = text_picture(rng, 32, join_color(24, 28, 40), inks, 40, join_color(120, 120, 130))
    case.cu(text, qp=25)
    case.cu(text, qp=25)

    case.note("32x32 with 256 random colors used four times each (palette of 32 entries, many escapes)")
    result = case.cu(random_uses_picture(rng), qp=35)
    require(result.palette_coded and len(result.palette) == 32, "256-color CU")

    case.note("32x32 with 257 distinct colors (not palette-coded, overflow)")
    colors = distinct_colors(rng, 257)
    result = case.cu((colors * 4)[:1024], qp=35)
    require(result.overflow, "257-color CU overflows")

    case.note("16x16 text with a slice start, which empties the predictor, then 16x16 text reusing it")
    case.cu(text_picture(rng, 16, white, [black], 8), qp=22, slice_start=True)
    case.cu(text_picture(rng, 16, white, [black, blue], 8), qp=22)

    case.note("after a drain, ESCAPE_LIMIT = 8 and RUN_COST = (index 4, above 5, escape 30), then a 16x16 "
              "diagonal gradient and the 32x32 text again under the changed settings")
    case.drain()
    case.program(escape_limit=8, run_cost=(4, 5, 30))
    case.cu(gradient(16, join_color(0, 100, 200), (5, 3, -2), (4, -3, 2)), qp=12)
    case.cu(text, qp=25)
    case.drain()

    case.note("a 32x32 CU of one color with an idle cycle after every beat, so that every beat meets the "
              "histogram in the same bank phase and the count saturates in one bank; then a drain")
    flat = join_color(70, 170, 120)
    results_before = len(case.block.results)
    for number in range(256):
        case.beat([flat] * 4, number == 0, True, False, 32)
        case.idle(1)
    require(case.block.results[results_before].palette == [flat], "paced solid CU palette")
    case.drain()
    return case


def workload_run():
    case = Case("workload")
    rng = random.Random(202)
    kinds = [
        ("256 random colors used four times each", random_uses_picture),
        ("a background with 255 text colors", text_colors_picture),
        ("two colors in diagonal stripes", stripes_picture),
        ("four new colors every beat", new_colors_picture),
    ]

    case.note("three warm-up 32x32 CUs of 256 random colors (opening beats not measured), the first "
              "with a slice start")
    for number in range(3):
        case.cu(random_uses_picture(rng), qp=30, slice_start=number == 0)

    for text, make in kinds:
        horizontal, vertical = both_directions(make, 32)
        case.note(f"32x32 CU of {text} in horizontal traverse, then its transposed picture in vertical traverse")
        for pixels, expect_vertical in ((horizontal, False), (vertical, True)):
            if make is new_colors_picture:
                require(all(len(set(pixels[number:number + 4])) == 4 for number in range(0, 1024, 4)),
                        "four distinct colors every beat")
            result = case.cu(pixels, qp=30, measure=True)
            require(result.vertical == expect_vertical, f"workload traverse of {text}")
            if "random" in text or "new" in text:
                require(len(result.palette) == 32, f"workload {text} opens 32 entries")

    case.note("two pairs of an escape-heavy vertical 32x32 CU (black column 0, 31 seed colors in row 0 ahead of "
              "every other color, 960 escapes) followed by a 32x32 CU of 256 random colors")
    for _ in range(2):
        result = case.cu(escape_heavy_picture(rng), qp=30, measure=True)
        require(result.vertical and result.escapes == 960 and len(result.palette) == 32, "escape-heavy CU")
        case.cu(random_uses_picture(rng), qp=30, measure=True)
    crowded = [
        ("a red and green grid (R and G in 0, 16, ..., 240, B 0)", lambda: grid_colors()),
        ("the 216 web-safe colors and 40 random colors", lambda: web_safe_colors(rng)),
        ("256 colors of one bucket of two hash functions ((R xor G xor B) bits 1:0 equal 1, and "
         "{R[3:0], R[7:4]} xor {G[5:0], G[7:6]} xor B equal 0x5A)", lambda: one_bucket_colors(rng)),
    ]
    for text, make in crowded:
        case.note(f"two 32x32 CUs of {text}, each color on one 4x1 or 1x4 strip, strips in random order")
        for _ in range(2):
            result = case.cu(strip_picture(rng, make()), qp=30, measure=True)
            require(len(result.palette) == 32, f"workload {text} opens 32 entries")
    case.note("one 32x32 area: a 32x32 CU of 256 random colors used four times each, then four 16x16 CUs of 256 "
              "distinct random colors each, all opening 32 entries")
    result = case.cu(random_uses_picture(rng), qp=30, measure=True)
    require(len(result.palette) == 32, "workload area 32x32 opens 32 entries")
    for _ in range(4):
        result = case.cu(distinct_colors(rng, 256), qp=30, measure=True)
        require(len(result.palette) == 32, "workload area 16x16 opens 32 entries")
    case.note("every CU after the warm-up has the measure bit on its opening beat, with no idle "
              "cycle between beats, and default settings throughout")
    case.drain()
    return case


def stalls_run():
    case = Case("stalls")
    rng = random.Random(303)
    white = join_color(255, 255, 255)
    black = join_color(0, 0, 0)
    red = join_color(200, 30, 30)

    case.note("16x16 and 32x32 text and gradient CUs; the bench adds random ready and valid gaps")
    case.cu(text_picture(rng, 16, white, [black, red], 10), qp=20, slice_start=True)
    case.cu(gradient(32, join_color(200, 10, 90), (-5, 4, 2), (0, 0, 0)), qp=24)

    case.note("EC_HOLD of 5000 cycles, then a 32x32 random CU, two 16x16 text CUs and a 32x32 gradient")
    case.ec_hold(5000)
    case.cu(random_uses_picture(rng), qp=28)
    case.cu(text_picture(rng, 16, white, [black], 6), qp=20)
    case.cu(text_picture(rng, 16, black, [white, red], 8), qp=20)
    case.cu(gradient(32, join_color(0, 0, 0), (7, 7, 7), (0, 1, 0), cell=2), qp=24)

    case.note("COST_HOLD of 3000 cycles, then three 16x16 CUs")
    case.cost_hold(3000)
    for number in range(3):
        case.cu(text_picture(rng, 16, white, [black, red], 4 + number), qp=18 + number)
    case.drain()

    colors = lattice_colors(20)[::2]
    big = blocks(32, colors, 8, 4)
    case.note("after a drain, a 32x32 CU of 32 colors in 8x4 blocks, a 16x16 CU of two of its colors, "
              "900 idle cycles and then an EC_HOLD of 300 cycles, timed to start shortly before the 32-color "
              "record's header (about 1200 cycles after its last beat); the two-color CU's predictor access "
              "then meets the stalled record's palette reads")
    result = case.cu(big, qp=26)
    require(len(result.palette) == 32, "32-color CU")
    case.cu(blocks(16, [colors[5], colors[17]], 16, 8), qp=26)
    case.idle(900)
    case.ec_hold(300)
    case.note("a last 16x16 CU of two of the 32 colors")
    case.cu(text_picture(rng, 16, colors[5], [colors[9]], 5), qp=26)
    case.drain()
    return case


def escapes_run():
    case = Case("escapes")
    rng = random.Random(404)
    case.note("CLUSTER_LIMIT = 0, ESCAPE_LIMIT = 0 and PALETTE_MAX = 2, so at most two entries open")
    case.program(cluster_limit=0, escape_limit=0, palette_max=2)
    settings = case.block.registers

    first = True
    for qp in (0, 1, 2, 3, 51):
        extremes = [join_color(255, 255, 255), join_color(0, 0, 0), join_color(255, 0, 255),
                    join_color(0, 255, 0), join_color(255, 255, 0), join_color(0, 0, 255)]
        mixed = extremes + distinct_colors(rng, 10)
        pixels = shuffled_uses(rng, mixed, 16)
        result = case.cu(pixels, qp=qp, slice_start=first)
        first = False
        require(result.escapes == 256 and not result.vertical, "all-escape CU")

        column = solid(16, join_color(0, 0, 0))
        others = [join_color(255, 255, 255), join_color(255, 0, 255), join_color(200, 255, 255), join_color(255, 200, 255)]
        for y in range(16):
            for x in range(1, 16):
                place(column, 16, x, y, others[(x + 2 * y) % 4])
        result = case.cu(column, qp=qp)
        require(result.escapes == 240 and result.vertical, "vertical escape CU")
    case.note("for each QP of 0, 1, 2, 3 and 51: a 16x16 CU in which every pixel is an escape (16 colors "
              "including 0 and 255 components, horizontal traverse), then a 16x16 CU with a black column 0 "
              "and 240 escapes of 0 and 255 components (vertical traverse)")

    case.note("32x32 all-escape CUs at QP 0 in both traverses: random colors, then a black column 0 with "
              "random escapes beside it")
    pixels = shuffled_uses(rng, distinct_colors(rng, 64) + [join_color(255, 255, 255)], 16)[:1024]
    result = case.cu(pixels, qp=0)
    require(result.escapes == 1024 and not result.vertical, "32x32 all-escape CU")
    bulk = shuffled_uses(rng, distinct_colors(rng, 31, 128, 255), 32)
    pixels = []
    for y in range(32):
        pixels += [join_color(0, 0, 0)] + bulk[31 * y:31 * y + 31]
    result = case.cu(pixels, qp=0)
    require(result.vertical and result.escapes >= 960, "32x32 vertical escape CU")
    require(settings == case.block.registers, "escape settings unchanged")
    case.drain()
    return case


def cluster_run():
    case = Case("cluster")
    rng = random.Random(505)
    far_targets = [join_color(30, 30, 220), join_color(220, 40, 40), join_color(40, 210, 60),
                   join_color(200, 200, 200), join_color(120, 90, 130), join_color(230, 230, 30)]

    case.note("for 2 to 6 openers: a 16x16 CU of one structured set (key 2, mix 0x30) whose openers come first "
              "and consecutively, then a color within the limit of each seed, oldest and newest seeds "
              "alternating")
    first = True
    for openers in range(2, 7):
        mix = 0x30
        seeds = [color_at(2, (mix,), target, 24) for target in far_targets[:openers]]
        order = []
        low, high = 0, openers - 1
        while low <= high:
            order.append(low)
            if high != low:
                order.append(high)
            low += 1
            high -= 1
        near = []
        for seed_number in order:
            near.append(color_at(2, (mix,), seeds[seed_number], 24, exclude=seeds + near))
        colors = seeds + near
        pixels = first_occurrence_picture(16, colors, [3] * len(colors), seeds[0])
        require([color for color, _ in bins_of(pixels)] == colors, "opener pass order")
        _, accumulators = cluster_pass_one(bins_of(pixels), 24, 32)
        require(len(accumulators) == openers, "opener count")
        result = case.cu(pixels, qp=20, slice_start=first)
        first = False

    case.note("tie to the lower index in pass 1, pass 2 and index assignment: seeds (60,0,192) and "
              "(100,0,192) of 127 pixels each, then (80,0,192) at 20 from both and (100,20,192)")
    seed0 = join_color(60, 0, 192)
    seed1 = join_color(100, 0, 192)
    middle = join_color(80, 0, 192)
    side = join_color(100, 20, 192)
    pixels = [seed0] * 127 + [seed1] * 127 + [middle, side]
    require([color for color, _ in bins_of(pixels)] == [seed0, seed1, middle, side], "tie pass order")
    result = case.cu(pixels, qp=20)
    require(result.palette == [seed0, seed1], "tie palette")

    case.note("a 32x32 CU of three structured sets, 24 colors of key 1 and mix 0x64, 8 of mix 0x6A and 14 of "
              "key 3 and mix 0xFA, used 22 times each in random raster order")
    chain = colors_of_mix(rng, 1, 0x64, 24, 30)
    blocked = colors_of_mix(rng, 1, 0x6A, 8, 30)
    wrapped = colors_of_mix(rng, 3, 0xFA, 14, 30)
    colors = chain + blocked + wrapped
    pixels = shuffled_uses(rng, colors, 22)
    pixels += [colors[0]] * (1024 - len(pixels))
    result = case.cu(pixels, qp=20)
    require(result.palette_coded, "structured sets CU is palette-coded")

    case.note("16x16 of 40 colors of one structured set (key 0, mix 0x11), each in raster runs of six pixels")
    colors = colors_of_mix(rng, 0, 0x11, 40, 20)
    pixels = [colors[number // 6 % 40] for number in range(256)]
    result = case.cu(pixels, qp=20)
    require(result.palette_coded, "one-set CU is palette-coded")

    case.note("a 16x16 CU of 22 lattice colors (K = 22, so the table entry after its palette stays unused), "
              "then a 16x16 CU whose bins in pass order are a seed, eight colors within the limit of it and a "
              "last color beyond the limit of the seed but within the limit of the eight: the last color opens "
              "entry 1 (K = 2)")
    colors = rng.sample(lattice_colors(30), 22)
    result = case.cu(blocks(16, colors + colors[:10], 4, 2), qp=20)
    require(len(result.palette) == 22, "22-entry palette")
    chain = []
    mix = 0x20
    for target in [join_color(100, 40, 40)] + [join_color(118, 40, 40)] * 8 + [join_color(136, 40, 40)]:
        color = color_at(0, range(mix, mix + 6), target, 16, exclude=chain)
        chain.append(color)
        mix = color_mix(color) + 1
    seed, middle, last = chain[0], chain[1:9], chain[9]
    require(all(sad(color, seed) <= 22 and sad(color, last) <= 22 for color in middle) and sad(seed, last) > 28,
            "chain distances")
    pixels = [chain[number % 10] for number in range(256)]
    require([color for color, _ in bins_of(pixels)] == chain, "chain pass order")
    result = case.cu(pixels, qp=20)
    require(len(result.palette) == 2, "chain palette")

    case.note("a 16x16 CU of two colors, then a 16x16 CU of six colors with a beat that holds three new colors, "
              "the last of them the first CU's second color, and a known one")
    paper = join_color(248, 248, 248)
    owner, returning = colors_of_mix(rng, 3, 0x40, 2, 150)
    chosen = [paper, owner, returning]
    for mix in (0x90, 0x90, 0xC0):
        candidates = colors_of_mix(rng, 3, mix, 8, 0)
        chosen.append(next(color for color in candidates if all(sad(color, other) > 100 for other in chosen)))
    earlier, arriving, filler = chosen[3:]
    require(all(sad(first, second) > 100 for first in chosen for second in chosen if first != second),
            "six far colors")
    pixels = solid(16, paper)
    pixels[4:40] = [returning] * 36
    case.cu(pixels, qp=20)
    pixels = solid(16, paper)
    pixels[0] = earlier
    pixels[4] = filler
    pixels[40:44] = [arriving, owner, returning, paper]
    pixels[100:120] = [owner] * 20
    pixels[140:160] = [returning] * 20
    result = case.cu(pixels, qp=20)
    require(len(result.palette) == 6, "six-color palette")

    case.drain()
    case.note("after a drain, CLUSTER_LIMIT = 8")
    case.program(cluster_limit=8)
    c0 = join_color(0, 0, 0)
    c1 = join_color(200, 200, 200)
    c2 = join_color(3, 0, 0)
    pixels = first_occurrence_picture(16, [c0, c1, c2], [100, 100, 56], c0)
    require([color for color, _ in bins_of(pixels)] == [c0, c1, c2], "R2 pass order")
    result = case.cu(pixels, qp=20)
    require(len(result.palette) == 2, "R2 palette")
    case.note("16x16 with pass order (0,0,0), (200,200,200), (3,0,0): the third color joins entry 0")

    colors = [join_color(16, 0, 0), join_color(24, 0, 0), join_color(25, 0, 0), join_color(22, 0, 0)]
    pixels = first_occurrence_picture(16, colors, [1, 253, 1, 1], colors[1])
    require([color for color, _ in bins_of(pixels)] == colors, "zero-count pass order")
    _, first_pass = cluster_pass_one(bins_of(pixels), 8, 32)
    result = case.cu(pixels, qp=20)
    require(len(first_pass) == 2 and len(result.palette) == 1, "zero-count entry dropped")
    case.note("16x16 whose bins in pass order are R = 16 (1 pixel), 24 (253), 25 (1), 22 (1): both "
              "pass-1 centroids are (24,0,0), entry 1 ends pass 2 with no colors and is dropped (K = 1)")

    pixels = first_occurrence_picture(32, colors, [1, 1021, 1, 1], colors[1])
    result = case.cu(pixels, qp=20)
    require(len(result.palette) == 1, "32x32 zero-count entry dropped")
    case.note("the same four colors in a 32x32 CU, R = 24 taking 1021 pixels")

    case.drain()
    case.note("after a drain, CLUSTER_LIMIT = 24 and PALETTE_MAX = 4, then a 16x16 CU of eight far "
              "apart colors and a 32x32 CU of 64 lattice colors: later colors join the nearest of four entries")
    case.program(cluster_limit=24, palette_max=4)
    colors = lattice_colors(30)[::8]
    result = case.cu(blocks(16, colors, 4, 8), qp=20)
    require(len(result.palette) == 4, "palette_max 4")
    result = case.cu(blocks(32, lattice_colors(10), 4, 4), qp=20)
    require(len(result.palette) <= 4, "palette_max 4 on 64 colors")
    case.drain()
    return case


def framing_run():
    case = Case("framing")
    rng = random.Random(606)
    white = join_color(255, 255, 255)
    ink = join_color(20, 20, 120)
    other = join_color(200, 80, 0)

    case.note("normal 16x16 CU with a slice start (colors white and blue)")
    two = text_picture(rng, 16, white, [ink], 6)
    case.cu(two, qp=20, slice_start=True)

    case.note("16x16 CU with a stray pix_first on beat 10 (framing error, one record, predictor kept)")
    result = case.cu(text_picture(rng, 16, other, [ink], 6), qp=20, stray_first=(10,))
    require(result.beats[0] >> 10 & 1, "stray first")
    case.note("normal 16x16 CU of the first CU's colors, which reuses both predictor entries")
    case.cu(text_picture(rng, 16, white, [ink], 5), qp=20)

    case.note("16x16 CU whose opening beat has pix_first = 0 (framing error)")
    case.cu(text_picture(rng, 16, white, [other], 4), qp=20, missing_first=True)

    case.note("16x16 CU whose later beats carry size 1, slice start and QP 40 (ignored, no error)")
    result = case.cu(text_picture(rng, 16, white, [ink, other], 6), qp=20, later_tag=(True, True, 40))
    require(result.palette_coded, "size change in 16x16")
    case.note("32x32 CU whose later beats carry size 0 (256 beats taken, no error)")
    result = case.cu(gradient(32, join_color(10, 10, 10), (0, 7, 0), (3, 0, 0), cell=4), qp=24,
                     later_tag=(False, False, 24))
    require(result.palette_coded, "size change in 32x32")

    case.note("32x32 CU with a stray pix_first on its last beat, then a 16x16 CU with a slice start "
              "and a stray pix_first on beat 1")
    case.cu(gradient(32, join_color(0, 0, 50), (4, 0, 0), (0, 4, 0), cell=4), qp=24, stray_first=(255,))
    case.cu(text_picture(rng, 16, white, [ink], 3), qp=20, slice_start=True, stray_first=(1,))

    case.note("normal 16x16 and 32x32 CUs, then a drain and reads of STATUS (10 records, K = 7) and ERRORS "
              "(4 framing errors)")
    case.cu(text_picture(rng, 16, white, [ink, other], 6), qp=20)
    case.cu(gradient(32, join_color(100, 0, 0), (3, 3, 0), (0, 0, 0)), qp=24)
    case.drain()
    require(case.read(ADDRESS_STATUS) == (7 << 17) | 10, "framing STATUS")
    require(case.read(ADDRESS_ERRORS) == 4, "framing ERRORS")
    return case


def core_reset_run():
    case = Case("core_reset")
    rng = random.Random(707)
    status_rng = random.Random(717)
    white = join_color(255, 255, 255)
    ink = join_color(0, 0, 0)

    case.note("CLUSTER_LIMIT and RUN_COST each written twice (even count: 40 then 12, and "
              "(7, 2, 24) then (5, 3, 20))")
    case.program(cluster_limit=40, run_cost=(7, 2, 24))
    case.program(cluster_limit=12, run_cost=(5, 3, 20))

    case.note("segment 0: two 32x32 CUs and the first 100 beats of a third, then CORE_RESET of 20 cycles")
    case.cu(random_uses_picture(rng), qp=30, slice_start=True)
    case.cu(text_picture(rng, 32, white, [ink, join_color(220, 0, 0)], 30), qp=30)
    cut = random_uses_picture(rng)
    case.cu(cut, qp=30, beats=range(100))
    case.core_reset(20)

    case.note("segment 1: the rest of the cut CU (dropped), a 16x16 CU with pix_first but no slice start "
              "(dropped), then CUs from a slice start on, with the programmed settings")
    case.cu(cut, qp=30, beats=range(100, 256))
    case.cu(text_picture(rng, 16, white, [ink], 4), qp=20)
    result = case.cu(text_picture(rng, 16, white, [ink], 5), qp=20, slice_start=True)
    require(result.beats[0] >> 9 & 1, "restart flag")
    case.cu(text_picture(rng, 16, white, [ink], 6), qp=20)
    case.cu(random_uses_picture(rng), qp=30)

    case.note("two 16x16 CUs, 700 idle cycles and a CORE_RESET of 10 cycles in mid-record")
    case.cu(text_picture(rng, 16, white, [ink], 6), qp=20)
    case.cu(shuffled_uses(rng, distinct_colors(rng, 64), 4), qp=20)
    case.idle(700)
    case.core_reset(10)

    case.note("segment 2: a 16x16 CU offered in the first cycle after the reset, a drain and STATUS "
              "(1 record, K = 2) and ERRORS reads")
    case.cu(text_picture(rng, 16, white, [ink], 3), qp=20, slice_start=True)
    case.drain()
    require(case.read(ADDRESS_STATUS) == (2 << 17) | 1, "STATUS after reset")
    case.read(ADDRESS_ERRORS)

    holds = ", ".join(str(hold) for hold in SNAPSHOT_HOLDS)
    case.note(f"{len(SNAPSHOT_HOLDS)} rounds, each after a drain: an EC_HOLD of 3000 cycles, a 16x16 CU (of one color, "
              "K = 1, in the even rounds, and with no pix_first on its opening beat, K = 0, in the odd ones), 800 "
              f"idle cycles, then an EC_HOLD of {holds} cycles and a STATUS read in flight started at once. The "
              "held record moves while the read waits for the core, so the palette size changes close to the "
              "status snapshot")
    flat = join_color(40, 120, 200)
    for number, hold in enumerate(SNAPSHOT_HOLDS):
        case.drain()
        case.ec_hold(3000)
        if number % 2 == 0:
            result = case.cu(solid(16, flat), qp=20)
            require(len(result.palette) == 1, "one-color CU")
        else:
            result = case.cu(text_picture(status_rng, 16, white, [ink], 4), qp=20, missing_first=True)
            require(not result.palette_coded, "framing error CU")
        case.idle(800)
        case.ec_hold(hold)
        case.read_in_flight()
    case.drain()

    case.note("a 32x32 CU of 31 lattice colors in 4x4 blocks, a drain and a STATUS read (K = 31), then the same "
              "with 32 colors (K = 32), so that every bit of the palette size field is read as 1 and as 0")
    for count in (31, 32):
        colors = status_rng.sample(lattice_colors(20), count)
        result = case.cu(blocks(32, (colors * 3)[:64], 4, 4), qp=24)
        require(len(result.palette) == count, "lattice palette size")
        case.drain()
        require(case.read(ADDRESS_STATUS) >> 17 == count, "STATUS palette size")

    case.note("segment 3: CORE_RESET_HOLD, reads of STATUS and ERRORS inside it (slverr, data 0), of "
              "ID and CLUSTER_LIMIT (kept), release, then a slice-start CU offered at once")
    case.core_reset_hold()
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_ERRORS)
    case.read(ADDRESS_ID)
    require(case.read(ADDRESS_CLUSTER_LIMIT) == 12, "APB keeps its registers")
    case.core_reset_release()
    case.cu(text_picture(rng, 16, white, [ink, join_color(0, 90, 0)], 6), qp=20, slice_start=True)
    case.note("normal CUs, drain, STATUS (3 records, K = 2) and ERRORS")
    case.cu(gradient(32, join_color(30, 30, 30), (5, 5, 0), (0, 0, 5), cell=4), qp=24)
    case.cu(text_picture(rng, 16, white, [ink], 4), qp=20)
    case.drain()
    require(case.read(ADDRESS_STATUS) == (2 << 17) | 3, "STATUS after hold")
    case.read(ADDRESS_ERRORS)

    case.note("STATUS reads in flight: after a 16x16 CU of three colors (K = 3), after 128 beats of a 32x32 CU "
              "of 256 random colors (K = 32) and after its last beat; then 1,500 idle cycles and five rounds of "
              "a STATUS read in flight and 180 idle cycles, while that CU's record is sent. The three-color "
              "record is the last one sent before segment 4")
    result = case.cu(text_picture(status_rng, 16, white, [ink, join_color(0, 0, 150)], 5), qp=20)
    require(len(result.palette) == 3, "three-color CU")
    case.read_in_flight()
    busy = random_uses_picture(status_rng)
    case.cu(busy, qp=30, beats=range(128))
    case.read_in_flight()
    result = case.cu(busy, qp=30, beats=range(128, 256))
    require(len(result.palette) == 32, "32-entry palette in flight")
    case.read_in_flight()
    case.idle(1500)
    for _ in range(5):
        case.read_in_flight()
        case.idle(180)

    case.note("segment 4: a STATUS read with rst_n driven low in its first access cycle, while the read waits "
              "for the core and the 32x32 record is still being sent (slverr, data 0), the reset released 20 "
              "cycles after the read ends; a STATUS read that starts in the first register clock cycle after "
              "the release (slverr, data 0), 30 idle cycles and a STATUS read (0: no record, not busy, K = 0); "
              "then a slice-start CU, a STATUS read in flight and a 32x32 CU")
    case.read_core_reset(ADDRESS_STATUS, 20)
    case.read(ADDRESS_STATUS)
    case.idle(30)
    require(case.read(ADDRESS_STATUS) == 0, "STATUS after the release")
    case.cu(text_picture(rng, 16, white, [ink, join_color(0, 0, 150)], 5), qp=20, slice_start=True)
    case.read_in_flight()
    case.cu(random_uses_picture(rng), qp=30)

    case.note("segment 5: a read like the one opening segment 4, of ERRORS, after the first 30 beats of a 16x16 "
              "CU and with CUs in flight (the rest of that CU is dropped); then a slice-start CU, a drain and "
              "STATUS (1 record, K = 2) and ERRORS reads")
    cut = text_picture(rng, 16, white, [ink], 7)
    case.cu(cut, qp=20, beats=range(30))
    case.read_core_reset(ADDRESS_ERRORS, 10)
    case.cu(cut, qp=20, beats=range(30, 64))
    case.cu(text_picture(rng, 16, white, [ink], 8), qp=20, slice_start=True)
    case.drain()
    require(case.read(ADDRESS_STATUS) == (2 << 17) | 1, "STATUS after the read in reset")
    case.read(ADDRESS_ERRORS)

    spread = distinct_colors(rng, 64, 20, 235)
    spread_picture = shuffled_uses(rng, spread, 4)
    require(len(preview(spread_picture, replace(DEFAULT_SETTINGS, cluster_limit=764)).palette) == 1, "limit 764")
    require(len(preview(spread_picture, replace(DEFAULT_SETTINGS, cluster_limit=3)).palette) == 32, "limit 3")
    groups = []
    for base in lattice_colors(40, (0, 120))[1:5]:
        red, green, blue = split_color(base)
        groups += [base, join_color(red + 2, green, blue), join_color(red, green + 3, blue),
                   join_color(red, green, blue + 4)]
    group_picture = shuffled_uses(rng, groups, 16)
    for limit, palette_max, count in ((0, 32, 16), (24, 32, 4), (24, 3, 3)):
        settings = replace(DEFAULT_SETTINGS, cluster_limit=limit, palette_max=palette_max)
        require(len(preview(group_picture, settings).palette) == count, "group picture palette")

    case.note("segments 6 to 8: three rounds of a register write during which rst_n falls, 11 ns before, "
              "2.5 ns before and 1.5 ns after the register clock edge that ends the write (the reset is then "
              "held), a second write to the same register 40 cycles into the reset, 125 idle cycles and the "
              "release with a slice-start 16x16 CU waiting. The CU must take the second value: CLUSTER_LIMIT 3 "
              "then 764 on 64 spread colors (K = 1, not 32), CLUSTER_LIMIT 0 then 24 on four groups of four near "
              "colors (K = 4, not 16), and PALETTE_MAX 3 then 32 on the groups (K = 4, not 3)")
    rounds = ((ADDRESS_CLUSTER_LIMIT, 3, 764, -11000, spread_picture, 1),
              (ADDRESS_CLUSTER_LIMIT, 0, 24, -2500, group_picture, 4),
              (ADDRESS_PALETTE_MAX, 3, 32, 1500, group_picture, 4))
    for address, early, late, offset, picture, count in rounds:
        case.write_core_reset(address, early, offset)
        case.write(address, late)
        case.idle(125)
        case.core_reset_release()
        result = case.cu(picture, qp=20, slice_start=True)
        require(len(result.palette) == count, "CU after the reset takes the last write")
        case.drain()
    status = case.read(ADDRESS_STATUS)
    require(status == (4 << 17) | 1, "STATUS before the first pulse")

    fifteen = rng.sample(lattice_colors(16), 15)
    fifteen_picture = blocks(16, (fifteen * 3)[:32], 4, 2)
    case.note("segment 9: a STATUS read (1 record, K = 4) with a core reset pulse of 2 ns that falls 3 ps after "
              "the edge that ends its first access cycle: slverr with data 0, or the value from before the pulse")
    case.read_reset_pulse(ADDRESS_STATUS, 1, 0, 3, 2000, True)
    case.idle(100)

    case.note("segments 10 and 11: after a slice-start CU of 15 colors and a drain (STATUS 0x001E0001), a STATUS "
              "read with a core reset pulse that falls after the snapshot: 3.5 ns after the third clk edge that "
              "follows the end of its first access cycle for 6 ns, then 1 ns after it for 9 ns. Each gives slverr "
              "with data 0 or 0x001E0001")
    for offset, length in ((3500, 6000), (1000, 9000)):
        result = case.cu(fifteen_picture, qp=20, slice_start=True)
        require(len(result.palette) == 15, "fifteen-color CU")
        case.drain()
        case.read_reset_pulse(ADDRESS_STATUS, 1, 3, offset, length, True)
        case.idle(100)

    case.note("segments 12 to 14: a slice-start CU and a drain, a STATUS read with rst_n low for 3.6 ns across "
              "the edge that samples its setup phase, then reads of ERRORS and STATUS with rst_n low for 3 ns up to "
              "3 ns and 50 ps before that edge: each slverr with data 0")
    case.cu(fifteen_picture, qp=20, slice_start=True)
    case.drain()
    case.read_reset_pulse(ADDRESS_STATUS, 0, 0, -1800, 3600, False)
    case.idle(100)
    case.read_reset_pulse(ADDRESS_ERRORS, 0, 0, -6000, 3000, False)
    case.idle(100)
    case.read_reset_pulse(ADDRESS_STATUS, 0, 0, -3050, 3000, False)
    case.idle(100)

    case.note("a slice-start CU, a drain, and STATUS (1 record, K = 15) and ERRORS reads")
    case.cu(fifteen_picture, qp=20, slice_start=True)
    case.drain()
    require(case.read(ADDRESS_STATUS) == (15 << 17) | 1, "STATUS after the pulses")
    case.read(ADDRESS_ERRORS)
    return case


def clusters_picture(rng, width, centers, spread):
    pixels = (centers * (width * width // len(centers) + 1))[:width * width]
    rng.shuffle(pixels)
    noisy = []
    for color in pixels:
        components = [clamp(component + rng.randint(-spread, spread)) for component in split_color(color)]
        noisy.append(join_color(*components))
    return noisy


def window_round(case, ahead, picture, delay, values=None, qp=30, hold=0):
    case.cu(ahead, qp=qp)
    if hold:
        case.ec_hold(hold)
    kept_settings = case.block.registers
    predictor = list(case.block.predictor)
    case.cu(picture, qp=qp, beats=range(1))
    case.after_open(delay)
    if values is None:
        case.apb_reset(6)
    else:
        case.set(**values)
    case.cu(picture, qp=qp, beats=range(1, len(picture) // 4))
    case.idle(SETTLE_CYCLES)

    # The write must change the record, or the following CU's predictor in use
    size32 = len(picture) == 1024
    kept = encode_cu(picture, CuTag(size32, qp, False, settings=kept_settings), predictor)
    taken = encode_cu(picture, CuTag(size32, qp, False, settings=case.block.registers), predictor)
    require(kept.beats != taken.beats or len(kept.predictor) != len(taken.predictor), "write seen in the record")


def window_rounds(case, rng):
    require(case.block.registers == DEFAULT_SETTINGS, "window rounds start from the reset values")

    def ahead():
        return distinct_colors(rng, 256)

    def clusters():
        return clusters_picture(rng, 16, rng.sample(lattice_colors(30), 24), 3)

    case.note("rounds in which a register write or an APB_RESET meets an opening beat that waits. Each round "
              "is a CU ahead of 256 distinct colors (one pixel each, 16x16 unless said otherwise), then a 16x16 "
              "CU of 24 lattice colors with noise of up to 3 per component. Its opening beat is taken at once "
              "and waits 600 to 800 cycles for the histogram, and the APB write or APB_RESET starts the given "
              "number of clk cycles after that beat was taken. The round ends with its last beat and 64 idle "
              "cycles. The CU keeps the settings held when its opening beat was taken")
    case.note("CLUSTER_LIMIT 300, 24, 300, 24 and 300 written 112, 0, 250, 400 and 500 cycles after the opening "
              "beat (24 entries at limit 24, 2 to 4 at limit 300)")
    for number, delay in enumerate((112, 0, 250, 400, 500)):
        window_round(case, ahead(), clusters(), delay, {"cluster_limit": 300 if number % 2 == 0 else 24})
    case.note("the same with a 32x32 CU ahead: CLUSTER_LIMIT 24 after 300 cycles, 300 after 450 cycles")
    window_round(case, random_uses_picture(rng), clusters(), 300, {"cluster_limit": 24})
    window_round(case, random_uses_picture(rng), clusters(), 450, {"cluster_limit": 300})
    case.note("an EC_HOLD of 4000 cycles set after the CU ahead, so that the opening beat waits about 4,200 "
              "cycles behind a full pipeline, and CLUSTER_LIMIT 24 after 1500 cycles")
    window_round(case, ahead(), clusters(), 1500, {"cluster_limit": 24}, hold=4000)
    case.note("ESCAPE_LIMIT 2 and 48 after 50 and 450 cycles (the noise becomes escapes at 2)")
    window_round(case, ahead(), clusters(), 50, {"escape_limit": 2})
    window_round(case, ahead(), clusters(), 450, {"escape_limit": 48})
    case.note("PALETTE_MAX 4 and 32 after 150 and 350 cycles")
    window_round(case, ahead(), clusters(), 150, {"palette_max": 4})
    window_round(case, ahead(), clusters(), 350, {"palette_max": 32})
    case.note("PRED_SIZE 32 and 64 after 200 and 500 cycles, seen in the predictor size of the next header")
    window_round(case, ahead(), clusters(), 200, {"pred_size": 32})
    window_round(case, ahead(), clusters(), 500, {"pred_size": 64})
    case.note("RUN_COST (index 1, above 20, escape 60) and (7, 2, 24) after 100 and 300 cycles")
    window_round(case, ahead(), clusters(), 100, {"run_cost": (1, 20, 60)})
    window_round(case, ahead(), clusters(), 300, {"run_cost": (7, 2, 24)})
    case.note("CLUSTER_LIMIT 60, ESCAPE_LIMIT 10 and PALETTE_MAX 8 written one after another from 30 cycles")
    window_round(case, ahead(), clusters(), 30, {"cluster_limit": 60, "escape_limit": 10, "palette_max": 8})
    case.note("APB_RESET of 6 cycles after 0, 250 and 450 cycles, the last two after those three values are "
              "written again with 64 idle cycles")
    for delay in (0, 250, 450):
        if delay:
            case.program(cluster_limit=60, escape_limit=10, palette_max=8)
        window_round(case, ahead(), clusters(), delay)
    case.note("a last CU ahead, a drain")
    case.cu(ahead(), qp=30)
    case.drain()


def apb_reset_run():
    case = Case("apb_reset")
    rng = random.Random(808)
    white = join_color(255, 255, 255)
    ink = join_color(0, 0, 0)
    soft = join_color(15, 15, 15)

    case.note("CLUSTER_LIMIT written twice (30, then 60), RUN_COST three times (ending at index 9, "
              "above 1, escape 40) and ESCAPE_LIMIT once (4)")
    case.write(ADDRESS_CLUSTER_LIMIT, 30)
    case.write(ADDRESS_RUN_COST, 0x0010_0303)
    case.write(ADDRESS_RUN_COST, 0x0020_0505)
    case.write(ADDRESS_ESCAPE_LIMIT, 4)
    case.write(ADDRESS_CLUSTER_LIMIT, 60)
    case.write(ADDRESS_RUN_COST, 0x0028_0109)
    case.idle(SETTLE_CYCLES)

    case.note("a 16x16 CU and a 32x32 CU with those settings (black text with near-black edges, which "
              "join black at limit 60), then the first 40 beats of a 32x32 CU")
    small = text_picture(rng, 16, white, [ink], 6, soft)
    large = text_picture(rng, 32, white, [ink], 30, soft)
    case.cu(small, qp=20, slice_start=True)
    case.cu(large, qp=20)
    held = text_picture(rng, 32, white, [ink, join_color(0, 0, 200)], 30, soft)
    case.cu(held, qp=20, beats=range(40))

    case.note("APB_RESET of 6 cycles in mid-CU, a read of RUN_COST in the first access after it "
              "(default), the rest of the CU (which keeps the old settings), a drain, 64 idle cycles")
    case.apb_reset(6)
    case.read(ADDRESS_RUN_COST)
    case.cu(held, qp=20, beats=range(40, 256))
    case.drain()
    case.idle(SETTLE_CYCLES)

    case.note("the first 16x16 and 32x32 pictures again, now with default settings")
    case.cu(small, qp=20)
    case.cu(large, qp=20)
    case.note("reads of every register after the reset return the defaults")
    for address in (ADDRESS_ID, ADDRESS_CLUSTER_LIMIT, ADDRESS_ESCAPE_LIMIT, ADDRESS_PALETTE_MAX,
                    ADDRESS_PRED_SIZE, ADDRESS_RUN_COST):
        case.read(address)

    case.drain()
    case.note("after a drain, PALETTE_MAX written once (3) and ESCAPE_LIMIT twice (0, then 100); "
              "a 32x32 CU; a drain; an APB_RESET with no traffic; 64 idle cycles; the same CU with defaults")
    case.write(ADDRESS_PALETTE_MAX, 3)
    case.write(ADDRESS_ESCAPE_LIMIT, 0)
    case.write(ADDRESS_ESCAPE_LIMIT, 100)
    case.idle(SETTLE_CYCLES)
    picture = text_picture(rng, 32, white, [ink, join_color(200, 0, 0), join_color(0, 160, 0),
                                             join_color(0, 0, 220), join_color(220, 220, 0)], 40)
    result = case.cu(picture, qp=20)
    require(len(result.palette) == 3, "PALETTE_MAX 3 in effect")
    case.drain()
    case.apb_reset(6)
    case.idle(SETTLE_CYCLES)
    case.cu(picture, qp=20)
    case.drain()
    for address in (ADDRESS_PALETTE_MAX, ADDRESS_ESCAPE_LIMIT, ADDRESS_STATUS, ADDRESS_ERRORS):
        case.read(address)

    window_rounds(case, random.Random(1111))
    return case


def apb_run():
    case = Case("apb")
    rng = random.Random(909)
    white = join_color(255, 255, 255)
    ink = join_color(0, 0, 0)

    case.note("reads of every register at their reset values")
    for address in (ADDRESS_ID, ADDRESS_CLUSTER_LIMIT, ADDRESS_ESCAPE_LIMIT, ADDRESS_PALETTE_MAX,
                    ADDRESS_PRED_SIZE, ADDRESS_RUN_COST, ADDRESS_STATUS, ADDRESS_ERRORS):
        case.read(address)

    case.note("CLUSTER_LIMIT and ESCAPE_LIMIT: 765 and 0 taken, 766 and 0x00010000 refused, each read back")
    for address in (ADDRESS_CLUSTER_LIMIT, ADDRESS_ESCAPE_LIMIT):
        for value in (765, 766, 0, 0x0001_0000, 123):
            case.write(address, value)
            case.read(address)

    case.note("PALETTE_MAX 0 and 33 refused, 1 and 32 taken; PRED_SIZE 0, 8, 31 and 65 refused "
              "(PALETTE_MAX 32), 64 and 32 taken; PALETTE_MAX 16, PRED_SIZE 20, then PALETTE_MAX 21 refused "
              "and 20 taken, PRED_SIZE 19 refused")
    for address, value in ((ADDRESS_PALETTE_MAX, 0), (ADDRESS_PALETTE_MAX, 33), (ADDRESS_PALETTE_MAX, 1),
                           (ADDRESS_PALETTE_MAX, 32), (ADDRESS_PRED_SIZE, 0), (ADDRESS_PRED_SIZE, 8),
                           (ADDRESS_PRED_SIZE, 31), (ADDRESS_PRED_SIZE, 65), (ADDRESS_PRED_SIZE, 64),
                           (ADDRESS_PRED_SIZE, 32), (ADDRESS_PALETTE_MAX, 16), (ADDRESS_PRED_SIZE, 20),
                           (ADDRESS_PALETTE_MAX, 21), (ADDRESS_PALETTE_MAX, 20), (ADDRESS_PRED_SIZE, 19)):
        case.write(address, value)
        case.read(address)

    case.note("RUN_COST 0x01000000 and 0x80FFFFFF refused, 0x00FFFFFF and 0x00140306 taken")
    for value in (0x0100_0000, 0x80FF_FFFF, 0x00FF_FFFF, 0x0014_0306):
        case.write(ADDRESS_RUN_COST, value)
        case.read(ADDRESS_RUN_COST)

    case.note("writes to ID, STATUS and ERRORS refused, the registers read back unchanged")
    for address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_ERRORS):
        case.write(address, 0x1234_5678)
        case.read(address)

    case.note("unmapped addresses 0x020, 0x100, 0xFFC and 0x006 (unaligned): write and read answer "
              "slverr, read data 0")
    for address in (0x020, 0x100, 0xFFC, 0x006):
        case.write(address, 0xFFFF_FFFF)
        case.read(address)

    case.note("PALETTE_MAX 20, PRED_SIZE 40, CLUSTER_LIMIT 20, ESCAPE_LIMIT 30, 64 idle cycles")
    case.write(ADDRESS_PRED_SIZE, 40)
    case.write(ADDRESS_CLUSTER_LIMIT, 20)
    case.write(ADDRESS_ESCAPE_LIMIT, 30)
    case.idle(SETTLE_CYCLES)

    case.note("traffic: 16x16 text, a 32x32 CU of 257 colors (overflow), a 16x16 CU with a stray "
              "pix_first, a 16x16 CU of 256 colors, a 32x32 CU of 256 colors; then a drain and reads of "
              "STATUS (5 records, idle, K = 20) and ERRORS (1 framing error, 1 overflow CU)")
    case.cu(text_picture(rng, 16, white, [ink], 5), qp=20, slice_start=True)
    colors = distinct_colors(rng, 257)
    case.cu((colors * 4)[:1024], qp=20)
    case.cu(text_picture(rng, 16, white, [ink], 5), qp=20, stray_first=(33,))
    case.cu(distinct_colors(rng, 256), qp=20)
    case.cu(shuffled_uses(rng, distinct_colors(rng, 256), 4), qp=20)
    case.drain()
    require(case.read(ADDRESS_STATUS) == (20 << 17) | 5, "STATUS after traffic")
    require(case.read(ADDRESS_ERRORS) == 0x0001_0001, "ERRORS after traffic")

    case.note("the first 20 beats of a 32x32 CU, a STATUS read (5 records, busy, K = 20), the rest of the CU, "
              "another 32x32 CU of 257 colors, a drain and reads of STATUS (7 records, idle, K = 0 for the "
              "CU that is not palette-coded) and ERRORS (1 framing error, 2 overflow CUs)")
    partial = text_picture(rng, 32, white, [ink, join_color(90, 0, 0)], 20)
    case.cu(partial, qp=20, beats=range(20))
    require(case.read(ADDRESS_STATUS) == (20 << 17) | 0x0001_0005, "STATUS busy")
    case.cu(partial, qp=20, beats=range(20, 256))
    case.cu((colors * 4)[:1024], qp=20)
    case.drain()
    require(case.read(ADDRESS_STATUS) == 7, "STATUS at the end")
    require(case.read(ADDRESS_ERRORS) == 0x0002_0001, "ERRORS at the end")

    spread_picture = shuffled_uses(rng, distinct_colors(rng, 64, 20, 235), 4)
    case.note("segment 1: CLUSTER_LIMIT 3 and 764 written back to back, with a core reset pulse from 1 ns before "
              "the edge that ends the first write to 9.6 ns after it, and a slice-start 16x16 CU of 64 spread "
              "colors offered across the end of the pulse. The copy of the first write is still waiting when the "
              "core leaves reset, but the CU takes 764 (K = 1); then a drain")
    case.idle(SETTLE_CYCLES)
    case.write_core_reset(ADDRESS_CLUSTER_LIMIT, 3, -1000, 9600, then=(ADDRESS_CLUSTER_LIMIT, 764))
    result = case.cu(spread_picture, qp=20, slice_start=True)
    require(len(result.palette) == 1, "CU after the pulse takes the second write")
    case.drain()

    case.note("segments 2 and 3: CLUSTER_LIMIT 764 written again with a 2 ns core reset pulse from 1 ns before the "
              "edge that ends the write, 10 idle cycles, and a STATUS read with rst_n low for 2 ns up to 4.2 ns "
              "before the edge that samples its setup phase (slverr, data 0). The second pulse comes while the "
              "register side still answers the first reset and ends before that answer falls. Then 100 idle "
              "cycles, a slice-start CU, a drain and a STATUS read (1 record, K = 1)")
    case.write_core_reset(ADDRESS_CLUSTER_LIMIT, 764, -1000, 2000)
    case.idle(10)
    case.read_reset_pulse(ADDRESS_STATUS, 0, 0, -6200, 2000, False)
    case.idle(100)
    case.cu(spread_picture, qp=20, slice_start=True)
    case.drain()
    require(case.read(ADDRESS_STATUS) == (1 << 17) | 1, "STATUS after the pulses")
    return case


def predictor_run():
    case = Case("predictor")
    rng = random.Random(1010)
    palette = lattice_colors(12)

    case.note("a 32x32 candidate with a slice start and five colors, then its four 16x16 quadrants as "
              "CUs (colors x and y, y and z, x, u and v, z and u): the predictor follows arrival order and "
              "the palette order changes per CU")
    x, y, z, u, v = palette[0], palette[21], palette[42], palette[63], palette[37]
    quadrant_colors = [(x, [y]), (y, [z]), (x, [u, v]), (z, [u])]
    quadrants = [text_picture(rng, 16, background, inks, 8) for background, inks in quadrant_colors]
    candidate = []
    for row in range(32):
        top = row < 16
        for column in range(32):
            left = column < 16
            quadrant = quadrants[(0 if top else 2) + (0 if left else 1)]
            candidate.append(quadrant[(row % 16) * 16 + column % 16])
    case.cu(candidate, qp=22, slice_start=True)
    for quadrant in quadrants:
        case.cu(quadrant, qp=22)

    case.note("four 16x16 CUs of 20 to 30 lattice colors each, which fill the 64-entry predictor and "
              "push old entries out; then a CU reusing entries from both ends of it")
    groups = []
    for number, count in enumerate((24, 30, 20, 26)):
        colors = rng.sample(lattice_colors(30 + 6 * number), count)
        groups.append(colors)
        result = case.cu(blocks(16, colors + colors[:32 - count], 4, 2), qp=22)
        require(len(result.palette) == count, "exact lattice palette")
    require(len(case.block.predictor) == 64, "predictor full")
    mixed = case.block.predictor[:4] + case.block.predictor[60:]
    case.cu(blocks(16, mixed * 4, 4, 2), qp=22)

    case.drain()
    case.note("after a drain, PRED_SIZE writes of 0 and 8 refused, PRED_SIZE 32 taken")
    case.write(ADDRESS_PRED_SIZE, 0)
    case.write(ADDRESS_PRED_SIZE, 8)
    case.write(ADDRESS_PRED_SIZE, 32)
    case.idle(SETTLE_CYCLES)
    old = list(case.block.predictor)
    case.note("a 16x16 CU with a 20-entry palette of new colors, so that the next predictor keeps only "
              "the first 12 old entries, then a CU of the first 20 old entries (12 reused from positions 20 "
              "to 31, 8 pushed out)")
    new_colors = rng.sample(lattice_colors(4), 20)
    result = case.cu(blocks(16, new_colors + new_colors[:12], 4, 2), qp=22)
    require(len(result.palette) == 20 and len(case.block.predictor) == 32, "20-entry palette with PRED_SIZE 32")
    reuse = old[:12] + old[12:20]
    case.cu(blocks(16, reuse + reuse[:12], 4, 2), qp=22)

    case.note("a 16x16 CU of colors a, b, c; a 32x32 CU of 257 colors with a slice start; a 16x16 CU "
              "of a and b (nothing to reuse)")
    a, b, c = palette[5], palette[30], palette[55]
    case.cu(text_picture(rng, 16, a, [b, c], 6), qp=22)
    colors = distinct_colors(rng, 257)
    result = case.cu((colors * 4)[:1024], qp=22, slice_start=True)
    require(result.overflow, "slice start on overflow")
    result = case.cu(text_picture(rng, 16, a, [b], 6), qp=22)
    require(not any(beat >> 24 & 1 for beat in result.beats[1:1 + len(result.palette)]), "no reuse")

    case.note("a 16x16 CU of a, b, c; a 16x16 CU with a slice start whose opening beat lacks pix_first "
              "(framing error); a 16x16 CU of a and b (nothing to reuse), then one of a and c (reuses a)")
    case.cu(text_picture(rng, 16, a, [b, c], 6), qp=22)
    case.cu(text_picture(rng, 16, b, [c], 6), qp=22, slice_start=True, missing_first=True)
    case.cu(text_picture(rng, 16, a, [b], 6), qp=22)
    case.cu(text_picture(rng, 16, a, [c], 6), qp=22)
    case.drain()

    case.note("PRED_SIZE 64 again and two 16x16 CUs of 32 lattice colors each, so that 64 predictor entries are "
              "in use from here on")
    case.program(pred_size=64)
    for offset in (18, 24):
        case.cu(blocks(16, rng.sample(lattice_colors(offset), 32), 4, 2), qp=22)
    require(len(case.block.predictor) == 64, "predictor full again")

    holds = ", ".join(str(hold) for hold in CONTENTION_HOLDS)
    case.note(f"{len(CONTENTION_HOLDS)} pairs, each after a drain: an EC_HOLD ({holds} cycles), a 16x16 CU of "
              "32 lattice colors and a 16x16 CU of two of them. The first record's header leaves about 540 cycles "
              "after the drain and its palette reads stop when the output queue is full. The match of the second "
              "CU starts about 60 cycles later and reads 64 predictor entries from the macro that holds that "
              "palette. The holds step across the match and the predictor fill, so the released palette reads "
              "take that macro and the match waits. The longer holds end after the second CU has written the next "
              "predictor, so the last palette reads go to the macro that is no longer current")
    for number, hold in enumerate(CONTENTION_HOLDS):
        case.drain()
        case.ec_hold(hold)
        colors = rng.sample(lattice_colors(2 * number), 32)
        result = case.cu(blocks(16, colors, 4, 2), qp=22)
        require(len(result.palette) == 32, "32-entry palette before the hold")
        result = case.cu(blocks(16, [colors[3], colors[20]], 16, 8), qp=22)
        require(result.beats[0] >> 19 & 0x7F == 64, "match over 64 entries")
    case.drain()
    return case


RUNS = {
    "basic": basic_run,
    "workload": workload_run,
    "stalls": stalls_run,
    "escapes": escapes_run,
    "cluster": cluster_run,
    "framing": framing_run,
    "core_reset": core_reset_run,
    "apb_reset": apb_reset_run,
    "apb": apb_run,
    "predictor": predictor_run,
}


def write_cases(root):
    sizes = {}
    for name, build in RUNS.items():
        sizes[name] = build().save(root / name)
    return sizes


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    sizes = write_cases(root)
    print(f"{'run':12} {'stimulus':>9} {'ec':>7} {'cost':>5}")
    for name, (stimulus, ec, cost) in sizes.items():
        print(f"{name:12} {stimulus:9} {ec:7} {cost:5}")


if __name__ == "__main__":
    main()
