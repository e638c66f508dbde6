#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold-voltage share of a level's standard cells
# ============================================================================
"""Usage: vt_share.py DEF [LIMIT_PCT]

Counts the placed standard cells of a DEF by threshold-voltage flavour (the
ASAP7 master suffix _R, _L or _SL) and fails when the SLVT share exceeds the
limit (32% by default). Fill, tap and end cells are left out, as are macros.
"""

import re
import sys
from collections import Counter

SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)", re.IGNORECASE)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main() -> int:
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 32.0

    counts: Counter = Counter()
    unknown = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            master = line.split()[2]
            if SKIP.match(master):
                continue
            match = FLAVOUR.search(master)
            if match:
                counts[match.group(1)] += 1
            elif "_ASAP7_" in master:
                unknown += 1

    total = sum(counts.values())
    if not inside or total == 0:
        print(f"vt_share: no standard cells found in {path}")
        return 2
    if unknown:
        print(f"vt_share: {unknown} ASAP7 cells of no known flavour in {path}")
        return 2
    share = {flavour: 100.0 * counts[flavour] / total for flavour in ("R", "L", "SL")}
    print(f"vt_share: {total} cells, RVT {share['R']:.1f}%, LVT {share['L']:.1f}%, SLVT {share['SL']:.1f}%")
    if share["SL"] > limit:
        print(f"vt_share: FAIL, SLVT {share['SL']:.1f}% is above {limit:.0f}%")
        return 1
    print(f"vt_share: PASS, SLVT at most {limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
