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

# M2 enclosures of the kit's vias that have one (technology LEF), about the via's centre, in nm
VIA_M2 = {"VIA12": (-14, -9, 14, 9), "VIA23": (-14, -9, 14, 9)}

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


def lef_vias(path):
    """Metal rectangles of each via of a technology LEF, in nm about the via's origin."""
    vias = {}
    name = layer = None
    for line in open(path):
        text = line.strip()
        match = re.match(r"^VIA (\S+)", text)
        if match:
            name = match.group(1)
            vias[name] = []
            continue
        if name is None:
            continue
        if text.startswith("END %s" % name):
            name = None
            continue
        match = re.match(r"^LAYER (\S+) ;", text)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^RECT (\S+) (\S+) (\S+) (\S+) ;", text)
        if match and layer and layer.startswith("M"):
            vias[name].append((layer, tuple(round(float(value) * 1000) for value in match.groups())))
    return vias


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
    parser.add_argument("--m2-pins", required=True, help="M2 pins near the targets, from connect.tcl")
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    changed = wiring(open(args.changed).read().split("\n"))
    shapes = 0
    held_m2 = []
    with open(args.held, "w") as held:
        for name, net in changed.items():
            if name in names:
                if net["segments"] or net["vias"] or net["patches"]:
                    sys.exit("held_shapes: FAIL changed net %s still has wiring" % name)
                continue
            for layer, box in net["segments"]:
                held.write("S\t%s\t%s\t%d\t%d\t%d\t%d\n" % ((name, layer) + box))
                if layer == "M2":
                    held_m2.append((name, box))
            for layer, x, y, (dx1, dy1, dx2, dy2) in net["patches"]:
                held.write("S\t%s\t%s\t%d\t%d\t%d\t%d\n" % (name, layer, x + dx1, y + dy1, x + dx2, y + dy2))
                if layer == "M2":
                    held_m2.append((name, (x + dx1, y + dy1, x + dx2, y + dy2)))
            for via, x, y in net["vias"]:
                held.write("V\t%s\t%s\t%d\t%d\n" % (name, via, x, y))
                if via in VIA_M2:
                    held_m2.append((name, tuple(a + b for a, b in zip((x, y, x, y), VIA_M2[via]))))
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
    for line in open(args.m2_pins):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit("held_shapes: FAIL unparsed M2 pin line: %s" % line.rstrip())
        held_m2.append((fields[0], tuple(int(value) for value in fields[1:])))
    place_patches(args.targets_out, held_m2)


def m2_conflict(a, b):
    """Why two M2 boxes of different nets break the layer's rules, or None."""
    gap_x = max(b[0] - a[2], a[0] - b[2])
    gap_y = max(b[1] - a[3], a[1] - b[3])
    if gap_x < 0 and gap_y < 0:
        return "overlapping"
    if gap_y < 0 and gap_x < 31:
        return "%d nm apart along the track, under the 31 nm between line ends" % gap_x
    if gap_x < 0 and gap_y < 18:
        return "%d nm apart across the track, under 18 nm" % gap_y
    if gap_x >= 0 and gap_y >= 0 and gap_x ** 2 + gap_y ** 2 < 20 ** 2:
        return "%d and %d nm apart at their corners, under the 20 nm of convex corners" % (gap_x, gap_y)
    # end-of-line keep-out of the target's two ends (LEF58_EOLKEEPOUT on M2: 31 nm ahead, 12.5 nm aside)
    for x in (b[0], b[2]):
        for y in (b[1], b[3]):
            ahead = (a[2] < x < a[2] + 31) or (a[0] - 31 < x < a[0])
            if ahead and a[1] - 12.5 < y < a[3] + 12.5:
                return "a corner at %d %d in the keep-out ahead of a line end" % (x, y)
    return None


def place_patches(path, held_m2):
    """Give each via target an M2 patch side that keeps the layer's spacing to every other net's M2.

    A kept via's patch first takes the side of the base's wire and a new via's the side that connect.tcl chose.
    Where that patch, or the enclosure itself, comes too near a held wire, a cell's M2 pin or another target of a
    different net, the other side is tried, and then longer patches of 37 and 50 nm, which can reach under a
    held wire so that its corner faces an edge. The vias stay where they are, so where no patch is clean the
    change list must join such pins or pick other ones. The targets file is rewritten with the patches taken."""
    lines = [line.rstrip("\n").split("\t") for line in open(path)]
    targets = []
    for index, fields in enumerate(lines):
        if fields[2] not in ("kept", "new"):
            continue
        if len(fields) not in (5, 9):
            sys.exit("held_shapes: FAIL target with more than one patch: %s" % "\t".join(fields))
        x, y = int(fields[3]), int(fields[4])
        first = tuple(int(value) for value in fields[5:9]) if len(fields) == 9 else (-23, -9, 0, 9)
        left = first[0] < 0
        sides = [first]
        for length in (23, 37, 50):
            for to_left in (left, not left):
                side = (-length, -9, 0, 9) if to_left else (0, -9, length, 9)
                if side not in sides:
                    sides.append(side)
        targets.append({"index": index, "net": fields[0], "pin": fields[1], "x": x, "y": y, "sides": sides})

    def box(target, side):
        x, y = target["x"], target["y"]
        return (min(x - 14, x + side[0]), y - 9, max(x + 14, x + side[2]), y + 9)

    near = {id(target): [(net, shape) for net, shape in held_m2 if net != target["net"]
                         and shape[0] < target["x"] + 100 and shape[2] > target["x"] - 100
                         and shape[1] < target["y"] + 100 and shape[3] > target["y"] - 100] for target in targets}
    chosen = {}
    failures = 0
    for target in targets:
        reasons = []
        for side in target["sides"]:
            mine = box(target, side)
            reason = None
            for net, shape in near[id(target)]:
                reason = m2_conflict(mine, shape)
                if reason:
                    reason = "%s of %s" % (reason, net)
                    break
            if not reason:
                for other in targets:
                    if other["net"] == target["net"]:
                        continue
                    other_box = box(other, chosen.get(id(other), other["sides"][0]))
                    reason = m2_conflict(mine, other_box)
                    if reason:
                        reason = "%s of the target %s" % (reason, other["pin"])
                        break
            if not reason:
                chosen[id(target)] = side
                break
            reasons.append(reason)
        if id(target) not in chosen:
            failures += 1
            print("held_shapes: the via of %s (%s) has no clean patch: %s" % (target["pin"], target["net"],
                                                                             "; ".join(reasons)))
            chosen[id(target)] = target["sides"][0]
        elif chosen[id(target)] != target["sides"][0]:
            print("held_shapes: the via of %s takes its patch on the other side (%s)" % (target["pin"], reasons[0]))
    for index, target in enumerate(targets):
        for other in targets[index + 1:]:
            if other["net"] == target["net"]:
                continue
            reason = m2_conflict(box(target, chosen[id(target)]), box(other, chosen[id(other)]))
            if reason:
                failures += 1
                print("held_shapes: the vias of %s (%s) and %s (%s) are %s" % (target["pin"], target["net"],
                                                                          other["pin"], other["net"], reason))
    if failures:
        sys.exit("held_shapes: FAIL %d via targets break the M2 spacing" % failures)
    for target in targets:
        fields = lines[target["index"]][:5] + [str(value) for value in chosen[id(target)]]
        lines[target["index"]] = fields
    with open(path, "w") as out:
        for fields in lines:
            out.write("\t".join(fields) + "\n")


if __name__ == "__main__":
    main()
