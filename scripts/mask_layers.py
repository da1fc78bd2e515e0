"""Metal and via layers that differ between two GDS files of one level

Usage: $PYTHON_EXE scripts/mask_layers.py BASE.gds REVISION.gds
"""

import sys

import klayout.db as db

# ASAP7 GDS layer numbers, from the bottom of the stack
MASK_LAYERS = {
    18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4",
    45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
    85: "V8", 90: "M9", 95: "V9",
}
LABEL_DATATYPE = 2


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"mask layers: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask layers: {path} has {len(tops)} top cells, where it must have one")
    return layout, tops[0]


# Exclusive or of a layer over the whole top cell of both files, hierarchy
# flattened and labels aside, in tiles on four threads
def difference(base, revision, layer, datatypes):
    processor = db.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.threads = 4
    processor.tile_size(50.0, 50.0)
    terms = {}
    for side, (layout, top) in (("base", base), ("revision", revision)):
        names = []
        for datatype in datatypes:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                name = f"{side}_{datatype}"
                processor.input(name, top.begin_shapes_rec(index))
                names.append(name)
        terms[side] = " + ".join(names) if names else "Region.new"
    result = db.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, ({terms['base']}) ^ ({terms['revision']}))")
    processor.execute(f"mask layer {layer}")
    result.merge()
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base, base_top = read(sys.argv[1])
    revision, revision_top = read(sys.argv[2])
    if base_top.name != revision_top.name:
        sys.exit(f"mask layers: the top cells differ ({base_top.name} and {revision_top.name})")
    if abs(base.dbu - revision.dbu) > 1e-12:
        sys.exit("mask layers: the database units differ")

    print(f"mask layers of {sys.argv[2]} against {sys.argv[1]}, top cell {base_top.name}")
    changed = []
    for layer, name in MASK_LAYERS.items():
        datatypes = set()
        for layout in (base, revision):
            for info in layout.layer_infos():
                if info.layer == layer and info.datatype != LABEL_DATATYPE:
                    datatypes.add(info.datatype)
        if not datatypes:
            continue
        changes = difference((base, base_top), (revision, revision_top), layer, datatypes)
        area = changes.area() * base.dbu * base.dbu
        if area > 0:
            changed.append(name)
            print(f"{name} ({layer}/{','.join(str(d) for d in sorted(datatypes))}) changed: "
                  f"{changes.count()} polygons, {area:.3f} um2")
        else:
            print(f"{name} ({layer}) unchanged")
    print(f"masks to order: {len(changed)} ({' '.join(changed) if changed else 'none'})")


if __name__ == "__main__":
    main()
