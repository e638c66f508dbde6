#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of tile and top added per rail
# ============================================================================
"""Usage: ir_sum.py TILE_REPORT TOP_REPORT [LIMIT_PCT]

Reads the sign-off reports (report.json) of the lane tile and of the top,
takes the worst static drop of each rail from their IR checks, and adds the
two levels' drops for each rail. A tile pin sees the top's drop at its feed
and the tile's own drop behind it, so the sum bounds the drop at any cell.
Fails when a report, its IR check or a rail is missing, or when a sum
exceeds the limit (3% by default).
"""

import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) % ")


def rail_drops(path: str) -> dict:
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path}: no IR check in the report")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: IR check status is {check.get('status')}")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: cannot read the drop in '{item.get('text')}'")
        drops[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop reported for {', '.join(missing)}")
    return drops


def main() -> int:
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 3.0
    try:
        tile = rail_drops(sys.argv[1])
        top = rail_drops(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"ir_sum: FAIL {error}")
        return 1

    failed = 0
    print(f"{'rail':<6}{'tile %':>10}{'top %':>10}{'sum %':>10}{'limit %':>10}")
    for rail in RAILS:
        total = tile[rail] + top[rail]
        verdict = "PASS" if total <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{rail:<6}{tile[rail]:>10.3f}{top[rail]:>10.3f}{total:>10.3f}{limit:>10.1f}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
