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


# Release 1.1 read R from round(2^17 / (64.5 + i)) at the top six bits below
# the leading one, and a flat channel above 64 could come back 2 LSB low (a
# flat 255 at weight sum 256 gave 253).
RELEASE_1_1_RECIPROCALS = (
    2032, 2001, 1971, 1942, 1913, 1886, 1859, 1833,
    1808, 1783, 1759, 1736, 1713, 1691, 1670, 1649,
    1628, 1608, 1589, 1570, 1551, 1533, 1515, 1498,
    1481, 1464, 1448, 1432, 1417, 1402, 1387, 1372,
    1358, 1344, 1331, 1317, 1304, 1291, 1279, 1266,
    1254, 1242, 1231, 1219, 1208, 1197, 1186, 1176,
    1165, 1155, 1145, 1135, 1125, 1116, 1106, 1097,
    1088, 1079, 1070, 1061, 1053, 1044, 1036, 1028,
)


def release_1_1_reciprocal(divisor):
    leading = model.leading_one(divisor)
    index = ((divisor << (12 - leading)) >> 6) & 63
    return leading, index, RELEASE_1_1_RECIPROCALS[index]


model_along_across = model.along_across

FAULTS = {
    "exact ceiling": ("along_across", exact_ceiling_error),
    "excess bit 1": ("edge_strength", excess_bit_error),
    "release 1.1 reciprocal": ("table_reciprocal", release_1_1_reciprocal),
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


# FLAT IMAGES
# A flat footprint has no gradient. Any threshold above 0 gives strength 0 and
# direction 0, and threshold 0 gives strength 1 and direction 1 with a stretch
# of 0 or 1 by the stretch limit. Directions 2 and 3 and stretches above 1
# never occur, and the weight sum then follows from the phases alone.
def flat_image(colour, width, height):
    return Image(width, height, [pack(*colour)] * (width * height))


def release_1_1_error(weight_sum, value):
    leading, _, reciprocal = release_1_1_reciprocal(max(weight_sum, 1))
    return model.normalize(value * weight_sum, leading, reciprocal) - value


# Phases on a grid of 1/256 texel, fine enough to reach every weight sum at
# which release 1.1 was 2 LSB off.
def phases_by_sum(regs):
    image = flat_image((0, 0, 0, 0), 1, 1)
    phases = {}
    for fy in range(0, ONE, 16):
        for fx in range(0, ONE, 16):
            phases.setdefault(model.sample(image, regs, fx, fy).weight_sum, []).append((fx, fy))
    return phases


def case_flat(name, seed, colour, threshold, stretch_limit, fixed_phases=None):
    rng = random.Random(seed)
    width, height = 20, 12
    case = Case(name, flat_image(colour, width, height), ONE, ONE, threshold, stretch_limit, [])
    phases = phases_by_sum(case.registers)
    sums = [weight_sum for weight_sum in sorted(phases) if abs(release_1_1_error(weight_sum, 255)) >= 2]
    case.notes = []
    for number, weight_sum in enumerate(sums):
        fx, fy = (fixed_phases or {}).get(weight_sum, rng.choice(phases[weight_sum]))
        if (fx, fy) not in phases[weight_sum]:
            raise SystemExit(f"{name}: phase ({fx}, {fy}) does not give weight sum {weight_sum}")
        column = (3 + 7 * number) % width
        row = (2 + 5 * number) % height
        case.spans.append(Span(column * ONE + fx, row * ONE + fy, 2))
        errors = sorted({release_1_1_error(weight_sum, value) for value in colour} - {0})
        case.notes.append(f"weight sum {weight_sum}, x phase {fx}, y phase {fy}, "
                          f"release 1.1 off by {', '.join(str(error) for error in errors)}")
    case.fault = "release 1.1 reciprocal"
    return case


# BACK-TO-BACK SAMPLES ON A FLAT FOOTPRINT
# At x step 1/32 the samples of a span follow each other every four clocks
# and most neighbours differ in weight sum. A channel that took the next
# sample's reciprocal would come back off the flat value, so only spans where
# that fault shows are kept.
def next_reciprocal_misses(image, regs, span):
    records = [model.sample(image, regs, model.sample_x(span, regs, column), span.y0) for column in range(span.width)]
    misses = 0
    for current, following in zip(records, records[1:]):
        value = model.normalize(current.acc[3], following.leading_one, following.reciprocal)
        if min(max(value, 0), 255) != current.channels[3]:
            misses += 1
    return misses, records


def case_flat_back_to_back(span_target):
    rng = random.Random(929)
    width, height = 24, 16
    columns = 32
    case = Case("flat_back_to_back", flat_image((200, 200, 200, 200), width, height), ONE // 32, ONE, 0x40, 4, [])
    regs = case.registers
    case.notes = []
    x0, y0 = 5 * ONE + 1025, 3 * ONE + 1
    while len(case.spans) < span_target:
        span = Span(x0, y0, columns)
        x0 = rng.randrange(2, width - 3) * ONE + rng.randrange(ONE)
        y0 = rng.randrange(height) * ONE + rng.randrange(ONE)
        misses, records = next_reciprocal_misses(case.image, regs, span)
        if misses < columns // 2:
            continue
        case.spans.append(span)
        sums = [record.weight_sum for record in records]
        changes = sum(1 for first, second in zip(sums, sums[1:]) if first != second)
        case.notes.append(f"y phase {span.y0 & 0xFFF}, x phases {span.x0 & 0xFFF} on in steps of 128, weight sums "
                          f"{sums[0]}, {sums[1]} ... ({min(sums)} to {max(sums)}), {changes} of {columns - 1} neighbours "
                          f"differ in sum, {misses} miss with the next sample's reciprocal")
    case.fault = None
    return case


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
    notes = getattr(case, "notes", None)
    for index, span in enumerate(case.spans):
        lines.append(f"// results span {index}: x0 {span.x0:#08x} y0 {span.y0:#08x} W {span.width}")
        if notes:
            lines.append(f"// {notes[index]}")
        for column in range(span.width):
            x = model.sample_x(span, regs, column)
            for row in range(model.ROWS):
                y = model.sample_y(span, regs, row)
                result = sample_result(case.image, regs, x, y)
                if case.fault and result != sample_result(case.image, regs, x, y, case.fault):
                    differ += 1
                lines.append(f"{result:08x}")

    path = os.path.join(directory, case.name + ".hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    samples = model.ROWS * sum(span.width for span in case.spans)
    if case.fault:
        print(f"{case.name}: {len(case.spans)} spans, {samples} samples, {differ} differ with the {case.fault} fault")
    else:
        print(f"{case.name}: {len(case.spans)} spans, {samples} samples")
    for index, note in enumerate(notes or []):
        print(f"  span {index}: {note}")


def main():
    parser = argparse.ArgumentParser(description="Write the verification cases that model/gen_cases.py does not.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)

    # Rows 8 and 11 are those of the tile testbench runs that read the cases. Row 10 is
    # the third tile of the east column.
    write_case(case_diagonal_exact(rows=[8], span_target=10), arguments.out)
    write_case(case_graded_edges(rows=[10, 11], span_target=8), arguments.out)

    # Flat cases, with y step 1.0 so that every row of a span has its phase
    write_case(case_flat("flat_d0", 941, (255, 65, 1, 200), 0x40, 4, fixed_phases={256: (1664, 768)}), arguments.out)
    write_case(case_flat("flat_d1", 942, (254, 64, 0, 128), 0, 0), arguments.out)
    write_case(case_flat("flat_d1_s1", 943, (128, 200, 254, 255), 0, 7), arguments.out)
    write_case(case_flat_back_to_back(span_target=6), arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
