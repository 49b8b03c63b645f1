"""SHA-256 of a GDS's geometry, free of the file's dates and of the order in which it was written.

Every cell, by name, gives its shapes by layer and its instances, each sorted, so two files with the
same cells, shapes and placements give the same digest. With --expect the digest must equal the one given.
usage: $PYTHON_EXE scripts/gds_digest.py --gds FILE [--expect SHA256]
"""

import argparse
import hashlib
import sys

import klayout.db as db


def geometry_digest(path):
    """(digest, cells, shapes) of the GDS at path; exits with a FAIL line when it holds no cell."""
    layout = db.Layout()
    layout.read(path)
    digest = hashlib.sha256()
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    if not cells:
        sys.exit("gds_digest: FAIL %s holds no cell" % path)
    shapes = 0
    for cell in cells:
        digest.update(("cell %s\n" % cell.name).encode())
        for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
            info = layout.get_info(index)
            lines = sorted(str(shape) for shape in cell.shapes(index).each())
            if lines:
                digest.update(("layer %d/%d\n" % (info.layer, info.datatype)).encode())
                digest.update("\n".join(lines).encode())
                shapes += len(lines)
        instances = sorted("%s %s" % (layout.cell(inst.cell_index).name, inst.cplx_trans) for inst in cell.each_inst())
        digest.update("\n".join(instances).encode())
    return digest.hexdigest(), len(cells), shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--expect")
    args = parser.parse_args()

    value, cells, shapes = geometry_digest(args.gds)
    print("gds_digest: %s %s (%d cells, %d shapes)" % (value, args.gds, cells, shapes))
    if args.expect and value != args.expect:
        print("gds_digest: FAIL %s differs from %s" % (args.gds, args.expect))
        sys.exit(1)


if __name__ == "__main__":
    main()
