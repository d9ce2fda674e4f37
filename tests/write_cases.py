#!/usr/bin/env python3

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import edi_model as model
from edi_model import Case, Image, Span

ONE = 4096


def pack(red, green, blue, alpha):
    return (red & 0xFF) | ((green & 0xFF) << 8) | ((blue & 0xFF) << 16) | ((alpha & 0xFF) << 24)


# FAULTS
# Spans are picked by running the model twice, as written and with one fault
# that the RTL could carry, and only spans where some result differs are kept.
#
# When fx - fy is a multiple of 256, 181 (fx - fy) / 256 has no remainder and
# the diagonal offset across the edge takes its ceiling from the exact value.
# A one-off error there moves a tap distance only where it sits on a multiple
# of 128.

def exact_ceiling_error(direction, ox, oy):
    along, across = model_along_across(direction, ox, oy)
    difference = ox - oy
    if direction in (2, 3) and difference > 0 and difference % 256 == 0:
        if direction == 2:
            across -= 1
        else:
            along -= 1
    return along, across


# Bit 1 of the magnitude flipped in the excess over the threshold, a 13-bit
# difference, moves the strength only within 2 of a multiple of 64 above the
# threshold, so edges of middling strength under a stretch limit of 7 are needed.
def excess_bit_error(magnitude, threshold):
    if magnitude < threshold:
        return 0
    excess = ((magnitude ^ 2) - threshold) & 0x1FFF
    return 1 + min(6, excess >> 6)


model_along_across = model.along_across

FAULTS = {
    "exact ceiling": ("along_across", exact_ceiling_error),
    "excess bit 1": ("edge_strength", excess_bit_error),
}


def sample_result(image, regs, x, y, fault=None):
    if fault is None:
        return model.sample(image, regs, x, y).result
    name, replacement = FAULTS[fault]
    original = getattr(model, name)
    setattr(model, name, replacement)
    try:
        return model.sample(image, regs, x, y).result
    finally:
        setattr(model, name, original)


def pick_spans(case, fault, rows, span_target, columns, place):
    regs = case.registers
    tries = 0
    while len(case.spans) < span_target:
        tries += 1
        if tries > 4000:
            raise SystemExit(f"{case.name}: only {len(case.spans)} spans found in {tries} tries")
        span = Span(*place(), columns)
        hits = 0
        for column in range(columns):
            x = model.sample_x(span, regs, column)
            for row in rows:
                y = model.sample_y(span, regs, row)
                if sample_result(case.image, regs, x, y) != sample_result(case.image, regs, x, y, fault):
                    hits += 1
        if hits:
            case.spans.append(span)
    case.fault = fault
    return case


# DIAGONAL EDGES AT EXACT PHASES
def diagonal_image(rng, width, height):
    texels = []
    stripes = []
    for _ in range(12):
        slope = rng.choice((1, -1))
        offset = rng.uniform(-height, width + height)
        contrast = rng.choice((24, 60, 120, 200, 255))
        stripes.append((slope, offset, rng.uniform(1.5, 6), contrast))
    base = [rng.randrange(40) for _ in range(4)]
    for y in range(height):
        for x in range(width):
            value = list(base)
            for slope, offset, thickness, contrast in stripes:
                if abs(x - slope * y - offset) < thickness:
                    value = [min(255, channel + contrast // 2 + rng.randrange(contrast // 2 + 1)) for channel in value]
            texels.append(pack(*value))
    return Image(width, height, texels)


def case_diagonal_exact(rows, span_target):
    rng = random.Random(909)
    width, height = 64, 48
    image = diagonal_image(rng, width, height)
    case = Case("diagonal_exact", image, 5 * 256, 3 * 256, 0x10, 7, [])

    # x and y steps are multiples of 256, so every sample keeps the phase difference of its span start.
    def place():
        phase = rng.randrange(ONE)
        x0 = rng.randrange(4, width - 8) * ONE + (phase + 256 * rng.randrange(16)) % ONE
        y0 = rng.randrange(4, height - 20) * ONE + phase
        return x0, y0

    return pick_spans(case, "exact ceiling", rows, span_target, 6, place)


# GRADED EDGES
def graded_image(rng, width, height):
    texels = []
    for y in range(height):
        for x in range(width):
            amplitude = 8 + 6 * ((x // 8 + y // 8) % 8)
            value = [min(255, 40 + (x * 3 + y) % 24 + rng.randrange(amplitude)) for _ in range(4)]
            texels.append(pack(*value))
    return Image(width, height, texels)


def case_graded_edges(rows, span_target):
    rng = random.Random(919)
    width, height = 64, 48
    image = graded_image(rng, width, height)
    case = Case("graded_edges", image, 0x700, 0x580, 0x25, 7, [])

    def place():
        return rng.randrange(2, width - 8) * ONE + rng.randrange(ONE), rng.randrange(2, height - 22) * ONE + rng.randrange(ONE)

    return pick_spans(case, "excess bit 1", rows, span_target, 8, place)


# OUTPUT

def write_case(case, directory):
    regs = case.registers
    lines = [
        "// generated by tests/write_cases.py, do not edit",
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

    differ = 0
    for index, span in enumerate(case.spans):
        lines.append(f"// results span {index}: x0 {span.x0:#08x} y0 {span.y0:#08x} W {span.width}")
        for column in range(span.width):
            x = model.sample_x(span, regs, column)
            for row in range(model.ROWS):
                y = model.sample_y(span, regs, row)
                result = sample_result(case.image, regs, x, y)
                if result != sample_result(case.image, regs, x, y, case.fault):
                    differ += 1
                lines.append(f"{result:08x}")

    path = os.path.join(directory, case.name + ".hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    samples = model.ROWS * sum(span.width for span in case.spans)
    print(f"{case.name}: {len(case.spans)} spans, {samples} samples, {differ} differ with the {case.fault} fault")


def main():
    parser = argparse.ArgumentParser(description="Write the verification cases that model/gen_cases.py does not.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)

    # Rows 8 and 11 are those of the tile testbench runs that read the cases. Row 10 is
    # the third tile of the east column.
    write_case(case_diagonal_exact(rows=[8], span_target=10), arguments.out)
    write_case(case_graded_edges(rows=[10, 11], span_target=8), arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
