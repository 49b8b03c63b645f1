#!/usr/bin/env python3
"""Plain names for a netlist, its SDF and its SPEF, for a simulator that reads no escaped names in an SDF."""

import re
import sys


def plain(name):
    return name.replace(".", "_D_").replace("[", "_L_").replace("]", "_R_").replace("$", "_S_").replace("\\", "")


def verilog(text):
    return re.sub(r"\\(\S+)(\s)", lambda match: plain(match.group(1)) + match.group(2), text)


def escaped(text):
    # an identifier with at least one escaped character, as SDF and SPEF write them
    return re.sub(r"(?:[A-Za-z0-9_]|\\.)*\\.(?:[A-Za-z0-9_]|\\.)*",
                  lambda match: plain(re.sub(r"\\(.)", r"\1", match.group(0))), text)


kind, source, target = sys.argv[1:4]
with open(source) as stream:
    text = stream.read()
converted = verilog(text) if kind == "verilog" else escaped(text)
with open(target, "w") as stream:
    stream.write(converted)
print(f"glitch_names: {kind} {source} -> {target}")
