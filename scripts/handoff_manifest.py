#!/usr/bin/env python3
# ===========================================================================
# handoff_manifest.py : manifest of the hand-off views
# ===========================================================================
"""Writes the hand-off folder's manifest from its files and read logs.

Fails when a view is missing, or when no read session passed it.
"""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

PARTITION = "dawlish_channel"
TOP = "dawlish_top"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

# Each view: file, what it is, the stage and script that made it.
VIEWS = [(f"{PARTITION}.lef", "abstract of the partition",
          "partition final database, flow/dawlish_channel/abstract.tcl")]
VIEWS.append((f"{TOP}.lef", "abstract of the top",
              "top final database, flow/dawlish_top/abstract.tcl"))
for mode in MODES:
    for corner in CORNERS:
        VIEWS.append((f"{PARTITION}_{mode}_{corner}.lib", f"partition timing view, {mode} mode, {corner}",
                      f"partition final database and its OpenROAD extraction (the SPEF below), constraints/{PARTITION}.{mode}.sdc, "
                      f"{corner} alone in its session, flow/dawlish_channel/abstract.tcl"))
for level in (PARTITION, TOP):
    VIEWS.append((f"{level}.gds", f"layout of {level}",
                  f"{level} final DEF merged with the cell layouts, flow/common/gds.py"))
    VIEWS.append((f"{level}.v", f"routed netlist of {level}",
                  f"{level} final stage after fill, flow/common/final.tcl"))
    VIEWS.append((f"{level}.spef", f"parasitics of {level}, one extraction corner",
                  f"{level} final DEF, kit extraction rules and via resistances, flow/common/extract.tcl in OpenROAD"))
    for mode in MODES:
        VIEWS.append((f"{level}.{mode}.sdc", f"constraints of {level}, {mode} mode",
                      f"constraints/{level}.{mode}.sdc resolved on the routed netlist and SPEF at SS, "
                      f"scripts/handoff_level.tcl"))
VIEWS.append(("forwarded_clocks.rpt", "forwarded-clock report, one table a lane",
              "flat timing of both levels' hand-off netlists and SPEF, func mode, SS, "
              "scripts/forwarded_clocks.tcl"))

ESTIMATES = """\
The SRAM (fakeregfile_128x64) comes with one Liberty view, at typical
conditions, and without a layout. The following therefore rest on that view
or on an empty cell, and read as estimates:

- every SRAM arc at SS and FF in the top's timing and in flat timing (the
  typical view stands in at every corner, with a derate of 10 %, early and
  late, on the SRAM cells);
- the SRAMs' share of the top's power and drop figures;
- the top's GDS, in which each SRAM is an empty cell: DRC, LVS, density and
  antenna checks do not see inside it, and its pins and blockages are those
  of its LEF only;
- the functional model, written from the LEF's pins (macros/fakeregfile_128x64.v),
  which the testbench and the gate-level checks use in place of a vendor model.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "no commit (not a git checkout)"
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    return head.stdout.strip() + (" with uncommitted changes" if status.stdout.strip() else "")


def reads(log_dir):
    """Read results by file name, from every session's log."""
    found = {}
    for log in sorted(glob.glob(os.path.join(log_dir, "*.log"))):
        session = os.path.splitext(os.path.basename(log))[0]
        if not session.startswith("read_"):
            continue
        with open(log) as stream:
            for line in stream:
                match = re.match(r"^READ (PASS|FAIL) (\S+)\s+(.*)$", line)
                if match:
                    found.setdefault(match.group(2), []).append((match.group(1), session, match.group(3).strip()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--logs", required=True, help="folder of the read sessions' logs")
    parser.add_argument("--lanes-log", required=True, help="log of the forwarded-clock session")
    parser.add_argument("--release", default="", help="a paragraph on what the views are of")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    found = reads(arguments.logs)
    with open(arguments.lanes_log) as stream:
        lane_lines = [line for line in stream if re.match(r"^(PASS|FAIL) lane\d", line)]
    flat_read = any(line.startswith("PASS parasitics.") for line in open(arguments.lanes_log))
    for name in (f"{PARTITION}.v", f"{TOP}.v", f"{PARTITION}.spef", f"{TOP}.spef"):
        found.setdefault(name, []).append(("PASS" if flat_read else "FAIL", "forwarded_clocks (flat)",
                                           "flat session of both levels"))
    found.setdefault("forwarded_clocks.rpt", []).append(
        ("PASS" if lane_lines and all(line.startswith("PASS") for line in lane_lines) else "FAIL",
         "forwarded_clocks", f"{len(lane_lines)} lane results"))

    failures = []
    rows = []
    for name, kind, made_by in VIEWS:
        path = os.path.join(arguments.dir, name)
        if not os.path.isfile(path):
            failures.append(f"{name}: missing")
            continue
        results = found.get(name, [])
        if not results:
            failures.append(f"{name}: read by no session")
        for status, session, detail in results:
            if status != "PASS":
                failures.append(f"{name}: {session}: {detail}")
        sessions = ", ".join(sorted({session for _, session, _ in results}))
        rows.append((name, kind, made_by, sessions, sha256(path)[:16], os.path.getsize(path)))

    lines = ["Dawlish-SYNC hand-off views", "=" * 27, "",
             f"Built from commit {commit()} by make handoff.", ""]
    if arguments.release:
        lines += [arguments.release, ""]
    lines += ["Each view, what made it, the sessions that read it back, and the first",
              "16 hex digits of its sha256:", ""]
    for name, kind, made_by, sessions, digest, size in rows:
        lines += [f"{name}", f"    {kind}, {size:,} bytes, sha256 {digest}",
                  f"    made by: {made_by}", f"    read by: {sessions}", ""]
    lines += ["Estimates", "-" * 9, "", ESTIMATES]
    if failures:
        lines += ["Failures", "-" * 8, ""] + failures + [""]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'PASS' if not failures else 'FAIL'} manifest: {len(rows)} of {len(VIEWS)} views, "
          f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
