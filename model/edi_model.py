#!/usr/bin/env python3

import argparse
import os
import random
import sys
from dataclasses import dataclass, field
from fractions import Fraction


# CONSTANTS

CASE_MAGIC = 0xED1CA5E1
ROWS = 16
SAMPLES_PER_BEAT = 4
WORD_MASK = 0xFFFFFFFF

TAP_OFFSETS = (
    (0, -1), (1, -1),
    (-1, 0), (0, 0), (1, 0), (2, 0),
    (-1, 1), (0, 1), (1, 1), (2, 1),
    (0, 2), (1, 2),
)

WEIGHT_TABLE = (
    480, 477, 473, 467, 458, 448, 437, 423,
    409, 393, 376, 358, 340, 320, 301, 280,
    260, 239, 218, 197, 177, 157, 137, 118,
    100, 82, 66, 51, 37, 24, 13, 4,
    -4, -10, -16, -21, -25, -28, -31, -33,
    -34, -35, -36, -35, -35, -34, -33, -31,
    -29, -27, -25, -22, -20, -17, -15, -12,
    -10, -8, -6, -4, -3, -1, -1, 0,
)

RECIPROCAL_TABLE = (
    2046, 2042, 2038, 2034, 2030, 2026, 2022, 2018,
    2015, 2011, 2007, 2003, 1999, 1995, 1992, 1988,
    1984, 1980, 1977, 1973, 1969, 1965, 1962, 1958,
    1954, 1951, 1947, 1944, 1940, 1936, 1933, 1929,
    1926, 1922, 1919, 1915, 1912, 1908, 1905, 1901,
    1898, 1894, 1891, 1888, 1884, 1881, 1877, 1874,
    1871, 1867, 1864, 1861, 1858, 1854, 1851, 1848,
    1844, 1841, 1838, 1835, 1832, 1828, 1825, 1822,
    1819, 1816, 1813, 1809, 1806, 1803, 1800, 1797,
    1794, 1791, 1788, 1785, 1782, 1779, 1776, 1773,
    1770, 1767, 1764, 1761, 1758, 1755, 1752, 1749,
    1746, 1743, 1740, 1737, 1735, 1732, 1729, 1726,
    1723, 1720, 1718, 1715, 1712, 1709, 1706, 1704,
    1701, 1698, 1695, 1693, 1690, 1687, 1684, 1682,
    1679, 1676, 1674, 1671, 1668, 1666, 1663, 1660,
    1658, 1655, 1653, 1650, 1647, 1645, 1642, 1640,
    1637, 1635, 1632, 1629, 1627, 1624, 1622, 1619,
    1617, 1614, 1612, 1609, 1607, 1605, 1602, 1600,
    1597, 1595, 1592, 1590, 1588, 1585, 1583, 1580,
    1578, 1576, 1573, 1571, 1569, 1566, 1564, 1562,
    1559, 1557, 1555, 1552, 1550, 1548, 1545, 1543,
    1541, 1539, 1536, 1534, 1532, 1530, 1527, 1525,
    1523, 1521, 1519, 1516, 1514, 1512, 1510, 1508,
    1505, 1503, 1501, 1499, 1497, 1495, 1493, 1491,
    1488, 1486, 1484, 1482, 1480, 1478, 1476, 1474,
    1472, 1470, 1468, 1466, 1463, 1461, 1459, 1457,
    1455, 1453, 1451, 1449, 1447, 1445, 1443, 1441,
    1439, 1437, 1435, 1433, 1432, 1430, 1428, 1426,
    1424, 1422, 1420, 1418, 1416, 1414, 1412, 1410,
    1408, 1407, 1405, 1403, 1401, 1399, 1397, 1395,
    1393, 1392, 1390, 1388, 1386, 1384, 1382, 1381,
    1379, 1377, 1375, 1373, 1372, 1370, 1368, 1366,
    1364, 1363, 1361, 1359, 1357, 1356, 1354, 1352,
    1350, 1349, 1347, 1345, 1343, 1342, 1340, 1338,
    1337, 1335, 1333, 1332, 1330, 1328, 1326, 1325,
    1323, 1321, 1320, 1318, 1316, 1315, 1313, 1312,
    1310, 1308, 1307, 1305, 1303, 1302, 1300, 1299,
    1297, 1295, 1294, 1292, 1291, 1289, 1287, 1286,
    1284, 1283, 1281, 1280, 1278, 1276, 1275, 1273,
    1272, 1270, 1269, 1267, 1266, 1264, 1263, 1261,
    1260, 1258, 1257, 1255, 1254, 1252, 1251, 1249,
    1248, 1246, 1245, 1243, 1242, 1240, 1239, 1237,
    1236, 1234, 1233, 1231, 1230, 1229, 1227, 1226,
    1224, 1223, 1221, 1220, 1219, 1217, 1216, 1214,
    1213, 1212, 1210, 1209, 1207, 1206, 1205, 1203,
    1202, 1200, 1199, 1198, 1196, 1195, 1194, 1192,
    1191, 1190, 1188, 1187, 1186, 1184, 1183, 1181,
    1180, 1179, 1178, 1176, 1175, 1174, 1172, 1171,
    1170, 1168, 1167, 1166, 1164, 1163, 1162, 1161,
    1159, 1158, 1157, 1155, 1154, 1153, 1152, 1150,
    1149, 1148, 1147, 1145, 1144, 1143, 1142, 1140,
    1139, 1138, 1137, 1135, 1134, 1133, 1132, 1131,
    1129, 1128, 1127, 1126, 1124, 1123, 1122, 1121,
    1120, 1118, 1117, 1116, 1115, 1114, 1113, 1111,
    1110, 1109, 1108, 1107, 1106, 1104, 1103, 1102,
    1101, 1100, 1099, 1097, 1096, 1095, 1094, 1093,
    1092, 1091, 1089, 1088, 1087, 1086, 1085, 1084,
    1083, 1082, 1080, 1079, 1078, 1077, 1076, 1075,
    1074, 1073, 1072, 1071, 1069, 1068, 1067, 1066,
    1065, 1064, 1063, 1062, 1061, 1060, 1059, 1058,
    1056, 1055, 1054, 1053, 1052, 1051, 1050, 1049,
    1048, 1047, 1046, 1045, 1044, 1043, 1042, 1041,
    1040, 1039, 1038, 1037, 1036, 1035, 1034, 1033,
    1032, 1031, 1030, 1029, 1028, 1027, 1026, 1025,
)


