"""Shapes of the routed nets of a DEF, for the scratch session that holds them.

Metal-only change, between the first and second steps. Reads the regular wiring of every
net in the changed DEF (unrouted.def) but the changed ones and writes each wire segment,
at the width of its net's non-default rule or the layer's and with the DEF's extension at
its ends (half the width unless given), each via and each patch as one line of held.txt,
which route_held.tcl turns into special shapes. It also
reads the base DEF and adds to each kept via of targets.txt the patches that the base
wiring had at that point, or else 23 nm of the M2 wire that left it, so that the via keeps
the M2 area that the layer's minimum asks for.

held.txt:    S <net> <layer> <x1> <y1> <x2> <y2>    or    V <net> <via> <x> <y>
targets.txt: <net> <pin> kept|new <x> <y> [<dx1> <dy1> <dx2> <dy2>]...   or   <net> <pin> pin
"""

import argparse
import re
import sys

# default widths of the routing layers in the kit's technology LEF, in nm
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}

POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)"
SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW) (M\d)( TAPER)? %s %s$" % (POINT, POINT))
VIA = re.compile(r"^(?:\+ ROUTED|NEW) (M\d)(?: TAPER)? %s (\S+)$" % POINT)
PATCH = re.compile(r"^(?:\+ ROUTED|NEW) (M\d)(?: TAPER)? %s RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$" % POINT)


def nets_section(lines):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit("held_shapes: FAIL no NETS section")
    return start, end


def rule_layers(lines):
    """Width and spacing (None where the rule keeps the layer's) of each non-default rule by layer, in nm."""
    rules = {}
    rule = None
    inside = False
    for line in lines:
        text = line.strip()
        if re.match(r"^NONDEFAULTRULES \d+ ;", text):
            inside = True
        elif text.startswith("END NONDEFAULTRULES"):
            break
        elif inside and text.startswith("- "):
            rule = text.split()[1]
            rules[rule] = {}
        elif inside and text.startswith("+ LAYER"):
            match = re.match(r"^\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?$", text)
            if not match or rule is None:
                sys.exit("held_shapes: FAIL unparsed rule line: %s" % text)
            spacing = int(match.group(3)) if match.group(3) else None
            rules[rule][match.group(1)] = (int(match.group(2)), spacing)
    return rules


def rule_widths(lines):
    """Wire width of each non-default rule by layer, in nm."""
    return {rule: {layer: width for layer, (width, spacing) in layers.items()}
            for rule, layers in rule_layers(lines).items()}


def net_rules(lines):
    """The non-default rule of each net that has one."""
    start, end = nets_section(lines)
    rules = {}
    name = None
    for number in range(start + 1, end):
        text = lines[number].strip()
        if text.startswith("- "):
            name = text.split()[1]
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if match and name is not None:
            rules[name] = match.group(1)
    return rules


