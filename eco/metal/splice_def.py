"""Splice the wiring of the changed nets from the scratch session's DEF into the changed DEF.

Metal-only change, third step. The changed DEF (unrouted.def) holds every net of the
changed tile with the base wiring, the changed nets without wires. The scratch DEF
(routed_scratch.def) holds the changed nets routed on M2 and up to block pins that stand
for their V1 vias. Each changed net takes its pins from the changed DEF, its wiring from
the scratch DEF and a VIA12, with its M2 patches, at each kept or new via point
(targets_patched.txt); every other line
stays as it was.
"""

import argparse
import re
import sys


def sections(lines, section):
    """Start and end line index of a DEF section."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^%s \d+ ;" % section, line):
            start = index
        elif start is not None and line.startswith("END %s" % section):
            end = index
            break
    if start is None or end is None:
        sys.exit("splice_def: FAIL no %s section" % section)
    return start, end


def entries(lines, start, end):
    """Entries of a DEF section by name: (first line, last line) of each."""
    found = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            sys.exit("splice_def: FAIL unparsed line %d: %s" % (index + 1, line.rstrip()))
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit("splice_def: FAIL entry %s has no end" % name)
        found[name] = (first, index)
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--targets", required=True, help="via points of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = open(args.changed).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("splice_def: FAIL no changed nets listed")

    net_start, net_end = sections(changed, "NETS")
    changed_nets = entries(changed, net_start, net_end)
    routed_start, routed_end = sections(routed, "NETS")
    routed_nets = entries(routed, routed_start, routed_end)

    vias = {name: [] for name in names}
    for line in open(args.targets):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 3 and fields[2] == "pin":
            continue
        if len(fields) < 5 or (len(fields) - 5) % 4 or fields[2] not in ("kept", "new"):
            sys.exit("splice_def: FAIL unparsed target line: %s" % line.rstrip())
        if fields[0] not in vias:
            sys.exit("splice_def: FAIL target of %s, which is not a changed net" % fields[0])
        x, y = int(fields[3]), int(fields[4])
        vias[fields[0]].append("      NEW M1 ( %d %d ) VIA12" % (x, y))
        for index in range(5, len(fields), 4):
            vias[fields[0]].append("      NEW M2 ( %d %d ) RECT ( %d %d %d %d )"
                                   % ((x, y) + tuple(int(value) for value in fields[index:index + 4])))

    replacement = {}
    for name in names:
        if name not in changed_nets:
            sys.exit("splice_def: FAIL net %s is not in %s" % (name, args.changed))
        if name not in routed_nets:
            sys.exit("splice_def: FAIL net %s is not in %s" % (name, args.routed))
        first, last = changed_nets[name]
        header = changed[first:last + 1]
        if any("+ ROUTED" in line for line in header):
            sys.exit("splice_def: FAIL net %s still has wiring in %s" % (name, args.changed))
        first, last = routed_nets[name]
        routed_entry = routed[first:last + 1]
        starts = [index for index, line in enumerate(routed_entry) if line.lstrip().startswith("+ ROUTED")]
        if len(starts) != 1:
            sys.exit("splice_def: FAIL net %s is not routed in %s" % (name, args.routed))
        wiring = routed_entry[starts[0]:]
        if not header[-1].rstrip().endswith(" ;") or not wiring[-1].rstrip().endswith(" ;"):
            sys.exit("splice_def: FAIL net %s has an entry of an unknown form" % name)
        header[-1] = header[-1].rstrip()[:-2]
        wiring[-1] = wiring[-1].rstrip()[:-2]
        replacement[name] = header + wiring + vias[name]
        replacement[name][-1] += " ;"

    # via definitions that the changed nets use and the changed DEF lacks
    via_start, via_end = sections(changed, "VIAS")
    changed_vias = entries(changed, via_start, via_end)
    routed_via_start, routed_via_end = sections(routed, "VIAS")
    routed_vias = entries(routed, routed_via_start, routed_via_end)
    new_vias = []
    for name, (first, last) in routed_vias.items():
        if name in changed_vias:
            if changed[changed_vias[name][0]:changed_vias[name][1] + 1] != routed[first:last + 1]:
                sys.exit("splice_def: FAIL via %s differs between the two DEFs" % name)
        elif any(re.search(r"\s%s(\s|$)" % re.escape(name), line) for text in replacement.values() for line in text):
            new_vias.extend(routed[first:last + 1])

    out = []
    for index, line in enumerate(changed):
        if index == via_start and new_vias:
            out.append("VIAS %d ;" % (len(changed_vias) + sum(1 for v in new_vias if v.lstrip().startswith("- "))))
            continue
        if index == via_end and new_vias:
            out.extend(new_vias)
        out.append(line)
    # The via section comes before the nets, so the net entries are looked up again.
    net_start, net_end = sections(out, "NETS")
    out_nets = entries(out, net_start, net_end)
    spans = sorted(((out_nets[name][0], out_nets[name][1], name) for name in names), reverse=True)
    for first, last, name in spans:
        out[first:last + 1] = replacement[name]
    open(args.out, "w").write("\n".join(out))
    print("splice_def: %d nets spliced, %d via definitions added" % (len(names), len(new_vias) and
                                                                     sum(1 for v in new_vias if v.lstrip().startswith("- "))))


if __name__ == "__main__":
    main()