# TABLE CHECKS

def round_half_away(value):
    """Round a Fraction to the nearest integer, ties away from zero."""
    magnitude = (2 * abs(value.numerator) + value.denominator) // (2 * value.denominator)
    return magnitude if value >= 0 else -magnitude


def catmull_rom(t):
    if t < 1:
        return Fraction(3, 2) * t ** 3 - Fraction(5, 2) * t ** 2 + 1
    if t < 2:
        return -Fraction(1, 2) * t ** 3 + Fraction(5, 2) * t ** 2 - 4 * t + 2
    return Fraction(0)


def weight_formula(index):
    return round_half_away(480 * catmull_rom(Fraction(2 * index + 1, 64)))


def reciprocal_formula(index):
    # 2^21 / (1025 + 2i) has an odd denominator, so it never ties.
    return round_half_away(Fraction(2 ** 21, 1025 + 2 * index))


def check_tables():
    for index in range(64):
        if WEIGHT_TABLE[index] != weight_formula(index):
            raise RuntimeError(f"weight table entry {index} is {WEIGHT_TABLE[index]}, "
                               f"formula gives {weight_formula(index)}")
        if not -512 <= WEIGHT_TABLE[index] < 512:
            raise RuntimeError(f"weight table entry {index} does not fit 10 bits")
    if len(RECIPROCAL_TABLE) != 512:
        raise RuntimeError(f"reciprocal table has {len(RECIPROCAL_TABLE)} entries, expected 512")
    for index in range(512):
        if RECIPROCAL_TABLE[index] != reciprocal_formula(index):
            raise RuntimeError(f"reciprocal table entry {index} is {RECIPROCAL_TABLE[index]}, "
                               f"formula gives {reciprocal_formula(index)}")
        if RECIPROCAL_TABLE[index] >> 10 != 1:
            raise RuntimeError(f"reciprocal table entry {index} does not fit 12 bits with bits 11 and 10 at 0 and 1")


check_tables()


# REGISTERS

