#!/usr/bin/env python3
# ============================================================================
# area_report.py : synthesized cell area by class and by unit
# ============================================================================
"""Usage: scripts/area_report.py NETLIST MODULE

Reads a flat synthesized netlist and the ASAP7 cell outlines, and prints the
cell area by class (flip-flops, clock gates, enable-hold cells, arithmetic,
buffers and inverters, other logic) and by unit (the instance's u_ prefix;
logic counts to the unit of the registers it feeds). An enable-hold cell is
the cell before a flip-flop's data pin that takes the flip-flop's own output
back, directly or through an inverter. Fails on a cell without an outline."""

import collections
import glob
import os
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN")


def outlines():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    area = {}
    for lef in glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")):
        macro = None
        for line in open(lef):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                area[macro] = float(match.group(1)) * float(match.group(2))
                macro = None
    if not area:
        sys.exit(f"area_report: no cell outlines under {platform}")
    return area


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.splitlines()[0])
    text = open(sys.argv[1]).read()
    start = text.find(f"module {sys.argv[2]}")
    if start < 0:
        sys.exit(f"area_report: no module {sys.argv[2]} in {sys.argv[1]}")
    body = text[start:text.index("endmodule", start)]
    area = outlines()

    cells = []
    for match in re.finditer(r"\n\s+(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", body, re.S):
        kind, name, pins = match.groups()
        if kind in ("wire", "input", "output", "assign"):
            continue
        if kind not in area:
            sys.exit(f"area_report: no outline for {kind}")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells.append((kind, name.lstrip("\\"), pins))

    driver = {}
    loads = collections.defaultdict(list)
    inverted = {}
    for kind, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (kind, name, pins)
            else:
                loads[net].append((kind, name))
        if kind.startswith("INV"):
            inverted[pins["Y"]] = pins["A"]

    # Enable-hold cells
    holding = set()
    for kind, name, pins in cells:
        if not kind.startswith(("DFF", "SDF")) or pins.get("D") not in driver:
            continue
        output = pins.get("QN") or pins.get("Q")
        source_kind, source, source_pins = driver[pins["D"]]
        inputs = [net for pin, net in source_pins.items() if pin not in OUTPUTS]
        if output in set(inputs) | {inverted.get(net) for net in inputs}:
            holding.add(source)

    def unit(name):
        match = re.match(r"(u_\w+)", name)
        return match.group(1) if match else "(no unit)"

    # Logic by the unit of the registers it feeds
    by_name = {name: (kind, pins) for kind, name, pins in cells}
    fed = {}

    def units_fed(name):
        if name in fed:
            return fed[name]
        kind, pins = by_name[name]
        if kind.startswith(SEQUENTIAL):
            return collections.Counter({unit(name): 1})
        fed[name] = collections.Counter()
        found = collections.Counter()
        for pin, net in pins.items():
            if pin in OUTPUTS:
                for _, load in loads.get(net, []):
                    found.update(units_fed(load))
        fed[name] = found
        return found

    sys.setrecursionlimit(200000)
    classes = collections.Counter()
    counts = collections.Counter()
    units = collections.Counter()
    for kind, name, pins in cells:
        base = kind.split("_ASAP7")[0]
        if base.startswith(("DFF", "SDF")):
            group = "flip-flops"
        elif base.startswith("ICG"):
            group = "clock gates"
        elif name in holding:
            group = "enable-hold cells"
        elif base.startswith(("FA", "HA", "MAJ", "XOR", "XNOR")):
            group = "arithmetic and parity"
        elif base.startswith(("BUF", "INV", "HB")):
            group = "buffers and inverters"
        else:
            group = "other logic"
        classes[group] += area[kind]
        counts[group] += 1
        if kind.startswith(SEQUENTIAL):
            owner = unit(name)
        else:
            owner = units_fed(name).most_common(1)
            owner = owner[0][0] if owner else "(no load)"
        units[owner] += area[kind]

    total = sum(classes.values())
    print(f"{sys.argv[2]}: {len(cells)} cells, {total:.1f} um2")
    print(f"{'class':24s} {'cells':>7s} {'um2':>8s} {'share':>6s}")
    for group, value in classes.most_common():
        print(f"{group:24s} {counts[group]:7d} {value:8.1f} {100 * value / total:5.1f}%")
    print(f"{'unit':24s} {'':7s} {'um2':>8s} {'share':>6s}")
    for owner, value in units.most_common():
        print(f"{owner:24s} {'':7s} {value:8.1f} {100 * value / total:5.1f}%")


main()
