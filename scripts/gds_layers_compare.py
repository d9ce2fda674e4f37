import argparse
import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(tech_file):
    names = {}
    tech_path = pathlib.Path(tech_file)
    root = ElementTree.parse(tech_path).getroot()
    for text in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    # The layer properties name the front-end layers that the LEF/DEF map leaves out.
    properties = root.findtext("layer-properties_file")
    if properties:
        for entry in ElementTree.parse(tech_path.parent / properties).getroot().iter("properties"):
            match = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            if match and label:
                names.setdefault((int(match.group(1)), int(match.group(2))), label)
    return names


def layer_index(layout, layer):
    index = layout.find_layer(*layer)
    return -1 if index is None else index


def own_polygons(cell, index):
    return db.Region(cell.shapes(index)) if index >= 0 else db.Region()


def own_texts(cell, index):
    texts = collections.Counter()
    if index >= 0:
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            texts[(shape.text_string, str(shape.text_trans))] += 1
    return texts


def instance_key(layout, inst):
    return layout.cell(inst.cell_index).name, f"{inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"


def instances(layout, cell):
    return collections.Counter(instance_key(layout, inst) for inst in cell.each_inst())


def own_difference(before, after, before_cell, after_cell, layer):
    index_before = layer_index(before, layer)
    index_after = layer_index(after, layer)
    box = (own_polygons(before_cell, index_before) ^ own_polygons(after_cell, index_after)).bbox()
    texts_before = own_texts(before_cell, index_before)
    texts_after = own_texts(after_cell, index_after)
    for cell, index, texts in ((before_cell, index_before, texts_before - texts_after),
                               (after_cell, index_after, texts_after - texts_before)):
        if texts:
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                if (shape.text_string, str(shape.text_trans)) in texts:
                    box += shape.bbox()
    return box


def moved_instances(before, after, before_cell, after_cell):
    instances_before = instances(before, before_cell)
    instances_after = instances(after, after_cell)
    moved = (instances_before - instances_after) + (instances_after - instances_before)
    box = db.Box()
    for layout, cell in ((before, before_cell), (after, after_cell)):
        for inst in cell.each_inst():
            if instance_key(layout, inst) in moved:
                box += inst.bbox()
    return box, {name for name, _ in moved}


def flat_difference(top_before, top_after, index_before, index_after, box):
    clip = db.Region(box)
    regions = []
    texts = []
    for top, index in ((top_before, index_before), (top_after, index_after)):
        if index < 0:
            regions.append(db.Region())
            texts.append(collections.Counter())
            continue
        regions.append(db.Region(top.begin_shapes_rec_overlapping(index, box)) & clip)
        flat = db.Texts(top.begin_shapes_rec_overlapping(index, box))
        texts.append(collections.Counter(str(text) for text in flat.each() if box.contains(text.bbox().center())))
    text_count = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return regions[0] ^ regions[1], text_count


def main():
    parser = argparse.ArgumentParser(description="Compare the flattened top of two GDS files layer by layer.")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) for the layer names")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("top")
    args = parser.parse_args()

    # READ
    try:
        names = layer_names(args.tech)
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL gds_layers_compare: can't read the layer names: {error}")
        return 1
    layouts = []
    for path in (args.before, args.after):
        if not pathlib.Path(path).is_file():
            print(f"FAIL gds_layers_compare: no file {path}")
            return 1
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL gds_layers_compare: can't read {path}: {error}")
            return 1
        layouts.append(layout)
    before, after = layouts
    top_before = before.cell(args.top)
    top_after = after.cell(args.top)
    for path, top in ((args.before, top_before), (args.after, top_after)):
        if top is None:
            print(f"FAIL gds_layers_compare: no cell {args.top} in {path}")
            return 1
    if abs(before.dbu - after.dbu) > 1e-12:
        print(f"FAIL gds_layers_compare: database units differ ({before.dbu} and {after.dbu} um)")
        return 1
    layers = sorted({(info.layer, info.datatype)
                     for layout in layouts for info in (layout.get_info(i) for i in layout.layer_indexes())})

    # CELLS BELOW THE TOP
    cells_before = {before.cell(i).name: before.cell(i) for i in top_before.called_cells()}
    cells_after = {after.cell(i).name: after.cell(i) for i in top_after.called_cells()}
    whole_top = set()
    differing = []
    for name in sorted(set(cells_before) | set(cells_after)):
        if name not in cells_before or name not in cells_after:
            differing.append(f"{name} (only {'after' if name in cells_after else 'before'})")
            whole_top |= set(layers)
            continue
        changed = [layer for layer in layers
                   if not own_difference(before, after, cells_before[name], cells_after[name], layer).empty()]
        box, moved = moved_instances(before, after, cells_before[name], cells_after[name])
        if changed or moved:
            detail = [names.get(layer, f"{layer[0]}/{layer[1]}") for layer in changed]
            if moved:
                detail.append("instances")
            differing.append(f"{name} ({', '.join(detail)})")
            whole_top |= set(changed) | (set(layers) if moved else set())

    # TOP CELL
    # With every cell below the top identical, the flattened tops can differ
    # only where the top's own shapes differ or an instance was added or
    # removed, so the flat XOR is taken inside the box around those places.
    # A layer that a lower cell changes is XORed over the whole top. Deep mode
    # is avoided, because on these files it gave two different XOR areas for
    # M2 in two runs.
    moved_box, _ = moved_instances(before, after, top_before, top_after)
    whole_box = top_before.bbox() + top_after.bbox()

    # FLAT XOR BY LAYER
    changed_names = []
    for layer in layers:
        name = names.get(layer, "unnamed")
        label = f"layer {layer[0]}/{layer[1]} ({name})"
        index_before = layer_index(before, layer)
        index_after = layer_index(after, layer)
        if layer in whole_top:
            box = whole_box
        else:
            box = own_difference(before, after, top_before, top_after, layer) + moved_box
        if box.empty():
            print(f"{label}: unchanged")
            continue
        difference, text_count = flat_difference(top_before, top_after, index_before, index_after, box)
        if difference.is_empty() and text_count == 0:
            print(f"{label}: unchanged")
            continue
        changed_names.append(name)
        report = f"{label}: changed, {difference.count()} shapes differ, area {difference.area() * before.dbu ** 2:.4f} um2"
        if not difference.is_empty():
            extent = difference.bbox().to_dtype(before.dbu)
            report += f", bounding box ({extent.left:.3f}, {extent.bottom:.3f}) to ({extent.right:.3f}, {extent.top:.3f}) um"
        if text_count:
            report += f", {text_count} texts differ"
        print(report)

    # SUMMARY
    total = len(set(cells_before) | set(cells_after))
    if differing:
        print(f"cells below {args.top}: {len(differing)} of {total} differ: {'; '.join(differing[:20])}")
    else:
        print(f"cells below {args.top}: all {total} identical in both files")
    print(f"summary: {len(changed_names)} of {len(layers)} layers changed"
          + (f" ({', '.join(changed_names)})" if changed_names else "")
          + f", {len(differing)} of {total} cells below the top differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
