#!/usr/bin/env python3

import argparse
import math
import os
import random
import sys
from collections import Counter

import edi_model as model
from edi_model import Case, Image, Span

ONE = 4096
MAX_WORDS = 1 << 18


# IMAGE CONTENT

def pack(red, green, blue, alpha):
    return (red & 0xFF) | ((green & 0xFF) << 8) | ((blue & 0xFF) << 16) | ((alpha & 0xFF) << 24)


def clamp_byte(value):
    return min(max(int(round(value)), 0), 255)


def random_colour(rng):
    return [rng.randrange(256) for _ in range(4)]


def noise_patch(rng, size):
    amplitude = rng.choice((8, 40, 255))
    centre = random_colour(rng)
    return lambda x, y: [clamp_byte(value + rng.uniform(-amplitude, amplitude) / 2) for value in centre]


def ramp_patch(rng, size):
    start = random_colour(rng)
    slope = [rng.uniform(-24, 24) for _ in range(4)]
    angle = rng.uniform(0, 2 * math.pi)
    return lambda x, y: [clamp_byte(start[index] + slope[index] * (x * math.cos(angle) + y * math.sin(angle)))
                         for index in range(4)]


def edge_patch(rng, size):
    angle = rng.choice((0, 45, 90, 135, rng.uniform(0, 180), rng.uniform(0, 180)))
    contrast = rng.choice((12, 30, 60, 120, 255))
    dark = [rng.randrange(256 - contrast + 1) for _ in range(4)]
    light = [value + contrast for value in dark]
    normal_x = math.cos(math.radians(angle + 90))
    normal_y = math.sin(math.radians(angle + 90))
    offset = rng.uniform(-2, 2)

    def texel(x, y):
        side = (x - size / 2 + 0.5) * normal_x + (y - size / 2 + 0.5) * normal_y
        return light if side > offset else dark

    return texel


def stripe_patch(rng, size):
    period = rng.uniform(2.5, 9)
    angle = rng.uniform(0, math.pi)
    dark = random_colour(rng)
    light = random_colour(rng)
    return lambda x, y: light if math.sin((x * math.cos(angle) + y * math.sin(angle)) * 2 * math.pi / period) > 0 else dark


PATCH_KINDS = (noise_patch, ramp_patch, edge_patch, edge_patch, stripe_patch)


def mixed_image(rng, width, height, patch=16):
    texels = [0] * (width * height)
    for top in range(0, height, patch):
        for left in range(0, width, patch):
            kind = rng.choice(PATCH_KINDS)
            texel = kind(rng, patch)
            for y in range(top, min(top + patch, height)):
                for x in range(left, min(left + patch, width)):
                    texels[y * width + x] = pack(*texel(x - left, y - top))
    return Image(width, height, texels)


def random_image(rng, width, height):
    return Image(width, height, [rng.getrandbits(32) for _ in range(width * height)])


def strong_edge_image(rng, width, height):
    """Four quadrants, each one pure edge at 0, 90, 45 or 135 degrees."""
    black = pack(0, 0, 0, 0)
    white = pack(255, 255, 255, 255)
    half_width = width // 2
    half_height = height // 2
    texels = []
    for y in range(height):
        for x in range(width):
            local_x = x % half_width
            local_y = y % half_height
            if y < half_height and x < half_width:
                light = local_y >= half_height // 2
            elif y < half_height:
                light = local_x >= half_width // 2
            elif x < half_width:
                light = local_x > local_y
            else:
                light = local_x + local_y > half_width - 1
            texels.append(white if light else black)
    return Image(width, height, texels)


