# ===========================================================================
# mask_compare.py : layers of two layouts compared as masks
# ===========================================================================

# Run in KLayout (klayout -b -r). MASK_BASE and MASK_CHANGED are GDS files,
# MASK_TOP their top cell, and MASK_LAYERS a list of NAME=LAYER/DATATYPE.
# Each layer is flattened and the two compared by XOR; the layer passes
# where nothing differs.

import os
import sys

import klayout.db as db


STORE = db.DeepShapeStore()


def region(layout, layer):
    cell = layout.cell(os.environ["MASK_TOP"])
    if cell is None:
        sys.exit(f"error: no cell {os.environ['MASK_TOP']}")
    index = layout.find_layer(layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index), STORE)


base = db.Layout()
base.read(os.environ["MASK_BASE"])
changed = db.Layout()
changed.read(os.environ["MASK_CHANGED"])

failed = 0
for item in os.environ["MASK_LAYERS"].split():
    name, numbers = item.split("=")
    layer, datatype = (int(each) for each in numbers.split("/"))
    info = db.LayerInfo(layer, datatype)
    first = region(base, info)
    second = region(changed, info)
    if first.is_empty():
        print(f"FAIL mask.{name} the base has no shapes on {numbers}")
        failed += 1
        continue
    difference = first ^ second
    area = difference.area() / (base.dbu ** -2)
    verdict = "PASS" if difference.is_empty() else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} mask.{name} {numbers}: {first.count()} against {second.count()} polygons, "
          f"{difference.count()} differing, {area:.6f} um2")
sys.exit(1 if failed else 0)
