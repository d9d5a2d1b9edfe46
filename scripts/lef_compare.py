#!/usr/bin/env python3
# ===========================================================================
# lef_compare.py : one block's abstract held to another's outline and pins
# ===========================================================================

# A speed grade of a partition drops into the slots of the one it replaces
# only if its abstract has the same outline and the same pins: name,
# direction, use, layer and every rectangle. Obstructions follow the cells
# inside and are not compared. Prints a PASS or FAIL line for each item and
# exits 1 on any FAIL, or on an abstract that cannot be read.

import argparse
import re
import sys

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
CLASS = re.compile(r"^\s*CLASS\s+(.+?)\s*;")
ORIGIN = re.compile(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
END = re.compile(r"^\s*END\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)\s*;")
USE = re.compile(r"^\s*USE\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
OBS = re.compile(r"^\s*OBS\b")


class LefError(Exception):
    pass


def read_abstract(path, macro_name):
    """The named macro's outline and pins, from a LEF file."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")

    block = {"size": None, "class": None, "origin": ("0", "0"), "pins": {}}
    inside = False
    found = False
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines, 1):
        if not inside:
            match = MACRO.match(line)
            if match and match.group(1) == macro_name:
                inside = True
                found = True
            continue
        end = END.match(line)
        if end and end.group(1) == macro_name:
            inside = False
            continue
        if OBS.match(line):
            in_obs = True
            continue
        if in_obs:
            if re.match(r"^\s*END\s*$", line):
                in_obs = False
            continue
        if pin is None:
            if (match := SIZE.match(line)):
                block["size"] = (float(match.group(1)), float(match.group(2)))
            elif (match := CLASS.match(line)):
                block["class"] = match.group(1)
            elif (match := ORIGIN.match(line)):
                block["origin"] = (match.group(1), match.group(2))
            elif (match := PIN.match(line)):
                pin = match.group(1)
                if pin in block["pins"]:
                    raise LefError(f"{path}:{number}: pin {pin} given twice")
                block["pins"][pin] = {"direction": None, "use": None, "shapes": []}
                layer = None
            continue
        if end and end.group(1) == pin:
            pin = None
            continue
        entry = block["pins"][pin]
        if (match := DIRECTION.match(line)):
            entry["direction"] = match.group(1)
        elif (match := USE.match(line)):
            entry["use"] = match.group(1)
        elif (match := LAYER.match(line)):
            layer = match.group(1)
        elif (match := RECT.match(line)):
            if layer is None:
                raise LefError(f"{path}:{number}: rectangle of pin {pin} without a layer")
            coordinates = tuple(round(float(value), 4) for value in match.groups())
            entry["shapes"].append((layer, coordinates))
    if not found:
        raise LefError(f"{path}: no macro {macro_name}")
    if inside:
        raise LefError(f"{path}: macro {macro_name} has no END")
    if block["size"] is None:
        raise LefError(f"{path}: macro {macro_name} has no SIZE")
    if not block["pins"]:
        raise LefError(f"{path}: macro {macro_name} has no pins")
    for entry in block["pins"].values():
        entry["shapes"].sort()
    return block


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True, help="macro name in both files")
    parser.add_argument("--name", required=True, help="name of the comparison in the verdict lines")
    parser.add_argument("reference", help="abstract that is matched")
    parser.add_argument("candidate", help="abstract that must match it")
    arguments = parser.parse_args()

    name = arguments.name
    try:
        reference = read_abstract(arguments.reference, arguments.macro)
        candidate = read_abstract(arguments.candidate, arguments.macro)
    except LefError as error:
        print(f"FAIL {name}.read  {error}")
        return 1

    failures = 0

    def verdict(item, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}.{item:<10} {detail}")
        if not passed:
            failures += 1

    verdict("outline", reference["size"] == candidate["size"] and reference["origin"] == candidate["origin"],
            f"{candidate['size'][0]:g} x {candidate['size'][1]:g} um, reference "
            f"{reference['size'][0]:g} x {reference['size'][1]:g} um")
    verdict("class", reference["class"] == candidate["class"],
            f"{candidate['class']}, reference {reference['class']}")

    missing = sorted(set(reference["pins"]) - set(candidate["pins"]))
    extra = sorted(set(candidate["pins"]) - set(reference["pins"]))
    verdict("pin_names", not missing and not extra,
            f"{len(candidate['pins'])} pins, reference {len(reference['pins'])}; "
            f"missing {missing[:5]}, extra {extra[:5]}")

    moved = []
    changed = []
    shapes = 0
    for pin in sorted(set(reference["pins"]) & set(candidate["pins"])):
        ours = candidate["pins"][pin]
        theirs = reference["pins"][pin]
        shapes += len(ours["shapes"])
        if ours["shapes"] != theirs["shapes"]:
            moved.append(pin)
        if (ours["direction"], ours["use"]) != (theirs["direction"], theirs["use"]):
            changed.append(pin)
    verdict("pin_shapes", not moved,
            f"{len(moved)} pins with other layers or rectangles of {shapes} shapes compared"
            + (f", first {moved[0]}: {candidate['pins'][moved[0]]['shapes'][:2]} against "
               f"{reference['pins'][moved[0]]['shapes'][:2]}" if moved else ""))
    verdict("pin_kinds", not changed,
            f"{len(changed)} pins with another direction or use" + (f", first {changed[0]}" if changed else ""))

    print(f"{'PASS' if failures == 0 else 'FAIL'} {name}  {arguments.candidate} against {arguments.reference}: "
          f"{failures} failures")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
