"""Check that the wires of a metal-only change keep the kit's corner-to-corner spacing on M2 and M3.

The router keeps that spacing between its own wires but not against the held nets' shapes (Salakot-MLSD
Specification, Routing a change). This check takes every net's wiring (wires, via enclosures and patches) from
the changed DEF in a window round the change, merges each layer as the GDS will, and applies the rule as the
kit's DRC deck writes it (M2.S.6 and M3.S.6: a Euclidean space under 20 nm that no parallel run of 36 nm or more
explains). A marker that touches a changed net fails. The cells' own M2 is not in the DEF and is not seen here.
With --corners-out the other nets' corners inside each marker are written as "<layer> <x> <y>", for
route_held.tcl to guard in the next round.
usage: $PYTHON_EXE eco/metal/check_corners.py --def DEF --nets FILE --lef TECH_LEF [--corners-out FILE]
"""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from held_shapes import lef_vias, wiring  # noqa: E402

SPACING = 20
LONG_EDGE = 36
MARGIN = 1000


def shapes(net, vias, layer):
    found = [box for shape_layer, box in net["segments"] if shape_layer == layer]
    for shape_layer, x, y, (dx1, dy1, dx2, dy2) in net["patches"]:
        if shape_layer == layer:
            found.append((x + dx1, y + dy1, x + dx2, y + dy2))
    for name, x, y in net["vias"]:
        if name not in vias:
            sys.exit("check_corners: FAIL via %s is not in the technology LEF" % name)
        for via_layer, (x1, y1, x2, y2) in vias[name]:
            if via_layer == layer:
                found.append((x + x1, y + y1, x + x2, y + y2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the changed DEF")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--lef", required=True, help="the technology LEF")
    parser.add_argument("--corners-out", help="other nets' corners inside the markers, written")
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    if not names:
        sys.exit("check_corners: FAIL no changed nets listed")
    nets = wiring(open(args.def_file).read().split("\n"))
    vias = lef_vias(args.lef)
    missing = names - set(nets)
    if missing:
        sys.exit("check_corners: FAIL changed nets not in %s: %s" % (args.def_file, ", ".join(sorted(missing))))

    markers = 0
    corners = []
    for layer in ("M2", "M3"):
        changed_boxes = [box for name in names for box in shapes(nets[name], vias, layer)]
        if not changed_boxes:
            continue
        window = db.Box(min(b[0] for b in changed_boxes) - MARGIN, min(b[1] for b in changed_boxes) - MARGIN,
                        max(b[2] for b in changed_boxes) + MARGIN, max(b[3] for b in changed_boxes) + MARGIN)
        changed = db.Region()
        for box in changed_boxes:
            changed.insert(db.Box(*box))
        others = []
        everything = db.Region()
        everything.insert(changed)
        for name, net in nets.items():
            if name in names:
                continue
            for box in shapes(net, vias, layer):
                shape = db.Box(*box)
                if shape.overlaps(window):
                    everything.insert(shape)
                    others.append(box)
        merged = everything.merged()
        long_runs = merged.space_check(SPACING, False, db.Metrics.Projection).polygons().interacting(
            merged.edges().with_length(LONG_EDGE, None, False))
        found = merged.space_check(SPACING, False, db.Metrics.Euclidian).polygons().not_interacting(long_runs)
        found = found.interacting(changed)
        for marker in found.each():
            box = marker.bbox()
            markers += 1
            print("check_corners: %s.S.6 marker at %.3f %.3f um beside the change" % (
                layer, box.center().x / 1000.0, box.center().y / 1000.0))
            near = box.enlarged(SPACING, SPACING)
            for x1, y1, x2, y2 in others:
                for x, y in ((x1, y1), (x1, y2), (x2, y1), (x2, y2)):
                    if near.contains(db.Point(x, y)):
                        corners.append((layer, x, y))
    if args.corners_out:
        with open(args.corners_out, "a") as out:
            for layer, x, y in sorted(set(corners)):
                out.write("%s %d %d\n" % (layer, x, y))
    if markers:
        print("check_corners: FAIL %d corner-to-corner markers on M2 and M3 beside the change" % markers)
        sys.exit(1)
    print("check_corners: PASS no corner-to-corner marker on M2 or M3 beside the change")


if __name__ == "__main__":
    main()
