# ===========================================================================
# handoff_gds.py : each level's GDS read back and its cells counted
# ===========================================================================

import os
import sys

import pya

failures = 0


def result(view, passed, detail):
    global failures
    print(f"READ {'PASS' if passed else 'FAIL'} {view:<36} {detail}")
    if not passed:
        failures += 1


# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# Each entry is LEVEL=FILE. The top must hold the partition's layout four
# times, and the SRAMs as empty cells, because the kit has no SRAM layout.
partition = os.environ["PARTITION"]
black_boxes = os.environ["BLACK_BOXES"].split()
for entry in os.environ["HANDOFF_GDS"].split():
    level, path = entry.split("=", 1)
    name = os.path.basename(path)
    if not os.path.isfile(path):
        result(name, False, f"missing: {path}")
        continue
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        result(name, False, f"unreadable: {error}")
        continue
    top = layout.cell(level)
    if top is None or top.is_empty():
        result(name, False, f"no cell {level} with shapes")
        continue
    box = top.dbbox()
    detail = f"{level} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells"
    passed = True
    if level != partition:
        copies = sum(1 for instance in top.each_inst() if instance.cell.name == partition)
        partition_cell = layout.cell(partition)
        passed = copies == 4 and partition_cell is not None and not partition_cell.is_empty()
        detail += f", {copies} copies of {partition}"
        for macro in black_boxes:
            cell = layout.cell(macro)
            count = sum(1 for instance in top.each_inst() if instance.cell.name == macro)
            empty = cell is not None and cell.is_empty()
            detail += f", {count} empty {macro}" if empty else f", {macro} not empty"
    result(name, passed, detail)

print(f"{'PASS' if failures == 0 else 'FAIL'} gds: {failures} failures")
sys.exit(1 if failures else 0)
