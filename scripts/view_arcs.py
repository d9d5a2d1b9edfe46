#!/usr/bin/env python3
# ===========================================================================
# view_arcs.py : clock-to-output arcs of two timing views compared
# ===========================================================================
"""Compare the clock-to-output arcs of output pins in two Liberty views.

For each output pin that matches the pattern, each timing group's
cell_rise and cell_fall table is read at its first entry (smallest clock
slew and load). A view's groups appear in the order written, and the same
order is compared. The result
is one line per view: the number of pins, and the smallest and largest
change (new less old) in ps of every arc read.

    view_arcs.py --pins 'rx_*' OLD.lib NEW.lib [OLD2.lib NEW2.lib ...]

A pin, group or table that is in one view and not in the other is an
error, and so is a view with no matching pin.
"""

import argparse
import fnmatch
import re
import sys


def read_arcs(path, pattern):
    """{pin: [(related_pin, table, first value)]} for the matching outputs."""
    text = open(path).read()
    arcs = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        # The pin's body: up to the brace that closes it.
        depth, at = 1, match.end()
        while depth:
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        body = text[match.end():at]
        if not re.search(r"direction\s*:\s*output", body):
            continue
        rows = []
        for group in re.finditer(r"timing\(\)\s*\{(.*?related_pin\s*:\s*\"([^\"]+)\".*?)\n      \}", body, re.S):
            for table in ("cell_rise", "cell_fall"):
                found = re.search(table + r"\([^)]*\)\s*\{\s*values\(\"([^\"]+)\"", group.group(1))
                if found is None:
                    continue
                rows.append((group.group(2), table, float(found.group(1).split(",")[0])))
        arcs[name] = rows
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pins", required=True, help="output pin pattern, such as 'rx_*'")
    parser.add_argument("views", nargs="+", help="pairs of views: old new")
    args = parser.parse_args()
    if len(args.views) % 2:
        sys.exit("view_arcs: views come in pairs (old new)")
    print(f"{'view':44s} {'pins':>5s} {'arcs':>5s} {'old ps':>15s} {'change ps':>17s}")
    for old_path, new_path in zip(args.views[0::2], args.views[1::2]):
        old = read_arcs(old_path, args.pins)
        new = read_arcs(new_path, args.pins)
        if not old:
            sys.exit(f"view_arcs: no output pin {args.pins} in {old_path}")
        if sorted(old) != sorted(new):
            sys.exit(f"view_arcs: {old_path} and {new_path} have different pins")
        changes, values = [], []
        for pin in old:
            if [row[:2] for row in old[pin]] != [row[:2] for row in new[pin]]:
                sys.exit(f"view_arcs: {pin} has different arcs in {old_path} and {new_path}")
            for before, after in zip(old[pin], new[pin]):
                values.append(before[2])
                changes.append(after[2] - before[2])
        if not changes:
            sys.exit(f"view_arcs: {args.pins} has no clock-to-output arc in {old_path}")
        name = new_path.rsplit("/", 1)[-1]
        print(f"{name:44s} {len(old):5d} {len(changes):5d} {min(values):7.1f}..{max(values):6.1f} "
              f"{min(changes):+8.2f}..{max(changes):+7.2f}")


if __name__ == "__main__":
    main()
