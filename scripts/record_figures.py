#!/usr/bin/env python3
# ============================================================================
# record_figures.py : sign-off figures of one level into the run record
# ============================================================================
"""Sets the values of one level's rows of runs/signoff.csv, the main
figures that the record check holds later runs to, from a sign-off report
(report.json). Fails on a missing report, a report without figures, a level
without rows or a recorded figure that the report lacks."""

import csv
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: record_figures.py REPORT.json runs/signoff.csv")
    report_path, table_path = sys.argv[1:]
    with open(report_path) as handle:
        report = json.load(handle)
    level = report.get("name")
    figures = report.get("figures")
    if not level or not isinstance(figures, dict) or not figures:
        sys.exit(f"record_figures: no level or no figures in {report_path}")

    with open(table_path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"record_figures: {table_path} lacks its header")

    kept = []
    updated = 0
    for row in rows[1:]:
        if row[0] == level:
            value = figures.get(row[1])
            if not isinstance(value, (int, float)):
                sys.exit(f"record_figures: the report has no number for {row[1]}")
            row = [level, row[1], f"{value:.6g}"]
            updated += 1
        kept.append(row)
    if not updated:
        sys.exit(f"record_figures: {table_path} has no rows of {level}")

    with open(table_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(kept)
    print(f"record_figures: {updated} figures of {level} recorded")


if __name__ == "__main__":
    main()
