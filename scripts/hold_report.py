#!/usr/bin/env python3
# ===========================================================================
# hold_report.py : the top's hold repair by group, and its causes
# ===========================================================================
"""Summarize the tables of hold_causes.tcl into one report.

    hold_report.py --dir DIR [--worst N] [--cells CSV]
    hold_report.py --endpoints BUFFERS_CSV

DIR holds paths_MODE_CORNER.csv (hold below the limit after the tree,
before repair) and buffers_STAGE.csv (the hold repair cells of a stage's
database). The report gives the repair cells by group and stage, each
group's endpoints below the limit by mode and corner with their slack and
clock arrivals, and the worst paths of each group. A table that is
missing, empty of its header or unreadable is an error.

Where DIR also holds detailed_MODE_CORNER.csv (hold on the extracted
wires before the route stage's repair), masters_STAGE.csv (each cell's
master at a stage) and path_cells_MODE_CORNER.csv (the cells of each
repaired endpoint's shortest path on the final layout), --cells writes one
line for every repair cell: the stage that added it, its group and
endpoints, their slack before repair by mode and corner and both clock
arrivals at SS and FF; and the report names the cells on those shortest
paths that setup repair made faster (a faster threshold voltage or a
stronger drive than at the tree), by the stage that changed them.

--endpoints prints the endpoints that a buffers table's cells feed, one a
line, for the path_cells session.
"""

import argparse
import collections
import csv
import glob
import os
import re
import sys

GROUPS = ["realigner_capture", "pass_through_first", "sram_write", "sram_read",
          "partition_input", "scan_hop", "output_port", "other"]


def read_table(path, columns):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
            header = rows[0].keys() if rows else next(csv.reader(open(path)), [])
    except OSError as error:
        sys.exit(f"hold_report: {error}")
    missing = [column for column in columns if column not in header]
    if missing:
        sys.exit(f"hold_report: {path} lacks {', '.join(missing)}")
    return rows


