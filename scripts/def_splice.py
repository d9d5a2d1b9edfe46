#!/usr/bin/env python3
# ===========================================================================
# def_splice.py : routed nets of one DEF put into another
# ===========================================================================

import argparse
import re
import sys

WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


# Each net statement of the NETS section, by name, with the section's text
# before and after
def net_statements(path):
    lines = open(path).read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"error: {path} has no NETS section")
    statements = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(current)
            found = re.match(r"\s*-\s+(\S+)", text)
            if not found:
                sys.exit(f"error: {path}: unreadable net statement: {text[:80]}")
            statements.append((found.group(1), text))
            current = []
    if current:
        sys.exit(f"error: {path}: unfinished net statement at the end of NETS")
    return lines[:start + 1], statements, lines[end:]


# Paths of regular wiring: each NEW (or the first ROUTED) starts one, with
# its layer and its tokens after the layer.
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def paths_of(text):
    tokens = TOKEN.findall(text)
    paths = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            index += 1
        elif token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            paths.append({"layer": tokens[index + 1], "tokens": []})
            index += 2
        else:
            if not paths:
                sys.exit(f"error: wiring starts with {token}")
            paths[-1]["tokens"].append(token)
            index += 1
    return paths


# The points of a path in order, with '*' filled in, and whether the path
# is a wire (two or more points) rather than a via or a patch at one point
def path_points(path):
    points = []
    tokens = path["tokens"]
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if tokens[index] == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
            continue
        index += 1
    return points


# The patches of a path, as boxes placed at their points
def path_patches(path):
    boxes = []
    tokens = path["tokens"]
    point = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if index > 0 and tokens[index - 1] == "RECT":
                dx1, dy1, dx2, dy2 = (int(each) for each in values)
                boxes.append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            else:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y)
            index = end + 1
            continue
        index += 1
    return boxes


def path_text(path):
    return f"NEW {path['layer']} " + " ".join(path["tokens"])


# A branch meets the old wires at a point inside one of their segments, or
# lays wire along them. Wire along an old segment is cut back to what the
# old segment does not cover, and each
# branch point that lies on an old segment's centre line, but on none of
# its points, gets a bridge on that layer to the segment's nearer end, so
# that every shape of the net meets another at a point of both.
def joined_branch(old_text, new_text, widths):
    old_paths = paths_of(old_text)
    new_paths = paths_of(new_text)
    segments = {}
    vertices = set()
    metal = {}
    for path in old_paths:
        layer = path["layer"]
        points = path_points(path)
        half = widths.get(layer, 0) // 2
        for point in points:
            vertices.add((layer, point))
            metal.setdefault(layer, []).append((point[0] - half, point[1] - half, point[0] + half, point[1] + half))
        for first, second in zip(points, points[1:]):
            segments.setdefault(layer, []).append((first, second))
            metal.setdefault(layer, []).append((min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                                                max(first[0], second[0]) + half, max(first[1], second[1]) + half))
        metal.setdefault(layer, []).extend(path_patches(path))

    # The parts of a straight branch wire that no collinear old segment
    # covers
    def uncovered(layer, first, second):
        if first[0] == second[0]:
            axis, fixed = 1, 0
        elif first[1] == second[1]:
            axis, fixed = 0, 1
        else:
            return [(first, second)]
        pieces = [tuple(sorted((first[axis], second[axis])))]
        for start, end in segments.get(layer, []):
            if start[fixed] != first[fixed] or end[fixed] != first[fixed]:
                continue
            low, high = sorted((start[axis], end[axis]))
            following = []
            for piece_low, piece_high in pieces:
                if high <= piece_low or low >= piece_high:
                    following.append((piece_low, piece_high))
                    continue
                if piece_low < low:
                    following.append((piece_low, low))
                if high < piece_high:
                    following.append((high, piece_high))
            pieces = following

        def point(value):
            return (value, first[1]) if axis == 0 else (first[0], value)
        return [(point(low), point(high)) for low, high in pieces if high > low]

    kept = []
    for path in new_paths:
        points = path_points(path)
        if len(points) != 2 or "RECT" in path["tokens"] or any(token.startswith("VIA") for token in path["tokens"]):
            kept.append(path)
            continue
        for first, second in uncovered(path["layer"], points[0], points[1]):
            kept.append({"layer": path["layer"], "tokens": ["(", str(first[0]), str(first[1]), ")", "(", str(second[0]), str(second[1]), ")"]})

    bridges = []
    splits = []
    for path in kept:
        layer = path["layer"]
        for point in path_points(path):
            if (layer, point) in vertices:
                continue
            joined = False
            for start, end in segments.get(layer, []):
                if on_segment(point, start, end):
                    splits.append((layer, start, end, point))
                    segments[layer].remove((start, end))
                    segments[layer] += [(start, point), (point, end)]
                    joined = True
                    break

            # A point in an old patch or a segment's end cap goes to the
            # nearest old point of the layer, straight or by one corner.
            inside = any(x_low <= point[0] <= x_high and y_low <= point[1] <= y_high
                         for x_low, y_low, x_high, y_high in metal.get(layer, []))
            if not joined and inside:
                nearest = min((vertex for each, vertex in vertices if each == layer),
                              key=lambda vertex: abs(vertex[0] - point[0]) + abs(vertex[1] - point[1]))
                if nearest[0] == point[0] or nearest[1] == point[1]:
                    bridges.append(f"NEW {layer} ( {point[0]} {point[1]} ) ( {nearest[0]} {nearest[1]} )")
                else:
                    bridges.append(f"NEW {layer} ( {point[0]} {point[1]} ) ( {nearest[0]} {point[1]} ) ( {nearest[0]} {nearest[1]} )")
                joined = True
            if joined:
                vertices.add((layer, point))
    # An old segment that a branch meets inside is written as two segments
    # meeting at that point: the same metal, with the point now one of its.
    old_lines = []
    for path in old_paths:
        points = path_points(path)
        plain = len(path["tokens"]) == 8 and path["tokens"][0] == "(" and path["tokens"][4] == "("
        cuts = [point for layer, start, end, point in splits
                if plain and layer == path["layer"] and on_segment(point, points[0], points[1])]
        if plain and cuts:
            ordered = sorted(set([points[0], points[1]] + cuts),
                             key=lambda each: abs(each[0] - points[0][0]) + abs(each[1] - points[0][1]))
            for first, second in zip(ordered, ordered[1:]):
                old_lines.append(f"NEW {path['layer']} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )")
        else:
            old_lines.append(path_text(path))
    return old_lines, kept, list(dict.fromkeys(bridges)), len(splits)


