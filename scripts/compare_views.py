"""Hand-off views against a recorded hand-off, view by view, by content.

A GDS is compared by its geometry (scripts/gds_digest.py), a SPEF without its *DATE line, a LEF with its
PIN blocks taken in the order of their names (a macro's pins are read by name, so their order carries no
meaning), and every other view byte for byte. The record may give a view more digests after a comma (for a
LEF, its bytes), which are then reported but not judged. Each view of the record is printed as the same or differing; a view of the record that
the hand-off lacks, or one that the hand-off has and the record does not, fails. Views named with --same must
be the same and views named with --differ must differ. --view limits the comparison to the views named.

usage: $PYTHON_EXE scripts/compare_views.py --handoff DIR --record FILE [--same VIEW...] [--differ VIEW...]
                                            [--view VIEW...]
       $PYTHON_EXE scripts/compare_views.py --handoff DIR --write FILE --source TEXT
VIEW is a path under DIR, such as mlsd_top/mlsd_top.lef.
"""

import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_digest import geometry_digest  # noqa: E402


def lef_digest(path):
    """SHA-256 of a LEF with the PIN blocks of each macro in the order of their names."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    out = []
    pins = []
    block = None
    first_pin = None
    for line in lines:
        fields = line.split()
        if block is None and len(fields) == 2 and fields[0] == "PIN":
            block = [line]
            name = fields[1]
            continue
        if block is not None:
            block.append(line)
            if fields == ["END", name]:
                pins.append((name, block))
                if first_pin is None:
                    first_pin = len(out)
                    out.append(None)
                block = None
            continue
        if fields[:1] == ["END"] and pins and len(fields) == 2 and fields[1] != "LIBRARY":
            # end of a macro: its pins, sorted, stand where its first pin stood
            out[first_pin] = "\n".join("\n".join(b) for _, b in sorted(pins))
            pins = []
            first_pin = None
        out.append(line)
    if block is not None or pins:
        sys.exit("compare_views: FAIL %s has a PIN block or a macro that does not end" % path)
    return "lef:" + hashlib.sha256("\n".join(out).encode()).hexdigest()


def bytes_digest(path):
    with open(path, "rb") as handle:
        return "bytes:" + hashlib.sha256(handle.read()).hexdigest()


def content_digest(path):
    if path.endswith(".gds"):
        return "gds:" + geometry_digest(path)[0]
    if path.endswith(".lef"):
        return lef_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.endswith(".spef"):
            for line in handle:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
            return "spef:" + digest.hexdigest()
        digest.update(handle.read())
    return "bytes:" + digest.hexdigest()


def views_in(folder):
    found = []
    for level in sorted(os.listdir(folder)):
        path = os.path.join(folder, level)
        if level == "logs" or not os.path.isdir(path):
            continue
        for name in sorted(os.listdir(path)):
            found.append("%s/%s" % (level, name))
    if not found:
        sys.exit("compare_views: FAIL %s holds no view" % folder)
    return found


def read_record(path):
    record = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2 or ":" not in fields[0]:
                sys.exit("compare_views: FAIL %s line %d is not 'digest view': %s" % (path, number, text))
            digests = fields[0].split(",")
            if any(":" not in d for d in digests):
                sys.exit("compare_views: FAIL %s line %d is not 'digest view': %s" % (path, number, text))
            record[fields[1]] = digests
    if not record:
        sys.exit("compare_views: FAIL %s records no view" % path)
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--record")
    parser.add_argument("--write")
    parser.add_argument("--source", help="what the written record was made from")
    parser.add_argument("--same", nargs="*", default=[])
    parser.add_argument("--differ", nargs="*", default=[])
    parser.add_argument("--view", nargs="*", default=[])
    args = parser.parse_args()
    if bool(args.record) == bool(args.write):
        sys.exit("compare_views: FAIL give one of --record and --write")

    present = views_in(args.handoff)
    if args.write:
        if not args.source:
            sys.exit("compare_views: FAIL --write needs --source")
        with open(args.write, "w") as out:
            out.write("# Content digests of the hand-off views of\n# %s.\n" % args.source)
            out.write("# Generated by scripts/compare_views.py --write: a GDS by its geometry, a SPEF without\n")
            out.write("# its *DATE line, every other view byte for byte.\n")
            for view in present:
                path = os.path.join(args.handoff, view)
                digests = content_digest(path)
                if view.endswith(".lef"):
                    digests += "," + bytes_digest(path)
                out.write("%s  %s\n" % (digests, view))
        print("compare_views: wrote %d views to %s" % (len(present), args.write))
        return

    record = read_record(args.record)
    wanted = args.view or sorted(set(record) | set(present))
    for view in args.same + args.differ + args.view:
        if view not in record:
            sys.exit("compare_views: FAIL %s is not in the record %s" % (view, args.record))
    failures = []
    same = []
    differ = []
    for view in wanted:
        if view not in record:
            failures.append("%s is in the hand-off but not in the record" % view)
            continue
        if view not in present:
            failures.append("%s is in the record but not in the hand-off" % view)
            continue
        path = os.path.join(args.handoff, view)
        value = content_digest(path)
        others = ""
        for extra in record[view][1:]:
            if extra.startswith("bytes:"):
                others += ", bytes %s" % ("the same" if bytes_digest(path) == extra else "differ")
            else:
                failures.append("%s has a digest of unknown kind in the record: %s" % (view, extra))
        if value == record[view][0]:
            same.append(view)
            print("compare_views: same     %s%s" % (view, others))
        else:
            differ.append(view)
            print("compare_views: differs  %s%s" % (view, others))
    for view in args.same:
        if view in differ:
            failures.append("%s differs from the record but must be the same" % view)
    for view in args.differ:
        if view in same:
            failures.append("%s is the record's but must differ" % view)
    print("compare_views: %d views the same, %d differ" % (len(same), len(differ)))
    if failures:
        for failure in failures:
            print("compare_views: FAIL %s" % failure)
        sys.exit(1)
    print("compare_views: PASS")


if __name__ == "__main__":
    main()
