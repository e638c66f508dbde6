#!/usr/bin/env python3
# ============================================================================
# tmc_top_bumps.py : bump feed points of the top's supply nets
# ============================================================================
"""Writes the [power] sources of signoff/tmc_top.toml.

VDD and VSS bumps alternate on a 25 um checkerboard, so that each rail has
its bumps 50 um apart in rows and columns. Each bump is a 16 um pad on M9.
With a layout (--def), every bump is fed at points on the M9 straps of its
own net that lie under its pad; without one, at the pad's centre.
"""

import argparse
import re
import sys
from pathlib import Path

DIE_WIDTH_UM = 490.0
DIE_HEIGHT_UM = 306.0

LAYER = "M9"
STEP_UM = 25.0
PAD_UM = 16.0
POINT_SPACING_UM = 5.0
NETS = ("VDD", "VSS")

CONFIG = Path(__file__).with_name("tmc_top.toml")
BEGIN = "# ---- generated bump list: begin"
END = "# ---- generated bump list: end"


def bumps(width, height):
    """{net: [(x, y)]}, centred on the die with every pad inside it."""
    columns = int((width - PAD_UM) // STEP_UM) + 1
    rows = int((height - PAD_UM) // STEP_UM) + 1
    left = (width - STEP_UM * (columns - 1)) / 2
    bottom = (height - STEP_UM * (rows - 1)) / 2
    found = {net: [] for net in NETS}
    for row in range(rows):
        for column in range(columns):
            net = NETS[(row + column) % 2]
            found[net].append((left + STEP_UM * column, bottom + STEP_UM * row))
    return found


def straps(def_path):
    """Die size in um and {net: [(x, y_low, y_high)]} of the M9 stripes."""
    text = def_path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit(f"{def_path} has no special nets")
    found = {net: [] for net in NETS}
    for block in special[0].split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or name[1] not in NETS:
            continue
        for x1, y1, x2, y2 in re.findall(
                rf"(?:ROUTED|NEW)\s+{LAYER}\s+\d+\s+(?:\+\s+\w+\s+\w+\s+)*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 == x2:
                low, high = sorted((float(y1), float(y2)))
                found[name[1]].append((float(x1) / units, low / units, high / units))
    return (die[2] - die[0], die[3] - die[1]), found


def points(centre, stripes):
    """Feed points on the stripes under one pad."""
    half = PAD_UM / 2
    x, y = centre
    found = []
    for stripe_x, low, high in stripes:
        if abs(stripe_x - x) > half:
            continue
        for offset in (-POINT_SPACING_UM, 0.0, POINT_SPACING_UM):
            if low <= y + offset <= high:
                found.append((stripe_x, y + offset))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", type=Path, help="final layout, whose die and M9 straps are used")
    parser.add_argument("--width", type=float, default=DIE_WIDTH_UM, help="die width in um, without a layout")
    parser.add_argument("--height", type=float, default=DIE_HEIGHT_UM, help="die height in um, without a layout")
    arguments = parser.parse_args()

    width, height, stripes = arguments.width, arguments.height, None
    if arguments.layout:
        (width, height), stripes = straps(arguments.layout)
    lines = [BEGIN,
             f"# Written by signoff/tmc_top_bumps.py for a {width:g} x {height:g} um die"
             + (f" and the M9 straps of {arguments.layout}." if stripes else ", at the pad centres."),
             "# Rerun it when the die or the power grid changes, rather than editing the list.",
             "[power]"]
    for net, places in bumps(width, height).items():
        lines.append(f"sources.{net} = [")
        unfed = 0
        for centre in places:
            feeds = points(centre, stripes[net]) if stripes is not None else [centre]
            if not feeds:
                unfed += 1
                continue
            lines.append("  " + ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in feeds) + ",")
        lines.append("]")
        if unfed:
            print(f"{net}: {unfed} of {len(places)} bumps have no {LAYER} strap of their net under the pad", file=sys.stderr)
    lines.append(END)

    text = CONFIG.read_text()
    start, stop = text.find(BEGIN), text.find(END)
    if start < 0 or stop < 0:
        sys.exit(f"{CONFIG} has no generated bump list to replace")
    CONFIG.write_text(text[:start] + "\n".join(lines) + text[stop + len(END):])


if __name__ == "__main__":
    main()
