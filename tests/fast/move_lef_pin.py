#!/usr/bin/env python3
# ===========================================================================
# move_lef_pin.py : a copy of a block abstract with one pin moved
# ===========================================================================

# The bad input of make fast-lef-fault: every rectangle of the named pin is
# moved by dx um, the rest of the abstract is copied as it is. Exits 1 if the
# pin has no rectangle, so that a copy without the fault is never judged.

import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*;.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    moved = 0
    inside = False
    lines = []
    with open(arguments.source) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped == f"PIN {arguments.pin}":
                inside = True
            elif stripped == f"END {arguments.pin}":
                inside = False
            elif inside and (match := RECT.match(line.rstrip("\n"))):
                parts = list(match.groups())
                parts[1] = f"{float(parts[1]) + arguments.dx:.4f}"
                parts[5] = f"{float(parts[5]) + arguments.dx:.4f}"
                line = "".join(parts) + "\n"
                moved += 1
            lines.append(line)
    if moved == 0:
        print(f"no rectangle of pin {arguments.pin} in {arguments.source}")
        return 1
    with open(arguments.copy, "w") as handle:
        handle.writelines(lines)
    print(f"{arguments.copy}: {moved} rectangles of {arguments.pin} moved by {arguments.dx} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