def saturate_step(raw):
    raw &= WORD_MASK
    return min(max(raw, 1), 4096)


def stored_value(name, raw):
    """Value that a write of raw (32 bits) leaves in a register, as read back."""
    raw &= WORD_MASK
    if name in ("X_STEP", "Y_STEP"):
        return saturate_step(raw)
    if name == "SRC_SIZE":
        return raw & 0x0FFF0FFF
    if name == "EDGE_THRESHOLD":
        return raw & 0x1FFF
    if name == "STRETCH_LIMIT":
        return raw & 0x7
    raise ValueError(f"{name} is not writable")


@dataclass
class Registers:
    x_step: int = 0x1000
    y_step: int = 0x1000
    width: int = 4096
    height: int = 4096
    threshold: int = 0x40
    stretch_limit: int = 4

    @classmethod
    def from_writes(cls, x_step, y_step, src_size, threshold, stretch_limit):
        size = stored_value("SRC_SIZE", src_size)
        return cls(
            x_step=stored_value("X_STEP", x_step),
            y_step=stored_value("Y_STEP", y_step),
            width=(size & 0xFFF) + 1,
            height=(size >> 16) + 1,
            threshold=stored_value("EDGE_THRESHOLD", threshold),
            stretch_limit=stored_value("STRETCH_LIMIT", stretch_limit),
        )


# SPANS AND POSITIONS

@dataclass
class Span:
    x0: int
    y0: int
    width: int

    @classmethod
    def decode(cls, data):
        return cls(x0=data & 0xFFFFFF, y0=(data >> 24) & 0xFFFFFF, width=((data >> 48) & 0xFFF) + 1)

    def encode(self):
        return self.x0 | (self.y0 << 24) | ((self.width - 1) << 48)


def sample_x(span, regs, column):
    return span.x0 + column * regs.x_step


def sample_y(span, regs, row):
    return span.y0 + row * regs.y_step


def check_span(span, regs):
    if not 1 <= span.width <= 4096:
        raise ValueError(f"span width {span.width} outside 1 to 4096")
    if (span.x0 >> 12) >= regs.width or (span.y0 >> 12) >= regs.height:
        raise ValueError(f"span starts outside the {regs.width} x {regs.height} image")


def texel_columns(span, regs):
    """Source columns that the L1 sends for a span, in order."""
    first = max(0, (sample_x(span, regs, 0) >> 12) - 2)
    last = min(regs.width - 1, (sample_x(span, regs, span.width - 1) >> 12) + 2)
    return list(range(first, last + 1))


def base_row(span):
    return (span.y0 >> 12) - 2


def row_position(span, regs, row):
    """Row position (5.12) that the span start command gives the tile of a row."""
    return sample_y(span, regs, row) - ((span.y0 >> 12) << 12)


# IMAGE

class Image:
    def __init__(self, width, height, texels):
        if len(texels) != width * height:
            raise ValueError("texel count does not match the image size")
        self.width = width
        self.height = height
        self.texels = list(texels)

    def texel(self, column, row):
        column = min(max(column, 0), self.width - 1)
        row = min(max(row, 0), self.height - 1)
        return self.texels[row * self.width + column]


def channel(texel, index):
    return (texel >> (8 * index)) & 0xFF


def luma(texel):
    return (channel(texel, 0) + 2 * channel(texel, 1) + channel(texel, 2)) >> 2


# SAMPLE

@dataclass
class Tap:
    dx: int
    dy: int
    texel: int
    ox: int
    oy: int
    along: int
    across: int
    stretched: int
    distance: int
    index: int
    weight: int


@dataclass
class Sample:
    x: int
    y: int
    column: int
    row: int
    fx: int
    fy: int
    window: list
    luma: list
    gx: int
    gy: int
    magnitude: int
    strength: int
    direction: int
    stretch: int
    taps: list = field(default_factory=list)
    weight_sum: int = 0
    weight_sum_used: int = 0
    leading_one: int = 0
    reciprocal_index: int = 0
    reciprocal: int = 0
    acc: list = field(default_factory=list)
    product: list = field(default_factory=list)
    unclamped: list = field(default_factory=list)
    channels: list = field(default_factory=list)
    result: int = 0


