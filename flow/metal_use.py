#!/usr/bin/env python3
"""Use of one routing layer between a lane's two macro columns, from the final DEF."""

import argparse
import re
import sys


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def clip(low, high, box_low, box_high):
    return max(0.0, min(high, box_high) - max(low, box_low))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--layer", default="Metal4")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    component = re.compile(r"^\s*- (g_lane\\\[%d\\\]\.u_lane\.u_\w+\.u_macro) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)" % args.lane)
    route_start = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (.*)")
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")

    units = None
    macros = []
    tracks = None
    signal_length = 0.0
    supply = []
    section = None
    with open(args.def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("TRACKS X") and line.split()[-2] == args.layer:
                words = line.split()
                tracks = (int(words[2]), int(words[4]), int(words[6]))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("NETS"):
                section = "nets"
                if len(macros) < 2:
                    sys.exit("metal use: fewer than two macros found in lane %d" % args.lane)
                box = gap_box(macros, sizes, units)
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = component.match(line)
                if found:
                    macros.append((found.group(2), int(found.group(3)), int(found.group(4)), found.group(5)))
            elif section == "special" and args.layer in line:
                found = re.search(r"(?:\+ ROUTED|NEW) %s (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % args.layer, line)
                if found and found.group(4) in ("*", found.group(2)):
                    width, x, y0 = (int(value) for value in found.groups()[:3])
                    y1 = y0 if found.group(5) == "*" else int(found.group(5))
                    supply.append((x, width, min(y0, y1), max(y0, y1)))
            elif section == "nets":
                found = route_start.search(line)
                if not found or found.group(1) != args.layer:
                    continue
                points = point.findall(found.group(2))
                last = None
                for x_text, y_text in points:
                    x = last[0] if x_text == "*" else int(x_text)
                    y = last[1] if y_text == "*" else int(y_text)
                    if last is not None:
                        signal_length += segment_in_box(last, (x, y), box)
                    last = (x, y)

    if units is None or tracks is None:
        sys.exit("metal use: no units or no %s tracks in the DEF" % args.layer)
    x0, y0, x1, y1 = box
    height = y1 - y0
    start, count, step = tracks
    inside = [start + index * step for index in range(count) if x0 <= start + index * step <= x1]
    blocked = set()
    for x, width, low, high in supply:
        if clip(low, high, y0, y1) <= 0:
            continue
        for track in inside:
            if abs(track - x) < width / 2 + step:
                blocked.add(track)
    free = len(inside) - len(blocked)
    capacity = len(inside) * height
    print("layer %s, lane %d column gap: x %.2f to %.2f um, y %.2f to %.2f um" %
          (args.layer, args.lane, x0 / units, x1 / units, y0 / units, y1 / units))
    print("tracks %d, under supply wires %d, free %d" % (len(inside), len(blocked), free))
    print("signal wire %.0f um of %.0f um on all tracks: %.1f%%" %
          (signal_length / units, capacity / units, 100.0 * signal_length / capacity))
    if free > 0:
        print("signal wire on the free tracks: %.1f%%" % (100.0 * signal_length / (free * height)))


def gap_box(macros, sizes, units):
    boxes = []
    for master, x, y, orient in macros:
        if master not in sizes:
            sys.exit("metal use: no size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width * units, y + height * units))
    west = min(box[0] for box in boxes)
    outer = [box for box in boxes if box[0] == west]
    inner = [box for box in boxes if box[0] != west]
    if not inner:
        sys.exit("metal use: the lane's macros stand in one column")
    x0 = max(box[2] for box in outer)
    x1 = min(box[0] for box in inner)
    if x1 < x0:
        outer, inner = inner, outer
        x0 = max(box[2] for box in outer)
        x1 = min(box[0] for box in inner)
    y0 = min(box[1] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return (x0, y0, x1, y1)


def segment_in_box(start, end, box):
    x0, y0, x1, y1 = box
    if start[0] == end[0]:
        if not x0 <= start[0] <= x1:
            return 0.0
        return clip(min(start[1], end[1]), max(start[1], end[1]), y0, y1)
    if start[1] == end[1]:
        if not y0 <= start[1] <= y1:
            return 0.0
        return clip(min(start[0], end[0]), max(start[0], end[0]), x0, x1)
    sys.exit("metal use: a diagonal wire from %s to %s" % (start, end))


if __name__ == "__main__":
    main()
