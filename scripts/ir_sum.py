#!/usr/bin/env python3
# ===========================================================================
# ir_sum.py : static drop of both levels added against the limit
# ===========================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("reports", nargs="+")
arguments = parser.parse_args()

total = 0.0
failed = False

# Drop of each level
for path in arguments.reports:
    try:
        with open(path) as report_file:
            report = json.load(report_file)
        drop = float(report["figures"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL ir.{path}  no static drop figure: {error}")
        failed = True
        continue
    print(f"     ir.{report['name']:<16} {drop:6.3f} %  ({path})")
    total += drop

# Sum against the limit
if failed:
    print(f"FAIL ir.total            a level's figure is missing")
    sys.exit(1)

verdict = "PASS" if total <= arguments.limit else "FAIL"
print(f"{verdict} ir.total            {total:6.3f} % of the supply, at most {arguments.limit} %")
sys.exit(0 if verdict == "PASS" else 1)
