#!/usr/bin/env python3
# ===========================================================================
# fail_one_hold.py : copy of an arrival table with one hold miss
# ===========================================================================

import csv
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    rows = list(csv.DictReader(handle))
hold = [row for row in rows if row["kind"] == "hold"]
if not hold:
    sys.exit(f"error: {source} has no hold rows")
worst = min(hold, key=lambda row: float(row["late_ps"]))
worst["early_ps"] = worst["late_ps"] = "-1.00"
with open(target, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"hold at {worst['name']} set to -1.00 ps")
