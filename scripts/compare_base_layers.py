"""Compare the base layers of two GDS files of one block, flattened, and list the layers that differ."""

import argparse
import sys

import klayout.db as db

# Layers of the kit's layer map that a metal-only change may not touch (Salakot-MLSD Specification,
# Spare cells): well, fin, Gate, Dummy, GCut, Active, Nselect, Pselect, LIG, LISD, V0, M1, SDT, SLVT, LVT.
BASE_LAYERS = {1: "well", 2: "fin", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect",
               13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 88: "SDT", 97: "SLVT", 98: "LVT"}
# metals M2 to M9 and vias V1 to V9, which a change may touch
UPPER_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def layer_regions(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("compare_base_layers: FAIL no cell %s in %s" % (top_name, path))
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            regions[(info.layer, info.datatype)] = region
    return layout, regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # The layouts stay referenced while their regions are in use.
    base_layout, base = layer_regions(args.base, args.top)
    changed_layout, changed = layer_regions(args.changed, args.top)
    base_dbu = base_layout.dbu
    if abs(base_dbu - changed_layout.dbu) > 1e-12:
        sys.exit("compare_base_layers: FAIL database units differ")
    if not any(layer in BASE_LAYERS for layer, _ in base):
        sys.exit("compare_base_layers: FAIL no base layer in %s" % args.base)

    differences = 0
    for key in sorted(set(base) | set(changed)):
        layer, datatype = key
        before = base.get(key, db.Region())
        after = changed.get(key, db.Region())
        xor = before ^ after
        area = xor.area() * base_dbu * base_dbu
        name = BASE_LAYERS.get(layer, "")
        kind = "base" if layer in BASE_LAYERS else "upper" if layer in UPPER_LAYERS else "other"
        status = "same" if xor.is_empty() else "DIFFERS"
        print("compare_base_layers: %-5s %3d/%-3d %-8s %s (%d and %d shapes, %.4f um2 differ)"
              % (kind, layer, datatype, name, status, before.count(), after.count(), area))
        if kind == "base" and not xor.is_empty():
            differences += 1
    if differences:
        print("compare_base_layers: FAIL %d base layers differ" % differences)
        sys.exit(1)
    print("compare_base_layers: PASS every base layer is the same")


if __name__ == "__main__":
    main()
