#!/usr/bin/env python3
"""Compares two GDS files of one block layer by layer and names the layers whose shapes differ.

Exits with 1 if a layer other than a metal (M1 to M9) or via (V0 to V9) layer differs.
"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree

import klayout.db as db

SHOWN = 5


def layer_names(lyp, lyt):
    """Names by (layer, datatype): the layer properties' names, else the layer map's."""
    names = {}
    if lyt:
        text = open(lyt).read()
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            names[(int(layer), int(datatype))] = name
    if lyp:
        for properties in xml.etree.ElementTree.parse(lyp).getroot().iter("properties"):
            source = properties.findtext("source") or ""
            name = properties.findtext("name") or ""
            match = re.match(r"(\d+)/(\d+)", source)
            label = re.sub(r"^\d+\s*/\s*\d+\s*", "", name).strip()
            if match and label:
                names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def layer_class(name):
    word = name.split()[0].split(".")[0] if name else ""
    if re.fullmatch(r"M[1-9]", word):
        return "metal"
    if re.fullmatch(r"V[0-9]", word):
        return "via"
    return "base"


def instance_key(instance):
    array = ""
    if instance.is_regular_array():
        array = " %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
    return "%s %s%s" % (instance.cell.name, instance.trans if not instance.is_complex() else instance.cplx_trans, array)


def cell_content(layout, cell, layers):
    """Own shapes by layer and instances, as multisets of their printed form."""
    shapes = {}
    for key, index in layers.items():
        found = collections.Counter(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[key] = found
    instances = collections.Counter(instance_key(instance) for instance in cell.each_inst())
    return shapes, instances


def read(path):
    layout = db.Layout()
    layout.read(path)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("eco", help="GDS of the ECO")
    parser.add_argument("--lyp", help="layer properties, for the layers' names")
    parser.add_argument("--lyt", help="technology file, whose layer map names the rest")
    args = parser.parse_args()

    names = layer_names(args.lyp, args.lyt)
    base, base_layers = read(args.base)
    eco, eco_layers = read(args.eco)
    if abs(base.dbu - eco.dbu) > 1e-12:
        print("gds diff: the database units differ (%g and %g)" % (base.dbu, eco.dbu))
        sys.exit(1)
    keys = sorted(set(base_layers) | set(eco_layers))
    base_top = base.top_cell()
    eco_top = eco.top_cell()
    print("gds diff: %s (%d cells) against %s (%d cells), %d layers"
          % (args.base, base.cells(), args.eco, eco.cells(), len(keys)))

    # Differences by layer: shapes of either file and the areas they cover
    counts = collections.defaultdict(lambda: [0, 0])
    areas = collections.defaultdict(list)
    examples = collections.defaultdict(list)
    unconfirmed = collections.defaultdict(list)

    # Cells below the top, by name
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
    eco_cells = {cell.name: cell for cell in eco.each_cell() if cell.cell_index() != eco_top.cell_index()}
    for name in sorted(set(base_cells) | set(eco_cells)):
        if name not in base_cells or name not in eco_cells:
            continue
        base_shapes, base_instances = cell_content(base, base_cells[name], base_layers)
        eco_shapes, eco_instances = cell_content(eco, eco_cells[name], eco_layers)
        for key in set(base_shapes) | set(eco_shapes):
            if base_shapes.get(key) != eco_shapes.get(key):
                unconfirmed[key].append("cell %s" % name)
        if base_instances != eco_instances:
            for key in keys:
                index = base_layers.get(key)
                if index is not None and not base_cells[name].bbox(index).empty():
                    unconfirmed[key].append("instances of cell %s" % name)

    # Shapes of the top cell
    for key in keys:
        before = collections.Counter()
        after = collections.Counter()
        if key in base_layers:
            before = collections.Counter(str(shape) for shape in base_top.shapes(base_layers[key]).each())
        if key in eco_layers:
            after = collections.Counter(str(shape) for shape in eco_top.shapes(eco_layers[key]).each())
        if before == after:
            continue
        for label, layout, layers, top, extra in (("base", base, base_layers, base_top, before - after),
                                                  ("ECO", eco, eco_layers, eco_top, after - before)):
            if not extra:
                continue
            counts[key][0 if label == "base" else 1] += sum(extra.values())
            wanted = set(extra)
            for shape in top.shapes(layers[key]).each():
                if str(shape) in wanted:
                    areas[key].append(shape.bbox())
            examples[key].extend("%s: %s" % (label, text) for text in sorted(extra)[:2])

    # Instances in the top cell, vias and cells alike
    def placed(layout, top):
        found = collections.defaultdict(list)
        for instance in top.each_inst():
            found[instance_key(instance)].append(instance)
        return found

    base_placed = placed(base, base_top)
    eco_placed = placed(eco, eco_top)
    for label, layout, layers, first, second in (("base", base, base_layers, base_placed, eco_placed),
                                                 ("ECO", eco, eco_layers, eco_placed, base_placed)):
        for text, instances in first.items():
            extra = len(instances) - len(second.get(text, ()))
            if extra <= 0:
                continue
            for instance in instances[:extra]:
                for key, index in layers.items():
                    box = instance.cell.bbox(index)
                    if box.empty():
                        continue
                    counts[key][0 if label == "base" else 1] += 1
                    areas[key].append(instance.bbox(index))
                    if len(examples[key]) < 4:
                        examples[key].append("%s: instance %s" % (label, text))

    # The masks, compared as merged geometry over the areas that differ
    rows = []
    for key in sorted(set(counts) | set(unconfirmed)):
        name = names.get(key, "unnamed")
        kind = layer_class(names.get(key, ""))
        xor_area = None
        if key in areas:
            window = db.Region()
            for box in areas[key]:
                window.insert(box)
            window.merge()
            regions = []
            for layout, layers, top in ((base, base_layers, base_top), (eco, eco_layers, eco_top)):
                region = db.Region()
                if key in layers:
                    region = db.Region(db.RecursiveShapeIterator(layout, top, layers[key], window, False))
                regions.append((region & window).merged())
            difference = regions[0] ^ regions[1]
            xor_area = difference.area() * base.dbu * base.dbu
        differs = bool(unconfirmed.get(key)) or (xor_area is not None and xor_area > 0)
        rows.append((key, name, kind, counts[key], xor_area, differs))

    print("%-9s %-18s %-6s %10s %10s %14s" % ("layer", "name", "class", "base only", "ECO only", "XOR area um2"))
    for key, name, kind, (only_base, only_eco), xor_area, differs in rows:
        area = "-" if xor_area is None else "%.4f" % xor_area
        print("%-9s %-18s %-6s %10d %10d %14s%s" % ("%d/%d" % key, name, kind, only_base, only_eco, area,
                                                   "" if differs else "  (same geometry)"))
        for line in (examples[key] + unconfirmed.get(key, []))[:SHOWN]:
            print("    " + line)

    changed = [(key, name, kind) for key, name, kind, _, _, differs in rows if differs]
    masks = sorted({name.split()[0] for _, name, kind in changed if kind != "base"},
                   key=lambda word: (word[0] != "M", int(word[1:]) if word[1:].isdigit() else 0))
    base_changed = ["%s (%d/%d)" % (name, *key) for key, name, kind in changed if kind == "base"]
    print("gds diff: metal and via layers that differ: %s" % (" ".join(masks) or "none"))
    print("gds diff: other layers that differ: %s" % (", ".join(base_changed) or "none"))
    if base_changed:
        print("gds diff: FAIL")
        sys.exit(1)
    print("gds diff: PASS")


if __name__ == "__main__":
    main()
