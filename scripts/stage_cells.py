#!/usr/bin/env python3
# ===========================================================================
# stage_cells.py : the cells that each layout stage adds and removes
# ===========================================================================
#
# Reads one table of instances and masters a stage database (hold_causes.tcl,
# task masters; fill, taps and decaps left out), given in stage order, and
# prints for each stage its cell count, the cells that it added and removed
# against the stage before, and the added ones by origin: the name's stem,
# which the flow's commands give to the cells that they make (buffers at the
# ports, repair buffers, split and cloned gates, hold cells, clock buffers).
# A cell kept by name but given another master is counted as resized.
#
# Usage: stage_cells.py STAGE=TABLE [STAGE=TABLE ...]
#
# A missing or headerless table fails the script.

import re
import sys
from collections import Counter


def origin(name):
    """The stem that names where a cell came from."""
    leaf = name.split("/")[-1]
    if leaf.startswith("spare_"):
        return "spare"
    if leaf.startswith("tie_"):
        return "spare_tie"
    if re.search(r"_clk_buffer\d+$", leaf):
        return "partition_clock_buffer"
    match = re.match(r"([A-Za-z_]+?)_?\d", leaf)
    if match and not leaf.startswith(("u_", "_")):
        return match.group(1)
    return "synthesized"


def read_table(path):
    cells = {}
    with open(path) as stream:
        header = stream.readline().strip()
        if header != "instance,master":
            sys.exit(f"FAIL stage_cells: {path} has no header 'instance,master'")
        for number, line in enumerate(stream, start=2):
            line = line.strip()
            if not line:
                continue
            name, sep, master = line.rpartition(",")
            if not sep or not name or not master:
                sys.exit(f"FAIL stage_cells: {path} line {number} not parsed: {line}")
            cells[name] = master
    if not cells:
        sys.exit(f"FAIL stage_cells: {path} lists no cell")
    return cells


def main(arguments):
    if not arguments:
        sys.exit("usage: stage_cells.py STAGE=TABLE [STAGE=TABLE ...]")
    stages = []
    for argument in arguments:
        stage, sep, path = argument.partition("=")
        if not sep:
            sys.exit(f"FAIL stage_cells: argument {argument} is not STAGE=TABLE")
        stages.append((stage, read_table(path)))

    print(f"{'stage':<16}{'cells':>8}{'added':>8}{'removed':>9}{'resized':>9}  added by origin")
    before = None
    for stage, cells in stages:
        if before is None:
            print(f"{stage:<16}{len(cells):>8}{'--':>8}{'--':>9}{'--':>9}")
        else:
            added = [name for name in cells if name not in before]
            removed = [name for name in before if name not in cells]
            resized = sum(1 for name in cells if name in before and before[name] != cells[name])
            by_origin = Counter(origin(name) for name in added)
            text = ", ".join(f"{key} {value}" for key, value in sorted(by_origin.items(), key=lambda item: -item[1]))
            print(f"{stage:<16}{len(cells):>8}{len(added):>8}{len(removed):>9}{resized:>9}  {text or '--'}")
        before = cells
    first, last = stages[0][1], stages[-1][1]
    print(f"first stage {stages[0][0]} {len(first)} cells, last stage {stages[-1][0]} {len(last)} cells, "
          f"{len(last) - len(first):+d}")


if __name__ == "__main__":
    main(sys.argv[1:])