def diagonal_stripe_image(rng, width, height):
    """Stripes two texels wide, at 135 degrees in the west half and 45 degrees in the east half."""
    texels = []
    for y in range(height):
        for x in range(width):
            position = x + y if x < width // 2 else x - y
            if (position // 2) % 2:
                texels.append(pack(*[rng.randrange(190, 256) for _ in range(4)]))
            else:
                texels.append(pack(*[rng.randrange(64) for _ in range(4)]))
    return Image(width, height, texels)


# SPANS

def random_span(rng, image, width):
    x0 = rng.randrange(image.width * ONE)
    y0 = rng.randrange(image.height * ONE)
    return Span(x0, y0, width)


def fixed(value):
    return int(round(value * ONE))


# CASES

def case_workload():
    rng = random.Random(101)
    image = mixed_image(rng, 96, 40)
    spans = []
    for index in range(8):
        x0 = fixed((index * 9) % 62) + rng.randrange(ONE)
        y0 = fixed((index * 5) % 34) + rng.randrange(ONE)
        spans.append(Span(x0, y0, 64))
    return Case("workload", image, ONE // 2, ONE // 2, 0x40, 4, spans)


def case_random(name, seed, x_step, y_step, width, height):
    rng = random.Random(seed)
    image = mixed_image(rng, width, height, patch=rng.choice((8, 12, 16)))
    spans = [random_span(rng, image, rng.randint(1, 80)) for _ in range(12)]
    threshold = rng.choice((0, 16, 64, 200, 700))
    stretch_limit = rng.randrange(8)
    return Case(name, image, x_step, y_step, threshold, stretch_limit, spans)


def case_borders():
    rng = random.Random(303)
    image = mixed_image(rng, 40, 24, patch=8)
    x_step = fixed(0.75)
    y_step = fixed(0.6)
    last_x = image.width - 1
    last_y = image.height - 1
    spans = [
        Span(0, 0, 20),                                   # top left corner
        Span(fixed(0.9), fixed(3.25), 12),                # left edge
        Span(fixed(last_x - 6) + 123, fixed(2.5), 16),    # right edge, runs off it
        Span(fixed(last_x) + 4095, fixed(9.125), 5),      # last column, phase 4095
        Span(fixed(10.3), fixed(last_y) + 2048, 24),      # bottom row, rows below the image
        Span(fixed(last_x) + 100, fixed(last_y) + 4000, 9),  # bottom right corner
        Span(fixed(17.7), fixed(last_y - 5), 40),         # wide span, bottom rows clamp
    ]
    return Case("borders", image, x_step, y_step, 0x40, 4, spans)


def case_tiny(name, seed, width, height, x_step, y_step):
    rng = random.Random(seed)
    image = random_image(rng, width, height)
    spans = [
        Span(0, 0, 6),
        Span(fixed(width) - 1, fixed(height) - 1, 4),
        Span(rng.randrange(width * ONE), rng.randrange(height * ONE), 9),
        Span(rng.randrange(width * ONE), rng.randrange(height * ONE), 1),
    ]
    return Case(name, image, x_step, y_step, 16, 7, spans)


def phase_spans(image, width):
    spans = []
    for x_phase in (0, 4095):
        for y_phase in (0, 4095):
            spans.append(Span(fixed(3 + 5 * len(spans)) + x_phase, fixed(4 + 3 * len(spans)) + y_phase, width))
    return spans


def case_step_limits_one():
    rng = random.Random(404)
    image = mixed_image(rng, 48, 40, patch=8)
    spans = phase_spans(image, 24)
    spans.append(Span(fixed(0), fixed(39) + 4095, 48))
    return Case("step_limits_one", image, ONE, ONE, 0x40, 4, spans)


def case_step_limits_min():
    rng = random.Random(405)
    image = mixed_image(rng, 32, 24, patch=8)
    spans = phase_spans(image, 20)
    spans.append(Span(fixed(31) + 4094, fixed(23) + 4090, 12))
    return Case("step_limits_min", image, 1, 1, 0x20, 6, spans)


def case_step_limits_mixed():
    rng = random.Random(406)
    image = mixed_image(rng, 48, 24, patch=8)
    spans = phase_spans(image, 30)
    return Case("step_limits_mixed", image, ONE, 1, 0x40, 3, spans)


def case_saturate(name, seed, raw_x_step, raw_y_step, raw_threshold, raw_stretch_limit):
    rng = random.Random(seed)
    image = mixed_image(rng, 48, 32, patch=8)
    spans = [random_span(rng, image, rng.randint(4, 30)) for _ in range(5)]
    return Case(name, image, raw_x_step, raw_y_step, raw_threshold, raw_stretch_limit, spans)


def case_bands_two_thirds():
    rng = random.Random(505)
    image = mixed_image(rng, 64, 64, patch=8)
    step = fixed(2 / 3)
    band_rows = [0, fixed(10) + step] + [16 * band * step for band in range(2, 6)]
    spans = [Span(fixed(rng.randrange(20)) + rng.randrange(ONE), y0, 40) for y0 in band_rows]
    return Case("bands_two_thirds", image, step, step, 0x30, 5, spans)


def case_short_spans(name, seed, step):
    rng = random.Random(seed)
    image = mixed_image(rng, 64, 48, patch=8)
    spans = [random_span(rng, image, 1 + index % 12) for index in range(24)]
    return Case(name, image, step, step, 0x40, 4, spans)


def case_strong_edges(name, threshold):
    rng = random.Random(606)
    image = strong_edge_image(rng, 64, 48)
    spans = []
    for centre_x, centre_y in ((16, 12), (48, 12), (16, 36), (48, 36)):
        spans.append(Span(fixed(centre_x - 8) + 1000, fixed(centre_y - 4) + 3000, 32))
    spans.append(Span(fixed(30), fixed(20), 8))
    return Case(name, image, ONE // 2, ONE // 2, threshold, 7, spans)


# Only odd weight sums from 839 to 1019 read the odd reciprocal entries from 327
# to 507, and the other cases rarely reach them. A diagonal edge at stretch 5
# gives sums from 799 to 1196, so most footprints of this image are such edges
# and the odd steps sweep their phases.
def case_reciprocal_sweep():
    rng = random.Random(907)
    image = diagonal_stripe_image(rng, 64, 48)
    spans = [Span(rng.randrange(4 * ONE, 56 * ONE), rng.randrange(2 * ONE, 20 * ONE), 32) for _ in range(10)]
    return Case("reciprocal_sweep", image, 37, 53, 0, 5, spans)


def all_cases():
    return [
        case_workload(),
        case_random("random_a", 201, fixed(2 / 3), fixed(2 / 3), 64, 48),
        case_random("random_b", 202, 1 + random.Random(212).randrange(ONE), 1 + random.Random(222).randrange(ONE), 80, 64),
        case_random("random_c", 203, 3, fixed(0.9), 128, 32),
        case_borders(),
        case_tiny("borders_1x1", 311, 1, 1, fixed(0.5), fixed(0.3)),
        case_tiny("borders_2x3", 312, 2, 3, fixed(0.7), fixed(0.25)),
        case_tiny("borders_5x1", 313, 5, 1, ONE, fixed(0.8)),
        case_step_limits_one(),
        case_step_limits_min(),
        case_step_limits_mixed(),
        case_saturate("saturate_zero", 701, 0x00000000, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF),
        case_saturate("saturate_over", 702, 0x00001001, 0x00000000, 0x0000A010, 0xFFFFFFF9),
        case_saturate("saturate_ones", 703, 0xFFFFFFFF, 0x00001001, 0x00010000, 0x0000000F),
        case_saturate("saturate_wide", 704, 0x00010000, 0x80000800, 0xFFFFE020, 0x00000008),
        case_bands_two_thirds(),
        case_short_spans("short_spans_0p50", 801, fixed(0.5)),
        case_short_spans("short_spans_0p75", 802, fixed(0.75)),
        case_short_spans("short_spans_0p90", 803, fixed(0.9)),
        case_strong_edges("strong_edges", 0),
        case_strong_edges("strong_edges_t8191", 8191),
        case_reciprocal_sweep(),
    ]


# OUTPUT

def check_limits(case):
    regs = case.registers
    problems = []
    if not 1 <= case.image.width <= 256 or not 1 <= case.image.height <= 64:
        problems.append(f"image {case.image.width} x {case.image.height}")
    if not 1 <= len(case.spans) <= 32:
        problems.append(f"{len(case.spans)} spans")
    if case.word_count() > MAX_WORDS:
        problems.append(f"{case.word_count()} words")
    for span in case.spans:
        try:
            model.check_span(span, regs)
        except ValueError as error:
            problems.append(str(error))
    if problems:
        raise SystemExit(f"{case.name}: " + ", ".join(problems))


def write_case(case, directory, statistics):
    regs = case.registers
    lines = [
        "// generated by model/gen_cases.py, do not edit",
        f"// case {case.name}: image {case.image.width} x {case.image.height}, x_step {regs.x_step}, "
        f"y_step {regs.y_step}, threshold {regs.threshold}, stretch_limit {regs.stretch_limit}",
        "// header",
        f"{model.CASE_MAGIC:08x}",
        f"{case.image.width:08x}",
        f"{case.image.height:08x}",
        f"{case.raw_x_step:08x}",
        f"{case.raw_y_step:08x}",
        f"{case.raw_threshold:08x}",
        f"{case.raw_stretch_limit:08x}",
        f"{len(case.spans):08x}",
        "// spans",
    ]
    for span in case.spans:
        data = span.encode()
        lines.append(f"{data & model.WORD_MASK:08x}")
        lines.append(f"{data >> 32:08x}")

    lines.append("// texels")
    lines.extend(f"{texel:08x}" for texel in case.image.texels)

    for index, span in enumerate(case.spans):
        lines.append(f"// results span {index}: x0 {span.x0:#08x} y0 {span.y0:#08x} W {span.width}")
        for column in model.span_samples(case.image, regs, span):
            for record in column:
                lines.append(f"{record.result:08x}")
                statistics.add(record)

    path = os.path.join(directory, case.name + ".hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


class Statistics:
    def __init__(self):
        self.direction_strength = Counter()
        self.indexes = Counter()
        self.reciprocal_entries = Counter()
        self.entries_by_leading_one = {}
        self.samples = 0
        self.weight_sum_min = None
        self.weight_sum_max = None
        self.below_one = 0
        self.acc_min = 0
        self.acc_max = 0
        self.clamped = 0

    def add(self, record):
        self.samples += 1
        self.direction_strength[(record.direction, record.strength)] += 1
        for tap in record.taps:
            self.indexes[tap.index] += 1
        self.reciprocal_entries[record.reciprocal_index] += 1
        self.entries_by_leading_one.setdefault(record.leading_one, set()).add(record.reciprocal_index)
        if self.weight_sum_min is None or record.weight_sum < self.weight_sum_min:
            self.weight_sum_min = record.weight_sum
        if self.weight_sum_max is None or record.weight_sum > self.weight_sum_max:
            self.weight_sum_max = record.weight_sum
        if record.weight_sum < 1:
            self.below_one += 1
        self.acc_min = min(self.acc_min, *record.acc)
        self.acc_max = max(self.acc_max, *record.acc)
        self.clamped += sum(1 for value in record.unclamped if not 0 <= value <= 255)

    def missing(self):
        cells = [(0, 0)] + [(direction, strength) for direction in range(4) for strength in range(1, 8)]
        holes = [f"direction {direction} strength {strength}" for direction, strength in cells
                 if not self.direction_strength[(direction, strength)]]
        holes += [f"weight index {index}" for index in range(64) if not self.indexes[index]]
        # Weight sums 512 to 1023 all occur, and each gives its own index, so every entry can be read.
        holes += [f"reciprocal entry {index}" for index in range(512) if not self.reciprocal_entries[index]]
        return holes

    def report(self):
        print()
        print("direction x strength (samples)")
        print("direction " + "".join(f"{strength:>7d}" for strength in range(8)))
        for direction in range(4):
            print(f"{direction:9d} " + "".join(f"{self.direction_strength[(direction, strength)]:7d}"
                                               for strength in range(8)))
        print()
        print("weight table index (taps)")
        for start in range(0, 64, 16):
            print(f"{start:2d}-{start + 15:2d} " + " ".join(f"{self.indexes[index]:6d}"
                                                         for index in range(start, start + 16)))
        print()
        read = sum(1 for index in range(512) if self.reciprocal_entries[index])
        least = min(range(512), key=lambda index: self.reciprocal_entries[index])
        print(f"reciprocal table: {read} of 512 entries read, least read entry {least} "
              f"({self.reciprocal_entries[least]} samples)")
        print("entries read by leading one: " + ", ".join(f"n {leading} {len(entries)}" for leading, entries
                                                          in sorted(self.entries_by_leading_one.items())))
        print()
        print(f"samples {self.samples}")
        print(f"weight sum {self.weight_sum_min} to {self.weight_sum_max}, below 1 in {self.below_one} samples")
        print(f"acc {self.acc_min} to {self.acc_max}, channels clamped {self.clamped}")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected results.")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to generate")
    arguments = parser.parse_args()

    cases = all_cases()
    if arguments.only:
        unknown = set(arguments.only) - {case.name for case in cases}
        if unknown:
            raise SystemExit("unknown case: " + ", ".join(sorted(unknown)))
        cases = [case for case in cases if case.name in arguments.only]

    os.makedirs(arguments.out, exist_ok=True)
    statistics = Statistics()
    print(f"{'case':20s} {'image':>9s} {'spans':>5s} {'samples':>7s} {'words':>7s}")
    for case in cases:
        check_limits(case)
        write_case(case, arguments.out, statistics)
        samples = model.ROWS * sum(span.width for span in case.spans)
        print(f"{case.name:20s} {case.image.width:4d} x {case.image.height:<3d} {len(case.spans):5d} "
              f"{samples:7d} {case.word_count():7d}")

    statistics.report()
    holes = statistics.missing()
    if holes:
        print(f"COVERAGE MISS: {len(holes)} bins never hit: " + ", ".join(holes))
        return 1
    print("coverage complete: every direction and strength bin, every weight index and every reciprocal entry hit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
