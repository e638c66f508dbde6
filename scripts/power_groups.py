#!/usr/bin/env python3
# ============================================================================
# power_groups.py : a level's sign-off power by group
# ============================================================================
"""Usage: scripts/power_groups.py INSTANCES.tsv

Sums the per-instance power table of a sign-off run (instance, cell,
internal, switching, leakage and total power in W) into the clock network,
registers, logic, SRAMs and tiles, in mW. Fails on a missing column or an
unparsed line."""

import re
import sys

GROUPS = ("clock network", "registers", "logic", "SRAMs", "tiles")


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "tmc_tile":
        return "tiles"
    if cell.startswith("ICG") or re.match(r"(clk|clkbuf|clkload|sram_clock)_?", instance) \
            or "_delay_" in instance:
        return "clock network"
    if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.splitlines()[0])
    sums = {name: [0.0, 0.0, 0.0, 0.0] for name in GROUPS}
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            sys.exit(f"power_groups: columns {header}, expected {wanted}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_groups: unparsed line {number}: {line.strip()[:60]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"power_groups: unparsed line {number}: {line.strip()[:60]}")
            group = sums[group_of(fields[0], fields[1])]
            for index, value in enumerate(values):
                group[index] += value
    total = sum(group[3] for group in sums.values())
    print(f"{'group':16s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}   mW")
    for name in GROUPS:
        internal, switching, leakage, power = (1e3 * value for value in sums[name])
        print(f"{name:16s} {internal:9.2f} {switching:9.2f} {leakage:9.2f} {power:9.2f}")
    print(f"{'all':16s} {'':9s} {'':9s} {'':9s} {1e3 * total:9.2f}")


main()
