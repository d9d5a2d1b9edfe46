#!/usr/bin/env python3
# ===========================================================================
# hold_report.py : the top's hold repair by group, and its causes
# ===========================================================================
"""Summarize the tables of hold_causes.tcl into one report.

    hold_report.py --dir DIR [--worst N]

DIR holds paths_MODE_CORNER.csv (hold below the margin after the tree,
before repair) and buffers_STAGE.csv (the hold repair cells of a stage's
database). The report gives the repair cells by group and stage, each
group's endpoints below the margin by mode and corner with their slack and
clock arrivals, and the worst paths of each group. A table that is
missing, empty of its header or unreadable is an error.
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
    parser.add_argument("--dir", required=True)
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()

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
    order = [stage for stage in ("clock", "route", "route_eco", "final") if stage in stages]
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
    print("Endpoints below the hold margin after the tree, before repair (ps)")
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


if __name__ == "__main__":
    main()