def edge_strength(magnitude, threshold):
    if magnitude < threshold:
        return 0
    return min(7, 1 + ((magnitude - threshold) >> 6))


def edge_direction(gx, gy, strength):
    ax = abs(gx)
    ay = abs(gy)
    if strength == 0:
        return 0
    if 128 * ay <= 53 * ax:
        return 1
    if 128 * ax <= 53 * ay:
        return 0
    if (gx < 0) != (gy < 0):
        return 2
    return 3


def along_across(direction, ox, oy):
    if direction == 0:
        return abs(ox), abs(oy)
    if direction == 1:
        return abs(oy), abs(ox)
    diagonal_sum = (abs(ox + oy) * 181) >> 8
    diagonal_difference = (abs(ox - oy) * 181) >> 8
    if direction == 2:
        return diagonal_sum, diagonal_difference
    return diagonal_difference, diagonal_sum


def leading_one(value):
    return value.bit_length() - 1


def table_reciprocal(divisor):
    """Leading one, table index and reciprocal of a divisor of 1 to 8191."""
    leading = leading_one(divisor)
    index = ((divisor << (12 - leading)) >> 3) & 511
    return leading, index, RECIPROCAL_TABLE[index]


def normalize(acc, leading, reciprocal):
    return (acc * reciprocal + (1 << (leading + 10))) >> (leading + 11)


def sample(image, regs, x, y):
    column = x >> 12
    row = y >> 12
    fx = x & 0xFFF
    fy = y & 0xFFF

    # Window and luma
    window = [[image.texel(column + c - 2, row + r - 2) for c in range(5)] for r in range(5)]
    luma_window = [[luma(texel) for texel in window_row] for window_row in window]

    # Gradient
    gx = sum(luma_window[r][3] + luma_window[r][4] - luma_window[r][0] - luma_window[r][1] for r in range(5))
    gy = sum(luma_window[3][c] + luma_window[4][c] - luma_window[0][c] - luma_window[1][c] for c in range(5))
    magnitude = abs(gx) + abs(gy)
    strength = edge_strength(magnitude, regs.threshold)
    direction = edge_direction(gx, gy, strength)
    stretch = min(strength, regs.stretch_limit)

    result = Sample(x=x, y=y, column=column, row=row, fx=fx, fy=fy, window=window, luma=luma_window,
                    gx=gx, gy=gy, magnitude=magnitude, strength=strength, direction=direction, stretch=stretch)

    # Taps and weights
    for dx, dy in TAP_OFFSETS:
        ox = 4096 * dx - fx
        oy = 4096 * dy - fy
        along, across = along_across(direction, ox, oy)
        stretched = (along * (16 - 2 * stretch)) >> 4
        distance = max(stretched, across) + (min(stretched, across) >> 1)
        index = min(63, distance >> 7)
        result.taps.append(Tap(dx=dx, dy=dy, texel=window[dy + 2][dx + 2], ox=ox, oy=oy, along=along,
                               across=across, stretched=stretched, distance=distance, index=index,
                               weight=WEIGHT_TABLE[index]))

    # Normalization
    result.weight_sum = sum(tap.weight for tap in result.taps)
    result.weight_sum_used = max(result.weight_sum, 1)
    result.leading_one, result.reciprocal_index, result.reciprocal = table_reciprocal(result.weight_sum_used)

    # Filter, one channel at a time
    for index in range(4):
        acc = sum(tap.weight * channel(tap.texel, index) for tap in result.taps)
        value = normalize(acc, result.leading_one, result.reciprocal)
        result.acc.append(acc)
        result.product.append(acc * result.reciprocal)
        result.unclamped.append(value)
        result.channels.append(min(max(value, 0), 255))

    result.result = sum(value << (8 * index) for index, value in enumerate(result.channels))
    return result


# SPANS

def span_samples(image, regs, span):
    """Every sample of a span, as a list over output columns of 16 rows."""
    check_span(span, regs)
    return [[sample(image, regs, sample_x(span, regs, column), sample_y(span, regs, row)) for row in range(ROWS)]
            for column in range(span.width)]


def span_results(image, regs, span):
    return [[record.result for record in column] for column in span_samples(image, regs, span)]


