#!/usr/bin/env python3
# ===========================================================================
# hold_margin.py : the hold repair margin from what repaired endpoints lose
# ===========================================================================
"""Derive the hold repair margin from the layout's own tables.

    hold_margin.py --endpoints TXT --repair CSV --final CSV [CSV ...]

--endpoints lists the endpoints that hold repair cells feed (one a line).
--repair is hold_causes.tcl's paths table of the layout as the repair left
it, read as the flow reads it (both corners, the flow's constraints).
--final are its paths tables of the final layout, one mode at FF each,
read as sign-off reads it (one corner, the mode's constraints, the final
extraction). Each repaired endpoint loses its slack at repair less its
least final slack; the margin is the largest loss, rounded up to a whole
picosecond, and never under zero. Every repaired endpoint must be in the
repair table and in one final table at least (the tables' limit must
reach them), or the derivation fails.
"""

import argparse
import csv
import math
import sys


def plain(name):
    """The database escapes brackets in names, the timer does not."""
    return name.replace("\\", "")


def read_slacks(path):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        sys.exit(f"hold_margin: {error}")
    if rows and ("endpoint" not in rows[0] or "slack_ps" not in rows[0]):
        sys.exit(f"hold_margin: {path} lacks endpoint or slack_ps")
    slacks = {}
    for row in rows:
        try:
            value = float(row["slack_ps"])
        except ValueError:
            sys.exit(f"hold_margin: {path}: unreadable slack {row['slack_ps']!r}")
        name = plain(row["endpoint"])
        slacks[name] = min(value, slacks.get(name, value))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--repair", required=True)
    parser.add_argument("--final", required=True, nargs="+")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    try:
        endpoints = sorted({plain(line.strip()) for line in open(args.endpoints) if line.strip()})
    except OSError as error:
        sys.exit(f"hold_margin: {error}")
    if not endpoints:
        sys.exit(f"hold_margin: no endpoints in {args.endpoints}")
    repair = read_slacks(args.repair)
    finals = {path: read_slacks(path) for path in args.final}

    losses = []
    missing = []
    for name in endpoints:
        # An endpoint that a final table leaves out holds at least that
        # table's limit there, so its least final slack is in another table.
        present = [table[name] for table in finals.values() if name in table]
        if name not in repair or not present:
            missing.append(name)
            continue
        final = min(present)
        losses.append((repair[name] - final, repair[name], final, name))
    if missing:
        sys.exit(f"hold_margin: {len(missing)} repaired endpoints are missing from a table, first {missing[0]}")

    losses.sort(reverse=True)
    largest = losses[0][0]
    margin = max(0, math.ceil(largest))
    print(f"repaired endpoints {len(losses)}; loss from repair to the final layout: "
          f"largest {largest:.1f} ps, median {losses[len(losses) // 2][0]:.1f} ps, least {losses[-1][0]:.1f} ps")
    print(f"least final slack of a repaired endpoint: {min(item[2] for item in losses):.1f} ps")
    print(f"margin: {margin} ps")
    print()
    print(f"largest losses ({args.worst}):")
    for loss, at_repair, final, name in losses[:args.worst]:
        print(f"  {loss:6.1f} ps  at repair {at_repair:6.1f}  final {final:6.1f}  {name}")


if __name__ == "__main__":
    main()
