#!/usr/bin/env python3
# ===========================================================================
# vt_share.py : share of SLVT cells in one level's netlist
# ===========================================================================

# Passes where the SLVT share is at most --limit percent and, where --below
# is given, the count of SLVT cells is under it.

import argparse
import re
import sys
from collections import Counter

CELL     = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--below", type=int, help="SLVT cells must be fewer than this")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL slvt.{arguments.level} input missing: {error.filename}")
        return 1

    # Taps, fill and decap cells carry no logic and have no other flavour.
    counts = Counter()
    physical = 0
    for cell, flavour in CELL.findall(text):
        if PHYSICAL.match(cell):
            physical += 1
        else:
            counts[FLAVOURS[flavour]] += 1

    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL slvt.{arguments.level} no kit cell in {arguments.netlist}")
        return 1

    share = 100.0 * counts["SLVT"] / cells
    passed = share <= arguments.limit
    print(f"     slvt.{arguments.level} on {arguments.netlist}: "
          + ", ".join(f"{name} {counts[name]}" for name in ("RVT", "LVT", "SLVT"))
          + f", {physical} physical cells left out")
    print(f"{'PASS' if passed else 'FAIL'} slvt.{arguments.level:<32} "
          f"{share:5.1f} % SLVT ({counts['SLVT']} of {cells} cells), at most {arguments.limit:.0f} %")
    if arguments.below is not None:
        under = counts["SLVT"] < arguments.below
        print(f"{'PASS' if under else 'FAIL'} slvt_cells.{arguments.level:<26} "
              f"{counts['SLVT']} SLVT cells, under {arguments.below}")
        passed = passed and under
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
