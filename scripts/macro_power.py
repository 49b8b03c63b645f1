#!/usr/bin/env python3
"""Power of the whole macro at one corner, from the power reports of both levels."""

import argparse
import json
import pathlib
import re
import sys


def fail(reason):
    print(f"macro_power: FAIL ({reason})")
    sys.exit(1)


def power_figures(folder, names):
    report = pathlib.Path(folder) / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        fail(f"{report} cannot be read: {error}")
    check = data.get("checks", {}).get("power")
    if check is None:
        fail(f"{report} has no power check")
    if check.get("status") != "pass":
        fail(f"the power check in {report} did not pass ({check.get('status')})")
    figures = data.get("figures", {})
    values = {}
    for name in names:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(f"{report} has no figure {name}")
        values[name] = float(value)
    return data, values


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tile", required=True, help="sign-off folder of the tile's power run")
parser.add_argument("--top", required=True, help="sign-off folder of the top's power run")
parser.add_argument("--corner", required=True, help="power corner that both runs were given")
parser.add_argument("--tiles", type=int, default=16)
arguments = parser.parse_args()

# The top's run counts each tile with the tile's own sign-off figure, whatever
# its corner, so the tiles are taken out and put back at the corner asked for.
names = ["power_mw", "clock_power_mw", "leakage_power_mw"]
tile_data, tile = power_figures(arguments.tile, names)
top_data, top = power_figures(arguments.top, names + ["macro_power_mw"])
# The check names its corner in the text of its item "total".
for data, folder in ((tile_data, arguments.tile), (top_data, arguments.top)):
    totals = [item.get("text", "") for item in data["checks"]["power"].get("items", []) if item.get("name") == "total"]
    corners = [match.group(1) for text in totals for match in [re.search(r"\bcorner (\S+)$", text)] if match]
    if len(corners) != 1:
        fail(f"{folder} names no single corner in its power total")
    if corners[0] != arguments.corner:
        fail(f"{folder} is at {corners[0]}, not {arguments.corner}")

own = {name: top[name] for name in names}
own["power_mw"] = top["power_mw"] - top["macro_power_mw"]
if own["power_mw"] <= 0:
    fail(f"the top's own power ({own['power_mw']:.3f} mW) is not positive")
macro = {name: own[name] + arguments.tiles * tile[name] for name in names}

rows = [("mlsd_tile, each", tile), ("mlsd_top, own cells", own), (f"macro, {arguments.tiles} tiles and top", macro)]
print(f"Power at {arguments.corner} (mW)")
print(f"{'level':<28} {'total':>9} {'clock':>9} {'share':>7} {'leakage':>9}")
for label, values in rows:
    share = 100.0 * values["clock_power_mw"] / values["power_mw"]
    print(f"{label:<28} {values['power_mw']:9.3f} {values['clock_power_mw']:9.3f} {share:6.1f}% {values['leakage_power_mw']:9.3f}")
print(f"macro_power: PASS, {macro['power_mw']:.1f} mW at {arguments.corner}")
