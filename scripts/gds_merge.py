import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    return parser.parse_args()


# via names placed in the DEF's routing, after a point or at a segment's end
ROUTE_VIA = re.compile(r"\)\s+([A-Za-z_][\w.]*)(?=\s*(?:;|$|\n|NEW|\())", re.MULTILINE)
ROUTE_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE", "TAPER", "TAPERRULE"}


def routed_vias(def_file):
    with open(def_file) as handle:
        text = handle.read()
    start = text.find("\nSPECIALNETS")
    if start < 0:
        start = text.find("\nNETS")
    names = set(ROUTE_VIA.findall(text, start if start >= 0 else 0))
    return names - ROUTE_WORDS


def main():
    arguments = parse_arguments()

    # READ
    # The LEF list is given in full with absolute paths. The technology file's
    # own list is relative to where the DEF is read, and a missing technology
    # LEF drops every via with no more than a warning.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = arguments.gds
    lefdef.macro_resolution_mode = 0
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # CHECKS
    problems = []
    top = layout.cell(arguments.top)
    if top is None:
        problems.append(f"no top cell {arguments.top}")
    else:
        for index in top.called_cells():
            cell = layout.cell(index)
            if cell.is_empty() and cell.name not in arguments.allow_empty:
                problems.append(f"cell {cell.name} has no layout")
        for name in sorted(routed_vias(arguments.def_file)):
            if layout.cell(lefdef.via_cellname_prefix + name) is None:
                problems.append(f"via {name} of the routing was not built")
        for name in ("V1", "V2", "V3", "V4", "V5", "M1", "M2", "M5", "M6"):
            layer = layout.find_layer(name)
            if layer is None or top.begin_shapes_rec(layer).at_end():
                problems.append(f"layer {name} has no shapes")
    if problems:
        for problem in problems:
            print(f"gds_merge: {problem}", file=sys.stderr)
        return 1

    # WRITE
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"gds_merge: {arguments.out}, {len(list(top.each_child_cell()))} cell masters, top {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