# Whether a point lies inside a straight segment, short of its ends
def on_segment(point, start, end):
    if start[0] == end[0] == point[0]:
        return min(start[1], end[1]) < point[1] < max(start[1], end[1])
    if start[1] == end[1] == point[1]:
        return min(start[0], end[0]) < point[0] < max(start[0], end[0])
    return False


def wiring(text):
    found = WIRING.search(text)
    if not found:
        return None
    return text[found.start():text.rstrip().rstrip(";").rstrip().__len__()].rstrip()


def main():
    parser = argparse.ArgumentParser(description="routed nets of one DEF put into another")
    parser.add_argument("--base", required=True, help="DEF that takes the wires")
    parser.add_argument("--routed", required=True, help="DEF whose wires of the named nets are taken")
    parser.add_argument("--nets", required=True, help="file of the net names, one a line")
    parser.add_argument("--branches", required=True, help="file of the nets whose wires are added to the base's")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers' wire widths")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    branches = {line.strip() for line in open(arguments.branches) if line.strip()}
    if not names:
        sys.exit("error: no nets to splice")
    if not branches <= set(names):
        sys.exit(f"error: branch nets that are not routed: {sorted(branches - set(names))[:5]}")

    widths = {}
    layer = None
    for line in open(arguments.lef):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = round(float(words[1].rstrip(";")) * 1000)
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
    if not widths:
        sys.exit(f"error: {arguments.lef} gives no layer widths")

    head, base, tail = net_statements(arguments.base)
    _, routed, _ = net_statements(arguments.routed)
    routed_by_name = dict(routed)
    wanted = set(names)
    spliced = 0
    bridged = 0
    cuts = 0
    output = []
    for name, text in base:
        key = name.replace("\\", "")
        if key not in wanted:
            output.append(text)
            continue
        source = routed_by_name.get(name)
        if source is None:
            sys.exit(f"error: net {key} is not in {arguments.routed}")
        new_wires = wiring(source)
        if new_wires is None:
            # A tie net that lost every load keeps its driver alone.
            connections = re.findall(r"\(\s*\S+\s+\S+\s*\)", source.split("+")[0])
            if len(connections) <= 1 and key not in branches:
                output.append(text)
                wanted.discard(key)
                continue
            sys.exit(f"error: net {key} has no wires in {arguments.routed}")
        old_wires = wiring(text)
        body = text.rstrip()
        if not body.endswith(";"):
            sys.exit(f"error: net {key} statement does not end")
        body = body[:-1].rstrip()
        if key in branches:
            if old_wires is None:
                sys.exit(f"error: branch net {key} has no wires of its own in {arguments.base}")
            old_lines, kept, bridges, cut = joined_branch(old_wires, new_wires, widths)
            head_text = body[:body.index(old_wires)].rstrip()
            wires = old_lines + [path_text(path) for path in kept] + bridges
            wires[0] = "+ ROUTED" + wires[0][3:]
            bridged += len(bridges)
            cuts += cut
            output.append(head_text + "\n      " + "\n      ".join(wires) + " ;")
        else:
            if old_wires is not None:
                sys.exit(f"error: net {key} is to be routed whole but has wires in {arguments.base}")
            output.append(f"{body}\n      {new_wires} ;")
        spliced += 1
        wanted.discard(key)
    if wanted:
        sys.exit(f"error: nets not in {arguments.base}: {sorted(wanted)[:5]}")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(head) + "\n")
        stream.write("\n".join(output) + "\n")
        stream.write("\n".join(tail))
    print(f"splice: {spliced} nets, {len(branches)} of them branches added to their wires "
          f"({cuts} old segments cut where a branch meets them, {bridged} bridges into old patches), into {arguments.output}")


if __name__ == "__main__":
    main()
