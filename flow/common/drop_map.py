#!/usr/bin/env python3
"""Static IR-drop map from the voltages of a sign-off run's ir folder."""
import argparse
import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import write_png  # noqa: E402


def colour(fraction):
    """Blue through green and yellow to red for 0 to 1"""
    stops = numpy.array([(20, 40, 160), (30, 170, 90), (240, 220, 40), (220, 30, 30)], dtype=float)
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(position)
    high = min(low + 1, len(stops) - 1)
    blend = position - low
    return tuple(int(value) for value in stops[low] * (1 - blend) + stops[high] * blend)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="NET.voltage.csv of signoff's ir folder")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True,
                        help="the rail's ideal voltage: the supply for VDD, 0 for VSS")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um, a whole number")
    parser.add_argument("--full-scale-mv", type=float, default=0.0,
                        help="drop shown in red; the worst drop when 0")
    args = parser.parse_args()

    # read the pin voltages
    points = []
    with open(args.csv) as handle:
        for row in csv.DictReader(handle):
            drop = abs(args.supply - float(row["Voltage"])) * 1000.0
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        print(f"drop_map: FAIL: no voltages in {args.csv}")
        return 1
    print(f"drop_map: {len(points)} pin voltages from {args.csv}")

    # draw each 1 um square at the worst drop of its pins
    columns = int(max(point[0] for point in points)) + 1
    rows = int(max(point[1] for point in points)) + 1
    worst = numpy.zeros((rows, columns))
    for x, y, drop, _ in points:
        worst[rows - 1 - int(y), int(x)] = max(worst[rows - 1 - int(y), int(x)], drop)
    full_scale = args.full_scale_mv or max(point[2] for point in points)
    size = max(int(args.scale), 1)
    image = numpy.full((rows * size, columns * size, 3), 15, dtype=numpy.uint8)
    for row, column in zip(*numpy.nonzero(worst)):
        image[row * size:(row + 1) * size, column * size:(column + 1) * size] = colour(worst[row, column] / full_scale)
    write_png(args.png, image)

    # report the worst spots
    points.sort(key=lambda point: -point[2])
    print(f"drop_map: worst {points[0][2]:.2f} mV at {points[0][3]} ({points[0][0]:.2f}, {points[0][1]:.2f}); "
          f"red is {full_scale:.2f} mV")
    for x, y, drop, name in points[1:5]:
        print(f"drop_map:       {drop:.2f} mV at {name} ({x:.2f}, {y:.2f})")
    print(f"drop_map: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
