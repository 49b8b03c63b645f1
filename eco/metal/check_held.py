"""Check that a metal-only change held everything but its own nets.

Compares the changed DEF with the base DEF, entry by entry: every component (name,
master, placement, orientation), every block pin and every special net must be the same,
and every net but the changed ones must have the same connections and the same wiring.
The changed nets are listed with their pins before and after.
"""

import argparse
import re
import sys


def section(lines, name):
    """Entries of a DEF section by name, as tuples of lines."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^%s \d+ ;" % name, line):
            start = index
        elif start is not None and line.startswith("END %s" % name):
            end = index
            break
    if start is None or end is None:
        sys.exit("check_held: FAIL no %s section" % name)
    found = {}
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            sys.exit("check_held: FAIL unparsed line %d in %s: %s" % (index + 1, name, lines[index].rstrip()))
        key = lines[index].split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit("check_held: FAIL entry %s of %s has no end" % (key, name))
        if key in found:
            sys.exit("check_held: FAIL %s appears twice in %s" % (key, name))
        found[key] = tuple(line.strip() for line in lines[first:index + 1])
        index += 1
    return found


def connections(entry):
    text = " ".join(entry)
    text = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    changed = open(args.changed).read().split("\n")
    names = {line.strip() for line in open(args.nets) if line.strip()}
    failures = []

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before = section(base, name)
        after = section(changed, name)
        differing = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
        for key in differing[:10]:
            print("check_held: %s %s differs" % (name, key))
        if differing:
            failures.append("%d entries of %s differ" % (len(differing), name))
        print("check_held: %s: %d entries, %d differ" % (name, len(before), len(differing)))

    before = section(base, "NETS")
    after = section(changed, "NETS")
    held = differing = 0
    for key in sorted(set(before) | set(after)):
        if key in names:
            continue
        if before.get(key) == after.get(key):
            held += 1
        else:
            differing += 1
            if differing <= 10:
                print("check_held: net %s differs and is not a changed net" % key)
    if differing:
        failures.append("%d nets that the change does not name differ" % differing)
    print("check_held: NETS: %d held as they were, %d others differ" % (held, differing))
    for key in sorted(names):
        if key not in after:
            failures.append("changed net %s is missing" % key)
            continue
        pins_before = connections(before[key]) if key in before else []
        pins_after = connections(after[key])
        print("check_held: changed net %s: %d pins before, %d after, %s" % (
            key, len(pins_before), len(pins_after), "routed" if "+ ROUTED" in " ".join(after[key]) else "UNROUTED"))
        if "+ ROUTED" not in " ".join(after[key]):
            failures.append("changed net %s is unrouted" % key)

    for failure in failures:
        print("check_held: FAIL %s" % failure)
    if failures:
        sys.exit(1)
    print("check_held: PASS every cell, block pin, supply and unchanged net is as it was")


if __name__ == "__main__":
    main()
