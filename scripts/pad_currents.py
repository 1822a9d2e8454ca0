#!/usr/bin/env python3
# ============================================================================
# pad_currents.py
# Current drawn through each bump pad of each rail
# ============================================================================
"""Sums the static drop analysis's branch currents at each feed point of the
bump plan and groups the feed points by pad.

Usage: pad_currents.py BUMPS_TOML IR_FOLDER
"""

import csv
import sys
import tomllib

PITCH_UM = 50.0
PAD_UM = 16.0
FEED_UM = 1.9


def feed_currents(path, points):
    """Current entering the net at each feed point. The analysis feeds a
    square of FEED_UM on M9 around each point, so a feed point's current is
    the sum over the branches with one end inside its square."""
    half = FEED_UM / 2.0
    boxes = [(x - half, y - half, x + half, y + half) for _, x, y in points]
    currents = [0.0] * len(points)

    def inside(layer, x, y):
        if layer != "M9":
            return -1
        for index, (x0, y0, x1, y1) in enumerate(boxes):
            if x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return -1

    with open(path) as handle:
        for row in csv.DictReader(handle):
            first = inside(row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"]))
            second = inside(row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))
            if first != second:
                for index in (first, second):
                    if index >= 0:
                        currents[index] += abs(float(row["Current"]))
    return {(layer, x, y): current for (layer, x, y), current in zip(points, currents)}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1], "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    status = 0
    print("rail  feed points, mean (um)  count  current (mA)")
    for net, points in sources.items():
        currents = feed_currents("%s/%s.current.csv" % (sys.argv[2], net), points)
        pads = {}
        for (layer, x, y), current in currents.items():
            # Feed points lie on the straps under a pad, at the pad's centre height
            column = round((x - PAD_UM / 2.0) // PITCH_UM)
            pads.setdefault((column, y), []).append((x, current))
        total = 0.0
        for (column, y), feeds in sorted(pads.items(), key=lambda item: (item[0][1], item[0][0])):
            centre = sum(x for x, _ in feeds) / len(feeds)
            current = sum(value for _, value in feeds)
            total += current
            if current == 0.0:
                status = 1
            print("%-4s  (%6.1f, %6.1f)    %d            %7.2f" % (net, centre, y, len(feeds), current * 1e3))
        print("%-4s  total                             %7.2f" % (net, total * 1e3))
    if status:
        sys.exit("PADS FAIL a pad draws no current: its feed points are not in the drop analysis")


if __name__ == "__main__":
    main()
