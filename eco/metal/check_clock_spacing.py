"""Check that the wires of a metal-only change keep the non-default spacing of the clock nets.

Reads a changed DEF and the names of its changed nets. Every shape of a changed net (wire,
via enclosure and patch) is measured against every shape on the same layer of each net
with a non-default rule that sets a spacing there (the clock trunk and the clock tree's
upper levels), and must lie at least that spacing away. Via shapes come from the
technology LEF.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from held_shapes import WIDTHS, lef_vias, net_rules, rule_layers, wiring  # noqa: E402


def shapes(net, vias):
    """Every metal rectangle of a net's wiring, as (layer, box)."""
    found = list(net["segments"])
    for layer, x, y, (dx1, dy1, dx2, dy2) in net["patches"]:
        found.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
    for name, x, y in net["vias"]:
        if name not in vias:
            sys.exit("check_clock_spacing: FAIL via %s is not in the technology LEF" % name)
        for layer, (x1, y1, x2, y2) in vias[name]:
            found.append((layer, (x + x1, y + y1, x + x2, y + y2)))
    return found


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the changed DEF")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--lef", required=True, help="the technology LEF")
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    rules = rule_layers(lines)
    rule_of = net_rules(lines)
    nets = wiring(lines)
    vias = lef_vias(args.lef)
    if not names:
        sys.exit("check_clock_spacing: FAIL no changed nets listed")

    # shapes of the nets with a rule, on the layers where the rule sets a spacing
    guarded = []
    for name, rule in rule_of.items():
        if name in names:
            sys.exit("check_clock_spacing: FAIL changed net %s has the non-default rule %s" % (name, rule))
        for layer, box in shapes(nets[name], vias):
            spacing = rules[rule].get(layer, (WIDTHS.get(layer), None))[1]
            if spacing:
                guarded.append((layer, box, spacing, name))
    if not guarded:
        sys.exit("check_clock_spacing: FAIL no net with a non-default spacing in %s" % args.def_file)

    failures = 0
    closest = None
    measured = 0
    for name in names:
        if name not in nets:
            sys.exit("check_clock_spacing: FAIL changed net %s is not in %s" % (name, args.def_file))
        for layer, box in shapes(nets[name], vias):
            for clock_layer, clock_box, spacing, clock in guarded:
                if clock_layer != layer:
                    continue
                measured += 1
                gap = distance(box, clock_box)
                if closest is None or gap - spacing < closest[0]:
                    closest = (gap - spacing, name, clock, layer, gap, spacing)
                if gap < spacing:
                    failures += 1
                    if failures <= 10:
                        print("check_clock_spacing: %s on %s at %s is %.1f nm from %s, under its %d nm"
                              % (name, layer, box, gap, clock, spacing))
    print("check_clock_spacing: %d changed nets against %d shapes of %d nets with a non-default spacing"
          % (len(names), len(guarded), len(rule_of)))
    if closest:
        print("check_clock_spacing: closest %s to %s on %s, %.1f nm against %d" % closest[1:])
    else:
        print("check_clock_spacing: no changed wire shares a layer with a guarded shape")
    if failures:
        print("check_clock_spacing: FAIL %d shapes closer than the non-default spacing" % failures)
        sys.exit(1)
    print("check_clock_spacing: PASS every changed wire keeps the clock nets' spacing (%d pairs measured)" % measured)


if __name__ == "__main__":
    main()
