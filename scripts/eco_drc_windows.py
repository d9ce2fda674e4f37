import argparse
import math
import re
import sys

import drc_windows

ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}


class ParseError(Exception):
    pass


def read_lef(path):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0]
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] != "ROUTING":
                layer = None
            elif words[0] == "WIDTH" and layer and layer not in widths and re.fullmatch(r"WIDTH\s+[\d.]+\s*;", line.strip()):
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                vias[via].append((via_layer, *map(float, words[1:5])))
            elif via and words[0] == "END" and words[1:2] == [via]:
                via = None
    return widths, vias


def read_def(path):
    units = None
    die = None
    vias = {}
    statements = []
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", stripped)]
                elif stripped.startswith("VIAS "):
                    section = "VIAS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                statement = " ".join(buffer)
                buffer = []
                if section == "NETS":
                    statements.append(statement)
                else:
                    name = statement.split()[1]
                    vias[name] = [(layer, *map(int, corners)) for layer, *corners in
                                  re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
    return units, die, vias, statements


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def via_boxes(name, x, y, orientation, lef_vias, def_vias, units):
    if name in def_vias and def_vias[name]:
        rects = [(layer, x1, y1, x2, y2) for layer, x1, y1, x2, y2 in def_vias[name]]
    elif name in lef_vias and lef_vias[name]:
        rects = [(layer, *(round(value * units) for value in corners)) for layer, *corners in lef_vias[name]]
    else:
        raise ParseError(f"no rectangles for via {name}")
    turns, mirror = ORIENTATIONS[orientation]
    boxes = []
    for layer, x1, y1, x2, y2 in rects:
        corners = []
        for cx, cy in ((x1, y1), (x2, y2)):
            if mirror:
                cy = -cy
            for _ in range(turns):
                cx, cy = -cy, cx
            corners.append((cx, cy))
        (ax, ay), (bx, by) = corners
        boxes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return boxes


def wiring_boxes(statement, widths, lef_vias, def_vias, units):
    if re.search(r"\+\s*NONDEFAULTRULE", statement):
        raise ParseError("wire widths of a non-default rule are not read")
    statement = re.sub(r"\+\s*SHAPE\s+\S+", " ", statement)
    boxes = []
    for part in re.split(r"\s\+\s", statement)[1:]:
        keyword = part.split()[0] if part.split() else ""
        if keyword not in ("ROUTED", "FIXED", "COVER"):
            continue
        tokens = re.findall(r"\(|\)|[^\s();]+", part)[1:]
        position = 0
        layer = None
        point = None
        while position < len(tokens):
            token = tokens[position]
            if token == "NEW" or layer is None:
                if token == "NEW":
                    position += 1
                layer = tokens[position]
                if layer not in widths:
                    raise ParseError(f"no width for layer {layer}")
                point = None
                position += 1
                continue
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                position = end + 1
                if len(values) not in (2, 3):
                    raise ParseError(f"point ( {' '.join(values)} )")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                # A wire runs half its width past each end point unless the point gives its own extension.
                half = round(widths[layer] * units / 2)
                extension = int(values[2]) if len(values) == 3 else half
                if point is not None:
                    (x1, y1, ext1), (x2, y2, ext2) = sorted([point, (x, y, extension)])
                    if y1 == y2:
                        boxes.append((layer, x1 - ext1, y1 - half, x2 + ext2, y2 + half))
                    elif x1 == x2:
                        boxes.append((layer, x1 - half, y1 - ext1, x2 + half, y2 + ext2))
                    else:
                        raise ParseError(f"diagonal wire on {layer} at ( {x} {y} )")
                point = (x, y, extension)
            elif token == "RECT":
                values = [int(value) for value in tokens[position + 2:position + 6]]
                boxes.append((layer, point[0] + values[0], point[1] + values[1],
                              point[0] + values[2], point[1] + values[3]))
                position += 7
            elif token == "MASK":
                position += 2
            elif token == "VIRTUAL":
                end = tokens.index(")", position)
                values = tokens[position + 2:end]
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]), point[2])
                position = end + 1
            elif token in lef_vias or token in def_vias:
                orientation = "N"
                if position + 1 < len(tokens) and tokens[position + 1] in ORIENTATIONS:
                    orientation = tokens[position + 1]
                    position += 1
                boxes.extend(via_boxes(token, point[0], point[1], orientation, lef_vias, def_vias, units))
                position += 1
            else:
                raise ParseError(f"unread word {token} on {layer}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Name the drc windows that the wiring of the ECO's nets touches.")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("folders", nargs="*", help="drc output folders with window*.gds")
    args = parser.parse_args()

    # READ
    with open(args.nets) as handle:
        nets = [line.strip() for line in handle if line.strip()]
    if not nets:
        print(f"FAIL eco_drc_windows: no net names in {args.nets}")
        return 1
    widths, lef_vias = read_lef(args.lef)
    units, die, def_vias, statements = read_def(args.def_file)
    if not units or not die or not statements:
        print(f"FAIL eco_drc_windows: no units, die area or nets in {args.def_file}")
        return 1

    # WIRING OF THE NETS
    wanted = set(nets)
    boxes = {}
    for statement in statements:
        name = unescape(statement.split()[1])
        if name not in wanted:
            continue
        try:
            boxes[name] = wiring_boxes(statement, widths, lef_vias, def_vias, units)
        except (ParseError, ValueError, IndexError, TypeError) as error:
            print(f"FAIL eco_drc_windows: net {name}: {error}")
            return 1
    missing = [name for name in nets if name not in boxes]
    unrouted = [name for name in nets if name in boxes and not boxes[name]]
    if missing or unrouted:
        if missing:
            print(f"FAIL eco_drc_windows: not in the DEF: {', '.join(missing)}")
        if unrouted:
            print(f"FAIL eco_drc_windows: no wiring: {', '.join(unrouted)}")
        return 1

    # WINDOWS
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / args.window)
    rows = math.ceil(height / args.window)
    pitch_x = width / columns
    pitch_y = height / rows
    windows = {}
    for name in nets:
        for layer, x1, y1, x2, y2 in boxes[name]:
            first_column = max(0, math.floor((x1 - die[0]) / units / pitch_x))
            last_column = min(columns - 1, math.ceil((x2 - die[0]) / units / pitch_x) - 1)
            first_row = max(0, math.floor((y1 - die[1]) / units / pitch_y))
            last_row = min(rows - 1, math.ceil((y2 - die[1]) / units / pitch_y) - 1)
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    windows.setdefault((column, row), set()).add(name)

    # DRAWS
    covered = {}
    for folder in args.folders:
        files = drc_windows.window_files(folder)
        if not files:
            print(f"FAIL eco_drc_windows: no window GDS in {folder}")
            return 1
        size = drc_windows.die_size(files[0])
        if size and (abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001):
            print(f"FAIL eco_drc_windows: {folder} cuts a die of {size[0]:.3f} x {size[1]:.3f} um, "
                  f"the DEF's is {width:.3f} x {height:.3f} um")
            return 1
        seen = set()
        for path in files:
            window = drc_windows.window_of(path, pitch_x, pitch_y, columns, rows)
            if window is None:
                print(f"FAIL eco_drc_windows: {path}: no cut shape to place it by")
                return 1
            seen.add(window)
        covered[folder] = seen

    # REPORT
    print(f"{sum(len(b) for b in boxes.values())} wire and via shapes of {len(nets)} nets, "
          f"windows {columns} x {rows} of {pitch_x:.3f} x {pitch_y:.3f} um")
    for index, folder in enumerate(args.folders, 1):
        print(f"draw {index}: {folder}")
    print(f"{'column':>6} {'row':>4} {'x um':>15} {'y um':>15} {'nets':>4}  covered by")
    hit = 0
    for column, row in sorted(windows):
        draws = [str(index) for index, folder in enumerate(args.folders, 1) if (column, row) in covered[folder]]
        hit += bool(draws)
        print(f"{column:>6} {row:>4} {column * pitch_x:7.2f}-{(column + 1) * pitch_x:<7.2f} "
              f"{row * pitch_y:7.2f}-{(row + 1) * pitch_y:<7.2f} {len(windows[(column, row)]):>4}  "
              f"{', '.join(draws) if draws else '-'}")
    print(f"{len(windows)} windows hold the ECO's wires, {hit} covered by the draws given")
    return 0


if __name__ == "__main__":
    sys.exit(main())