def wiring(lines):
    """Per net: segments (layer, box), vias (name, x, y) and patches (layer, x, y, box)."""
    rules = rule_widths(lines)
    start, end = nets_section(lines)
    nets = {}
    name = None
    routed = False
    widths = WIDTHS
    for number in range(start + 1, end):
        text = lines[number].strip()
        if text.startswith("- "):
            name = text.split()[1]
            nets[name] = {"segments": [], "vias": [], "patches": []}
            routed = False
            widths = WIDTHS
        if name is None:
            sys.exit("held_shapes: FAIL line %d lies outside a net" % (number + 1))
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if match:
            if match.group(1) not in rules:
                sys.exit("held_shapes: FAIL net %s names an unknown rule %s" % (name, match.group(1)))
            widths = dict(WIDTHS, **rules[match.group(1)])
        if "+ ROUTED" in text:
            routed = True
            text = text[text.index("+ ROUTED"):]
        if not routed:
            continue
        for part in re.split(r"\s+(?=NEW )", text.rstrip(" ;")):
            part = part.strip()
            if not part or part.startswith("+ USE") or part == ";":
                continue
            match = SEGMENT.match(part)
            if match:
                layer, taper, x1, y1, e1, x2, y2, e2 = match.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                half = (WIDTHS[layer] if taper else widths[layer]) // 2
                e1 = half if e1 is None else int(e1)
                e2 = half if e2 is None else int(e2)
                if y1 == y2 and x1 != x2:
                    (xa, ea), (xb, eb) = sorted([(x1, e1), (x2, e2)])
                    box = (xa - ea, y1 - half, xb + eb, y1 + half)
                elif x1 == x2 and y1 != y2:
                    (ya, ea), (yb, eb) = sorted([(y1, e1), (y2, e2)])
                    box = (x1 - half, ya - ea, x1 + half, yb + eb)
                else:
                    sys.exit("held_shapes: FAIL line %d: a segment that is neither horizontal nor vertical: %s"
                             % (number + 1, part))
                nets[name]["segments"].append((layer, box))
                continue
            match = PATCH.match(part)
            if match:
                layer, x, y, ext, dx1, dy1, dx2, dy2 = match.groups()
                if ext is not None or x == "*" or y == "*":
                    sys.exit("held_shapes: FAIL line %d: unparsed patch %s" % (number + 1, part))
                nets[name]["patches"].append((layer, int(x), int(y), (int(dx1), int(dy1), int(dx2), int(dy2))))
                continue
            match = VIA.match(part)
            if match:
                layer, x, y, ext, via = match.groups()
                if ext is not None or x == "*" or y == "*":
                    sys.exit("held_shapes: FAIL line %d: unparsed via %s" % (number + 1, part))
                nets[name]["vias"].append((via, int(x), int(y)))
                continue
            sys.exit("held_shapes: FAIL line %d: unparsed wiring %s" % (number + 1, part))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--base", required=True, help="the base DEF")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--targets", required=True, help="via points of the changed nets")
    parser.add_argument("--held", required=True, help="held shapes, written")
    parser.add_argument("--targets-out", required=True, help="via points with the base patches, written")
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    changed = wiring(open(args.changed).read().split("\n"))
    shapes = 0
    with open(args.held, "w") as held:
        for name, net in changed.items():
            if name in names:
                if net["segments"] or net["vias"] or net["patches"]:
                    sys.exit("held_shapes: FAIL changed net %s still has wiring" % name)
                continue
            for layer, box in net["segments"]:
                held.write("S\t%s\t%s\t%d\t%d\t%d\t%d\n" % ((name, layer) + box))
            for layer, x, y, (dx1, dy1, dx2, dy2) in net["patches"]:
                held.write("S\t%s\t%s\t%d\t%d\t%d\t%d\n" % (name, layer, x + dx1, y + dy1, x + dx2, y + dy2))
            for via, x, y in net["vias"]:
                held.write("V\t%s\t%s\t%d\t%d\n" % (name, via, x, y))
            shapes += len(net["segments"]) + len(net["patches"]) + len(net["vias"])
    print("held_shapes: %d shapes of %d held nets" % (shapes, len(changed) - len(names & set(changed))))

    base = wiring(open(args.base).read().split("\n"))
    kept = with_patches = 0
    with open(args.targets_out, "w") as out:
        for line in open(args.targets):
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 5 and fields[2] == "kept":
                x, y = int(fields[3]), int(fields[4])
                # the base net of this via is the one whose wiring has a VIA12 at the point
                owners = [name for name, net in base.items() if ("VIA12", x, y) in net["vias"]]
                if len(owners) != 1:
                    sys.exit("held_shapes: FAIL kept via at %d %d has %d base nets" % (x, y, len(owners)))
                patches = [box for layer, px, py, box in base[owners[0]]["patches"]
                           if layer == "M2" and (px, py) == (x, y)]
                if not patches:
                    # no patch: the M2 wire that left the via in the base, cut 23 nm from the
                    # via's centre, gives the via's M2 its minimum area on the side that the
                    # base's wire already took
                    for layer, (x1, y1, x2, y2) in base[owners[0]]["segments"]:
                        if layer == "M2" and y1 < y < y2 and x1 <= x <= x2:
                            patches = [(-23, -9, 0, 9)] if x1 < x - 14 else [(0, -9, 23, 9)] if x2 > x + 14 else []
                            if patches:
                                break
                for box in patches:
                    fields.extend(str(value) for value in box)
                kept += 1
                with_patches += bool(patches)
            elif not (len(fields) == 3 and fields[2] == "pin") and not (len(fields) >= 5 and fields[2] == "new"):
                sys.exit("held_shapes: FAIL unparsed target line: %s" % line.rstrip())
            out.write("\t".join(fields) + "\n")
    print("held_shapes: %d kept vias, %d with an M2 patch or wire of the base" % (kept, with_patches))
    check_targets(args.targets_out)


def check_targets(path):
    """Fail where the M2 of two via targets of different nets, enclosure and patch, breaks the layer's spacing.

    The vias stay where the base had them, so two pins side by side that the change puts on different nets can
    leave their enclosures on one track closer than the 31 nm that M2 asks between two line ends. The router
    cannot move them, so the change list must join such pins or pick other ones."""
    boxes = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[2] not in ("kept", "new"):
            continue
        x, y = int(fields[3]), int(fields[4])
        x1, y1, x2, y2 = x - 14, y - 9, x + 14, y + 9
        for index in range(5, len(fields), 4):
            dx1, dy1, dx2, dy2 = (int(value) for value in fields[index:index + 4])
            x1, y1, x2, y2 = min(x1, x + dx1), min(y1, y + dy1), max(x2, x + dx2), max(y2, y + dy2)
        boxes.append((fields[0], fields[1], (x1, y1, x2, y2)))
    conflicts = 0
    for index, (net_a, pin_a, a) in enumerate(boxes):
        for net_b, pin_b, b in boxes[index + 1:]:
            if net_a == net_b:
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < 0 and gap_y < 0:
                reason = "overlap"
            elif gap_y < 0 and gap_x < 31:
                reason = "%d nm apart along the track, under the 31 nm between line ends" % gap_x
            elif gap_x < 0 and gap_y < 18:
                reason = "%d nm apart across the track, under 18 nm" % gap_y
            elif gap_x >= 0 and gap_y >= 0 and gap_x ** 2 + gap_y ** 2 < 18 ** 2:
                reason = "%d and %d nm apart at their corners" % (gap_x, gap_y)
            else:
                continue
            conflicts += 1
            print("held_shapes: the vias of %s (%s) and %s (%s) are %s" % (pin_a, net_a, pin_b, net_b,
                                                                        reason if reason != "overlap" else "overlapping"))
    if conflicts:
        sys.exit("held_shapes: FAIL %d pairs of via targets on different nets too close on M2" % conflicts)


if __name__ == "__main__":
    main()
