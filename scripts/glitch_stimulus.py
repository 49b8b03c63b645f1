#!/usr/bin/env python3
"""Inputs of one tile at every rising clock edge of a workload VCD, one binary line per cycle."""

import argparse
import sys

PORTS = [("rst_n", 1), ("bc_valid", 1), ("bc_data", 96), ("bc_new_block", 5), ("bc_new_pos", 3), ("bc_ovl", 1),
         ("bc_ovl_block", 5), ("tbl_we", 1), ("tbl_addr", 7), ("tbl_data", 9), ("tile_id", 4), ("scan_en", 1),
         ("test_mode", 1), ("scan_in", 4)]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("vcd")
parser.add_argument("scope", help="the tile instance, as dotted VCD scopes")
parser.add_argument("out")
arguments = parser.parse_args()

ids = {}
clock = None
stack = []
with open(arguments.vcd) as vcd:
    for line in vcd:
        if line.startswith("$enddefinitions"):
            break
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            stack.append(fields[2])
        elif fields[0] == "$upscope":
            stack.pop()
        elif fields[0] == "$var" and ".".join(stack) == arguments.scope:
            ids.setdefault(fields[3], []).append(fields[4])
            if fields[4] == "clk":
                clock = fields[3]
    names = {name for group in ids.values() for name in group}
    missing = [name for name, _ in PORTS if name not in names]
    if clock is None or missing:
        sys.exit(f"glitch_stimulus: FAIL, scope {arguments.scope} lacks clk or {missing}")
    widths = dict(PORTS)
    values = {name: "x" * widths[name] for name, _ in PORTS}
    lines = []
    clock_level = "0"
    edge = False
    for line in vcd:
        if line[0] == "#":
            if edge:
                lines.append("".join(values[name] for name, _ in PORTS))
            edge = False
            continue
        if line[0] in "bB":
            value, code = line[1:].split()
        else:
            value, code = line[0], line[1:].strip()
        if code == clock:
            if value == "1" and clock_level == "0":
                edge = True
            clock_level = value
        for name in ids.get(code, []):
            if name in widths:
                values[name] = value.rjust(widths[name], "0")[-widths[name]:]
    if edge:
        lines.append("".join(values[name] for name, _ in PORTS))

unknown = sum("x" in line or "z" in line for line in lines)
with open(arguments.out, "w") as out:
    out.write("\n".join(line.replace("x", "0").replace("z", "0") for line in lines) + "\n")
print(f"glitch_stimulus: {len(lines)} cycles, {unknown} with unknown inputs set to 0, {sum(w for _, w in PORTS)} bits")
