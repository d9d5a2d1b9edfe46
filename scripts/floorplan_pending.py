#!/usr/bin/env python3
# ===========================================================================
# floorplan_pending.py : a floorplan check's failures against signoff/pending
# ===========================================================================
"""Judge a level's floorplan check log against the open items.

    floorplan_pending.py --log CHECK_LOG --row ROW_PREFIX --pending FILE

The log is scripts/check_floorplan.tcl's. Each FAIL line names an item
(utilization.start, say); the item is open, not failed, where the pending
file has a row named ROW_PREFIX followed by the item's first word
(floorplan.top.utilization, dawlish_top_fast.floorplan.utilization). The
verdict passes when the log has its closing line and every failure is such
a row; it fails on any other failure, on a log without verdicts, and on a
row whose item passes in the log, since that row is stale.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--log", required=True)
    parser.add_argument("--row", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
        rows = [line.split()[0] for line in open(args.pending)
                if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"FAIL floorplan_pending {error}")
        return 1

    verdicts = {}
    closing = None
    for line in lines:
        match = re.match(r"^(PASS|FAIL) (\S+)\s", line + " ")
        if not match:
            continue
        if re.match(r"^(PASS|FAIL) \d+ checks of ", line) or re.match(r"^PASS every check of ", line):
            closing = line
            continue
        verdicts[match.group(2)] = match.group(1)
    if not verdicts or closing is None:
        print(f"FAIL floorplan_pending {args.log} has no verdicts or no closing line")
        return 1

    status = 0
    for item, verdict in sorted(verdicts.items()):
        row = f"{args.row}{item.split('.')[0]}"
        if verdict == "FAIL" and row in rows:
            print(f"OPEN {item:24s} failed, open in signoff/pending as {row}")
        elif verdict == "FAIL":
            print(f"FAIL {item:24s} failed, and signoff/pending has no row {row}")
            status = 1
    for row in rows:
        if not row.startswith(args.row):
            continue
        word = row[len(args.row):]
        items = [item for item in verdicts if item.split(".")[0] == word]
        if not items:
            print(f"FAIL {row} names no item of {args.log}")
            status = 1
        elif all(verdicts[item] == "PASS" for item in items):
            print(f"FAIL {row} is open in signoff/pending, but its items pass: {' '.join(items)}")
            status = 1
    passed = sum(1 for verdict in verdicts.values() if verdict == "PASS")
    if status:
        print(f"FAIL {args.log}: failures outside signoff/pending")
    elif passed == len(verdicts):
        print(f"PASS {args.log}: {passed} of {len(verdicts)} items passed")
    else:
        print(f"PASS {args.log}: {passed} of {len(verdicts)} items passed, the rest open in signoff/pending")
    return status


if __name__ == "__main__":
    sys.exit(main())