def buffer_group(row):
    """A cell whose chain feeds several groups counts once, for the first."""
    groups = row["groups"].split()
    if not groups:
        return "none"
    for group in GROUPS:
        if group in groups:
            return group
    return groups[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dir")
    parser.add_argument("--worst", type=int, default=3)
    parser.add_argument("--cells")
    parser.add_argument("--endpoints")
    args = parser.parse_args()
    if args.endpoints:
        names = set()
        for row in read_table(args.endpoints, ["buffer", "master", "endpoints", "groups"]):
            names.update(row["endpoints"].split())
        if not names:
            sys.exit(f"hold_report: no endpoints in {args.endpoints}")
        print("\n".join(sorted(names)))
        return
    if not args.dir:
        sys.exit("hold_report: --dir or --endpoints is needed")

    path_files = sorted(glob.glob(os.path.join(args.dir, "paths_*_*.csv")))
    buffer_files = sorted(glob.glob(os.path.join(args.dir, "buffers_*.csv")))
    if not path_files or not buffer_files:
        sys.exit(f"hold_report: no paths_*.csv or buffers_*.csv in {args.dir}")

    # Repair cells by group and stage. A stage's cells include the earlier
    # stages' that remain, so each stage is given with what it added.
    stages = {}
    for path in buffer_files:
        stage = re.match(r"buffers_(.+)\.csv", os.path.basename(path)).group(1)
        stages[stage] = {row["buffer"]: buffer_group(row)
                         for row in read_table(path, ["buffer", "master", "endpoints", "groups"])}
    order = [stage for stage in ("clock", "global_route", "route", "route_eco", "final") if stage in stages]
    order += sorted(set(stages) - set(order))
    print("Hold repair cells by group (cells named by hold repair in each stage's database)")
    print()
    header = f"{'group':20s}" + "".join(f"{stage:>11s}" for stage in order)
    if len(order) > 1:
        header += f"{'added after ' + order[0]:>22s}"
    print(header)
    for group in GROUPS + ["none"]:
        counts = [sum(1 for value in stages[stage].values() if value == group) for stage in order]
        if not any(counts):
            continue
        line = f"{group:20s}" + "".join(f"{count:11d}" for count in counts)
        if len(order) > 1:
            added = sum(1 for name, value in stages[order[-1]].items()
                        if value == group and name not in stages[order[0]])
            line += f"{added:22d}"
        print(line)
    totals = [len(stages[stage]) for stage in order]
    line = f"{'all':20s}" + "".join(f"{count:11d}" for count in totals)
    if len(order) > 1:
        line += f"{sum(1 for name in stages[order[-1]] if name not in stages[order[0]]):22d}"
    print(line)
    print()

    # Endpoints below the margin before repair.
    print("Endpoints below the tables' limit after the tree, before repair (ps)")
    print()
    print(f"{'mode':6s}{'corner':>7s} {'group':20s}{'ends':>6s}{'worst':>8s}{'median':>8s}"
          f"{'launch':>16s}{'capture':>16s}  clocks")
    worst = collections.defaultdict(list)
    for path in path_files:
        rows = read_table(path, ["mode", "corner", "endpoint", "group", "slack_ps", "launch_ps", "capture_ps",
                                 "startpoint", "launch_clock", "capture_clock"])
        mode, corner = re.match(r"paths_(.+)_(.+)\.csv", os.path.basename(path)).groups()
        by_group = collections.defaultdict(list)
        for row in rows:
            by_group[row["group"]].append(row)
        if not rows:
            print(f"{mode:6s}{corner:>7s} {'(none)':20s}{0:6d}")
        for group in GROUPS:
            members = by_group.get(group, [])
            if not members:
                continue
            slack = sorted(float(row["slack_ps"]) for row in members)
            launch = [float(row["launch_ps"]) for row in members]
            capture = [float(row["capture_ps"]) for row in members]
            clocks = collections.Counter(f"{row['launch_clock']}>{row['capture_clock']}" for row in members)
            print(f"{mode:6s}{corner:>7s} {group:20s}{len(members):6d}{slack[0]:8.1f}{slack[len(slack) // 2]:8.1f}"
                  f"{min(launch):8.1f}-{max(launch):6.1f} {min(capture):7.1f}-{max(capture):6.1f}  "
                  + " ".join(f"{name} {count}" for name, count in clocks.most_common(2)))
            for row in sorted(members, key=lambda row: float(row["slack_ps"]))[:args.worst]:
                worst[group].append((mode, corner, row))
    print()
    print(f"Worst paths of each group, {args.worst} a mode and corner")
    for group in GROUPS:
        if group not in worst:
            continue
        print()
        print(f"  {group}")
        for mode, corner, row in worst[group]:
            print(f"    {mode:5s} {corner}  {float(row['slack_ps']):7.1f}  launch {float(row['launch_ps']):6.1f}"
                  f"  capture {float(row['capture_ps']):6.1f}  {row['startpoint']} -> {row['endpoint']}")

    if args.cells:
        report_cells(args.dir, order, stages, args.cells)


VT_RANK = {"R": 0, "L": 1, "SL": 2}


def plain(name):
    """The database escapes brackets in names, the timer does not."""
    return name.replace("\\", "")
CELL_NAME = re.compile(r"^(.*?)x(p?\d+)(f?)_ASAP7_75t_(R|L|SL)$")


def faster(old, new):
    """A faster threshold voltage, or the same function at a stronger drive."""
    old_match, new_match = CELL_NAME.match(old), CELL_NAME.match(new)
    if not old_match or not new_match:
        return False
    if VT_RANK[new_match.group(4)] > VT_RANK[old_match.group(4)]:
        return True
    drive = lambda text: float(text.replace("p", "0."))
    return (old_match.group(1) == new_match.group(1) and VT_RANK[new_match.group(4)] >= VT_RANK[old_match.group(4)]
            and drive(new_match.group(2)) > drive(old_match.group(2)))


def report_cells(folder, order, stages, out_path):
    tables = {}
    for kind in ("paths", "detailed"):
        for path in sorted(glob.glob(os.path.join(folder, f"{kind}_*_*.csv"))):
            mode, corner = re.match(rf"{kind}_(.+)_(.+)\.csv", os.path.basename(path)).groups()
            rows = read_table(path, ["endpoint", "slack_ps", "launch_ps", "capture_ps"])
            tables[(kind, mode, corner)] = {plain(row["endpoint"]): row for row in rows}
    if not any(key[0] == "paths" for key in tables):
        sys.exit(f"hold_report: no paths tables in {folder}")
    master_files = {re.match(r"masters_(.+)\.csv", os.path.basename(path)).group(1): path
                    for path in glob.glob(os.path.join(folder, "masters_*.csv"))}
    master_order = [stage for stage in ("tree", "clock", "global_route", "route_detailed", "route", "route_eco", "final")
                    if stage in master_files]
    if "tree" not in master_order or len(master_order) < 2:
        sys.exit(f"hold_report: masters_tree.csv and a later masters table are needed in {folder}")
    masters = {stage: {plain(row["instance"]): row["master"] for row in read_table(master_files[stage], ["instance", "master"])}
               for stage in master_order}
    last = order[-1]
    rows = read_table(os.path.join(folder, f"buffers_{last}.csv"), ["buffer", "master", "endpoints", "groups"])
    added = {}
    for name in stages[last]:
        added[name] = next(stage for stage in order if name in stages[stage])
    hold_cells = {plain(name) for name in stages[last]}
    limit_note = "over the table's limit"
    with open(out_path, "w", newline="") as stream:
        writer = csv.writer(stream)
        columns = ["cell", "master", "stage", "group", "endpoints"]
        keys = sorted(tables)
        columns += [f"{kind}_{mode}_{corner}_slack_ps" for kind, mode, corner in keys]
        columns += [f"{kind}_{mode}_{corner}_{side}_ps" for kind, mode, corner in keys if corner in ("SS", "FF")
                    for side in ("launch", "capture")]
        writer.writerow(columns)
        for row in rows:
            ends = [plain(end) for end in row["endpoints"].split()]
            line = [row["buffer"], row["master"], added.get(row["buffer"], last), buffer_group(row), " ".join(ends)]
            for key in keys:
                found = [float(tables[key][end]["slack_ps"]) for end in ends if end in tables[key]]
                line.append(f"{min(found):.1f}" if found else limit_note)
            for key in keys:
                if key[2] not in ("SS", "FF"):
                    continue
                for side in ("launch", "capture"):
                    found = [float(tables[key][end][f"{side}_ps"]) for end in ends if end in tables[key]]
                    line.append(f"{min(found):.1f}" if found else "")
            writer.writerow(line)

    print()
    print(f"Repair cells by the stage that added them (one line each in {os.path.basename(out_path)})")
    print()
    by_stage = collections.Counter((added.get(row["buffer"], last), buffer_group(row)) for row in rows)
    print(f"{'stage':14s}{'group':22s}{'cells':>7s}")
    for (stage, group), count in sorted(by_stage.items(), key=lambda item: (order.index(item[0][0]), -item[1])):
        print(f"{stage:14s}{group:22s}{count:7d}")

    # Cells that setup repair made faster on the shortest paths of repaired
    # endpoints.
    path_files = sorted(glob.glob(os.path.join(folder, "path_cells_*_*.csv")))
    if not path_files:
        sys.exit(f"hold_report: no path_cells tables in {folder}")
    made_faster = {}
    for path in path_files:
        for line in read_table(path, ["mode", "corner", "endpoint", "slack_ps", "cells"]):
            for cell in line["cells"].split():
                cell = plain(cell)
                if cell in made_faster or cell not in masters["tree"] or cell in hold_cells:
                    continue
                history = [masters[stage].get(cell, "") for stage in master_order]
                for index in range(1, len(master_order)):
                    if history[index] and history[index - 1] and faster(history[index - 1], history[index]):
                        made_faster[cell] = (master_order[index], history[0], history[-1], line["endpoint"])
                        break
    print()
    print(f"Cells made faster by setup repair on the shortest paths of repaired endpoints: {len(made_faster)}")
    print()
    counts = collections.Counter(value[0] for value in made_faster.values())
    for stage in master_order:
        if counts[stage]:
            print(f"  changed at {stage:16s}{counts[stage]:6d}")
    print()
    print(f"  {'cell':48s}{'changed at':16s}{'tree master':26s}{'final master':26s}endpoint")
    for cell, (stage, first, final, endpoint) in sorted(made_faster.items(), key=lambda item: (item[1][0], item[0])):
        print(f"  {cell:48s}{stage:16s}{first:26s}{final:26s}{endpoint}")


if __name__ == "__main__":
    main()