def result_beats(results):
    """Result-port beats (128 bits) of one span's results, in port order."""
    beats = []
    for column in results:
        for beat in range(ROWS // SAMPLES_PER_BEAT):
            rows = column[SAMPLES_PER_BEAT * beat:SAMPLES_PER_BEAT * (beat + 1)]
            beats.append(sum(word << (32 * slot) for slot, word in enumerate(rows)))
    return beats


# CASE FILES

@dataclass
class Case:
    name: str
    image: Image
    raw_x_step: int
    raw_y_step: int
    raw_threshold: int
    raw_stretch_limit: int
    spans: list
    results: list = None

    @property
    def src_size(self):
        return ((self.image.height - 1) << 16) | (self.image.width - 1)

    @property
    def registers(self):
        return Registers.from_writes(self.raw_x_step, self.raw_y_step, self.src_size,
                                     self.raw_threshold, self.raw_stretch_limit)

    def word_count(self):
        return 8 + 2 * len(self.spans) + len(self.image.texels) + ROWS * sum(span.width for span in self.spans)


def read_words(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if len(text) != 8:
                raise ValueError(f"{path}:{number}: expected 8 hex digits, found '{text}'")
            words.append(int(text, 16))
    return words


def read_case(path):
    words = read_words(path)
    if not words or words[0] != CASE_MAGIC:
        raise ValueError(f"{path}: bad magic word")
    width, height = words[1], words[2]
    raw_x_step, raw_y_step, raw_threshold, raw_stretch_limit, span_count = words[3:8]
    position = 8
    spans = []
    for _ in range(span_count):
        spans.append(Span.decode(words[position] | (words[position + 1] << 32)))
        position += 2
    texels = words[position:position + width * height]
    position += width * height
    results = []
    for span in spans:
        columns = []
        for _ in range(span.width):
            columns.append(words[position:position + ROWS])
            position += ROWS
        results.append(columns)
    if position != len(words):
        raise ValueError(f"{path}: {len(words)} words, the header implies {position}")
    name = os.path.splitext(os.path.basename(path))[0]
    return Case(name=name, image=Image(width, height, texels), raw_x_step=raw_x_step, raw_y_step=raw_y_step,
                raw_threshold=raw_threshold, raw_stretch_limit=raw_stretch_limit, spans=spans, results=results)


# Names resolve from the repository root, as in the benches. tests/cases still
# holds the release 1.1 results, so the regenerated cases are read instead.
def find_case(name):
    if os.path.exists(name):
        return name
    return os.path.join("build", "eco", "cases", name + ".hex")


# SELF-TEST

def selftest():
    failures = []

    def expect(name, actual, wanted):
        if actual != wanted:
            failures.append(f"{name}: got {actual}, expected {wanted}")

    # Tables
    check_tables()
    print("tables: weight table and 512-entry reciprocal table equal their formulas and widths")

    # Registers
    expect("X_STEP 0", stored_value("X_STEP", 0), 1)
    expect("X_STEP 0x1001", stored_value("X_STEP", 0x1001), 0x1000)
    expect("X_STEP 0x00010000", stored_value("X_STEP", 0x00010000), 0x1000)
    expect("X_STEP 0xFFFFFFFF", stored_value("X_STEP", 0xFFFFFFFF), 0x1000)
    expect("Y_STEP 0x80000800", stored_value("Y_STEP", 0x80000800), 0x1000)
    expect("Y_STEP 0x0AAB", stored_value("Y_STEP", 0x0AAB), 0x0AAB)
    expect("SRC_SIZE", stored_value("SRC_SIZE", 0xFFFFFFFF), 0x0FFF0FFF)
    expect("EDGE_THRESHOLD", stored_value("EDGE_THRESHOLD", 0xFFFFA010), 0x0010)
    expect("STRETCH_LIMIT", stored_value("STRETCH_LIMIT", 0xFFFFFFF9), 1)

    # Span fields and port order
    span = Span.decode(0x0123_4567_89AB_CDEF)
    expect("span x0", span.x0, 0xABCDEF)
    expect("span y0", span.y0, 0x456789)
    expect("span W", span.width, 0x124)
    expect("span encode", Span(0xABCDEF, 0x456789, 0x124).encode(), 0x0123_4567_89AB_CDEF)
    regs = Registers(x_step=0x800, y_step=0x800, width=10, height=8)
    expect("columns", texel_columns(Span(0x1800, 0, 8), regs), list(range(0, 8)))
    expect("columns at right edge", texel_columns(Span(0x8800, 0, 8), regs), list(range(6, 10)))
    beats = result_beats([[row + 16 * column for row in range(16)] for column in range(2)])
    expect("beat count", len(beats), 8)
    expect("beat 1", beats[1], 4 | (5 << 32) | (6 << 64) | (7 << 96))
    expect("beat 4", beats[4], 16 | (17 << 32) | (18 << 64) | (19 << 96))

    # Direction and strength rules
    expect("strength below threshold", edge_strength(63, 64), 0)
    expect("strength at threshold", edge_strength(64, 64), 1)
    expect("strength step", edge_strength(128, 64), 2)
    expect("strength limit", edge_strength(5100, 0), 7)
    expect("direction flat", edge_direction(100, -100, 0), 0)
    expect("direction vertical edge", edge_direction(128, 53, 1), 1)
    expect("direction horizontal edge", edge_direction(53, -128, 1), 0)
    expect("direction (1, 1)", edge_direction(100, -99, 1), 2)
    expect("direction (1, -1)", edge_direction(-100, -99, 1), 3)
    expect("direction zero gradient", edge_direction(0, 0, 1), 1)

    # Worked example: one lit texel, sample on its centre, no edge
    lit = 200 | (100 << 8) | (50 << 16) | (255 << 24)
    image = Image(5, 5, [lit if index == 12 else 0 for index in range(25)])
    record = sample(image, Registers(width=5, height=5, threshold=8191, stretch_limit=7), 2 << 12, 2 << 12)
    expect("example weights", [tap.weight for tap in record.taps], [-4, -29, -4, 480, -4, 0, -29, -4, -29, 0, 0, 0])
    # m = 377 << 4 = 6032 gives i = 754 & 511 = 242, so R = round(2^21 / 1509) = 1390
    expect("example normalization", (record.weight_sum, record.leading_one, record.reciprocal_index,
                                     record.reciprocal), (377, 8, 242, 1390))
    expect("example acc", record.acc, [96000, 48000, 24000, 122400])
    expect("example result", record.result, 0xFF407FFF)

    # Flat exactness over every divisor
    flat_misses = 0
    worst = 0
    low, high = 4095, 0
    relative_error = Fraction(0)
    for divisor in range(1, 8192):
        leading, _, value = table_reciprocal(divisor)
        low = min(low, value)
        high = max(high, value)
        normalized = divisor << (12 - leading)
        relative_error = max(relative_error, abs(Fraction(normalized * value, 1 << 23) - 1))
        for level in range(256):
            returned = normalize(level * divisor, leading, value)
            if returned != level:
                flat_misses += 1
                worst = max(worst, abs(returned - level))
                if flat_misses <= 10:
                    failures.append(f"flat value {level} at divisor {divisor} returns {returned}")
    expect("reciprocal range", (low, high), (1025, 2046))
    print(f"flat exactness: divisors 1 to 8191, values 0 to 255, {flat_misses} of {8191 * 256} pairs off, "
          f"largest error {worst} LSB, reciprocal {low} to {high}, largest |m R / 2^23 - 1| "
          f"{float(relative_error):.3e} ({255 * float(relative_error):.2f} LSB at 255)")

    # Flat images
    rng = random.Random(1)
    worst = 0
    flat_samples = 0
    for trial in range(24):
        width = rng.randint(1, 40)
        height = rng.randint(1, 20)
        colour = [rng.randrange(256) for _ in range(4)]
        texel = sum(value << (8 * index) for index, value in enumerate(colour))
        image = Image(width, height, [texel] * (width * height))
        regs = Registers(width=width, height=height, threshold=rng.randrange(8192), stretch_limit=rng.randrange(8))
        for _ in range(40):
            x = rng.choice((0, 4095, rng.randrange(width << 12)))
            y = rng.choice((0, 4095, rng.randrange(height << 12)))
            record = sample(image, regs, x, y)
            flat_samples += 1
            for index, value in enumerate(colour):
                error = abs(record.channels[index] - value)
                worst = max(worst, error)
                if error:
                    failures.append(f"flat colour {texel:08x} at ({x:#x}, {y:#x}) gave {record.result:08x}")
    print(f"flat images: {flat_samples} samples, largest channel error {worst} LSB")

    for failure in failures[:20]:
        print("FAIL " + failure)
    print(f"selftest: {len(failures)} failures")
    return 1 if failures else 0


def bounds(step):
    """Scan fx, fy, direction and stretch for the ranges of the weight sum and acc."""
    import numpy

    phases = numpy.arange(0, 4096, step, dtype=numpy.int64)
    fx = phases[None, :]
    fy = phases[:, None]
    weights = numpy.array(WEIGHT_TABLE, dtype=numpy.int64)
    sum_min = sum_max = None
    positive_max = negative_min = 0
    for direction in range(4):
        for stretch in range(8):
            total = numpy.zeros((len(phases), len(phases)), dtype=numpy.int64)
            positive = numpy.zeros_like(total)
            negative = numpy.zeros_like(total)
            for dx, dy in TAP_OFFSETS:
                ox = 4096 * dx - fx
                oy = 4096 * dy - fy
                ox, oy = numpy.broadcast_arrays(ox, oy)
                if direction == 0:
                    along, across = numpy.abs(ox), numpy.abs(oy)
                elif direction == 1:
                    along, across = numpy.abs(oy), numpy.abs(ox)
                else:
                    diagonal_sum = (numpy.abs(ox + oy) * 181) >> 8
                    diagonal_difference = (numpy.abs(ox - oy) * 181) >> 8
                    if direction == 2:
                        along, across = diagonal_sum, diagonal_difference
                    else:
                        along, across = diagonal_difference, diagonal_sum
                stretched = (along * (16 - 2 * stretch)) >> 4
                distance = numpy.maximum(stretched, across) + (numpy.minimum(stretched, across) >> 1)
                weight = weights[numpy.minimum(63, distance >> 7)]
                total += weight
                positive += numpy.maximum(weight, 0)
                negative += numpy.minimum(weight, 0)
            low = int(total.min())
            high = int(total.max())
            print(f"direction {direction} stretch {stretch}: weight sum {low} to {high}, "
                  f"positive weights up to {int(positive.max())}, negative down to {int(negative.min())}")
            sum_min = low if sum_min is None else min(sum_min, low)
            sum_max = high if sum_max is None else max(sum_max, high)
            positive_max = max(positive_max, int(positive.max()))
            negative_min = min(negative_min, int(negative.min()))
    print(f"phase step {step}: weight sum {sum_min} to {sum_max}, acc {255 * negative_min} to {255 * positive_max}")
    print(f"leading one n {leading_one(max(sum_min, 1))} to {leading_one(max(sum_max, 1))}")
    return 0


def window_rows():
    """Column rows and beats that each tile's window reads, over every y phase and y step."""
    import numpy

    phase = numpy.arange(4096, dtype=numpy.int64)[:, None]
    step = numpy.arange(1, 4097, dtype=numpy.int64)[None, :]
    for row in range(ROWS):
        offset = (phase + row * step) >> 12
        first = int(offset.min())
        last = int(offset.max()) + 4
        column = "west" if row < ROWS // 2 else "east"
        print(f"row {row:2d} ({column} tile {row % (ROWS // 2)}): column rows {first} to {last}, "
              f"beats {first // 5} to {last // 5}")
    return 0


# COMMAND LINE

def format_signed(value, width):
    return f"{value:>{width}d}"


def print_sample(case, span_index, column, row):
    regs = case.registers
    span = case.spans[span_index]
    if not 0 <= column < span.width or not 0 <= row < ROWS:
        raise SystemExit(f"column must be 0 to {span.width - 1} and row 0 to {ROWS - 1}")
    record = sample(case.image, regs, sample_x(span, regs, column), sample_y(span, regs, row))

    print(f"case {case.name}  span {span_index}  column {column}  row {row}")
    print(f"registers  x_step {regs.x_step:#x}  y_step {regs.y_step:#x}  size {regs.width} x {regs.height}"
          f"  threshold {regs.threshold}  stretch_limit {regs.stretch_limit}")
    print(f"span  x0 {span.x0:#08x}  y0 {span.y0:#08x}  W {span.width}  base_row {base_row(span)}"
          f"  row_position {row_position(span, regs, row):#07x}")
    print(f"x {record.x:#09x}  X {record.column}  fx {record.fx:#05x}")
    print(f"y {record.y:#09x}  Y {record.row}  fy {record.fy:#05x}")

    print("window (RGBA32, rows Y-2 to Y+2, columns X-2 to X+2)")
    for window_row in record.window:
        print("  " + " ".join(f"{texel:08x}" for texel in window_row))
    print("luma")
    for luma_row in record.luma:
        print("  " + " ".join(f"{value:3d}" for value in luma_row))

    print(f"gx {record.gx}  gy {record.gy}  magnitude {record.magnitude}  strength {record.strength}"
          f"  direction {record.direction}  stretch {record.stretch}")

    print(" k  dx  dy  texel        ox     oy      a      c     a'      d  index  weight")
    for number, tap in enumerate(record.taps):
        print(f"{number:2d} {tap.dx:3d} {tap.dy:3d}  {tap.texel:08x} {tap.ox:6d} {tap.oy:6d} {tap.along:6d}"
              f" {tap.across:6d} {tap.stretched:6d} {tap.distance:6d} {tap.index:6d} {tap.weight:7d}")

    print(f"weight_sum {record.weight_sum}  used {record.weight_sum_used}  n {record.leading_one}"
          f"  i {record.reciprocal_index}  R {record.reciprocal}")
    for index, name in enumerate("RGBA"):
        print(f"{name}  acc {record.acc[index]}  acc*R {record.product[index]}"
              f"  shifted {record.unclamped[index]}  result {record.channels[index]}")
    print(f"result {record.result:08x}  port beat {4 * column + row // SAMPLES_PER_BEAT} of the span,"
          f" bits {32 * (row % SAMPLES_PER_BEAT) + 31}:{32 * (row % SAMPLES_PER_BEAT)}")
    if case.results is not None:
        expected = case.results[span_index][column][row]
        print(f"case file {expected:08x}" + ("" if expected == record.result else "  MISMATCH"))


def check_case(path):
    case = read_case(path)
    regs = case.registers
    misses = 0
    for span_index, span in enumerate(case.spans):
        computed = span_results(case.image, regs, span)
        for column in range(span.width):
            for row in range(ROWS):
                if computed[column][row] != case.results[span_index][column][row]:
                    if misses < 10:
                        print(f"{case.name}: span {span_index} column {column} row {row}: file "
                              f"{case.results[span_index][column][row]:08x}, model {computed[column][row]:08x}")
                    misses += 1
    samples = ROWS * sum(span.width for span in case.spans)
    print(f"{case.name}: {samples} samples, {misses} mismatches")
    return misses == 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the edge-directed interpolation sampler.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sample", help="print every intermediate of one sample")
    command.add_argument("case")
    command.add_argument("span", type=int)
    command.add_argument("column", type=int)
    command.add_argument("row", type=int)

    command = commands.add_parser("columns", help="texel-port columns of each span")
    command.add_argument("case")

    command = commands.add_parser("check", help="recompute the results of case files")
    command.add_argument("cases", nargs="+")

    commands.add_parser("selftest", help="table, worked-example and flat-image checks")

    command = commands.add_parser("bounds", help="scan every phase for the weight sum and acc range")
    command.add_argument("--step", type=int, default=1, help="phase step in 1/4096 texel")

    commands.add_parser("rows", help="scan every y phase and y step for the column rows of each tile's window")

    arguments = parser.parse_args(argv)

    if arguments.command == "sample":
        print_sample(read_case(find_case(arguments.case)), arguments.span, arguments.column, arguments.row)
        return 0

    if arguments.command == "columns":
        case = read_case(find_case(arguments.case))
        for index, span in enumerate(case.spans):
            columns = texel_columns(span, case.registers)
            print(f"span {index}: columns {columns[0]} to {columns[-1]} ({len(columns)}), base row {base_row(span)}")
        return 0

    if arguments.command == "check":
        passed = all([check_case(find_case(name)) for name in arguments.cases])
        return 0 if passed else 1

    if arguments.command == "selftest":
        return selftest()

    if arguments.command == "bounds":
        return bounds(arguments.step)

    if arguments.command == "rows":
        return window_rows()

    return 1


if __name__ == "__main__":
    sys.exit(main())
