#!/usr/bin/env python3
"""Compare two GDS files of one block layer by layer and list the layers whose shapes differ."""

import sys

import klayout.db as db

# Names of the kit's drawing layers, as GDS layer/datatype
LAYER_NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1",
    (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2", (70, 20): "met3",
    (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm",
    (95, 20): "npc", (81, 4): "areaid.sc", (78, 44): "hvtp", (236, 0): "prBoundary",
}


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"compare_gds: FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_gds.py OLD.gds NEW.gds")
    old_layout, old_top = read(sys.argv[1])
    new_layout, new_top = read(sys.argv[2])
    if old_top.name != new_top.name:
        raise SystemExit(f"compare_gds: FAIL top cells {old_top.name} and {new_top.name} differ")
    if old_layout.dbu != new_layout.dbu:
        raise SystemExit("compare_gds: FAIL the database units differ")

    # Index the layers of both files
    layers = {}
    for layout, side in ((old_layout, 0), (new_layout, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # Compare each layer's merged shapes, hierarchically, through the whole block
    store = db.DeepShapeStore()
    store.threads = 4
    changed = []
    print(f"compare_gds: {sys.argv[1]} against {sys.argv[2]}, top cell {old_top.name}, {len(layers)} layers")
    for key in sorted(layers):
        old_index, new_index = layers[key]
        old_region = db.Region(old_top.begin_shapes_rec(old_index), store) if old_index is not None else db.Region()
        new_region = db.Region(new_top.begin_shapes_rec(new_index), store) if new_index is not None else db.Region()
        difference = old_region ^ new_region
        name = LAYER_NAMES.get(key, "")
        label = f"{key[0]}/{key[1]}" + (f" {name}" if name else "")
        if difference.is_empty():
            print(f"compare_gds: {label} same")
        else:
            area = difference.area() * new_layout.dbu ** 2
            print(f"compare_gds: {label} CHANGED, {difference.count()} differing polygons, {area:.3f} um2")
            changed.append(label)
    print(f"compare_gds: {len(changed)} of {len(layers)} layers changed: {', '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
