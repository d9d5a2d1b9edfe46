#!/usr/bin/env python3
# ===========================================================================
# feed_points.py : the top's supply feed points for sign-off
# ===========================================================================

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--core", type=float, nargs=2, required=True, metavar=("WEST", "EAST"))
parser.add_argument("--height", type=float, required=True)
parser.add_argument("--strap-pitch", type=float, required=True)
parser.add_argument("--row-pitch", type=float, required=True)
parser.add_argument("--net", nargs=3, action="append", required=True, metavar=("NAME", "STRAP", "ROW"))
arguments = parser.parse_args()

# Each crossing of one of the chip's M8 straps with one of the block's M7
# straps of the same net is a feed point.
west, east = arguments.core
for name, strap, row in arguments.net:
    xs = []
    x = west + float(strap)
    while x < east:
        xs.append(x)
        x += arguments.strap_pitch
    ys = []
    y = float(row)
    while y < arguments.height:
        ys.append(y)
        y += arguments.row_pitch
    points = [f'["M7", {x:.3f}, {y:.3f}]' for y in ys for x in xs]
    print(f"sources.{name} = [")
    for start in range(0, len(points), 6):
        print("    " + ", ".join(points[start:start + 6]) + ",")
    print("]")
