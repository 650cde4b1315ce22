#!/usr/bin/env python3
"""Placement picture from the boxes that report_place.tcl writes."""
import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from png import write_png  # noqa: E402

COLOURS = {
    "die": (40, 40, 40),
    "partition": (70, 110, 200),
    "queue": (150, 90, 190),
    "passthrough": (240, 150, 40),
    "replay": (80, 190, 90),
    "buffer": (90, 200, 200),
    "logic": (200, 200, 200),
    "pin": (230, 60, 60),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    # read the boxes
    boxes = []
    with open(args.boxes) as lines:
        for line in lines:
            kind, *numbers = line.split()
            boxes.append((kind, [float(value) for value in numbers[:4]]))
    die = next(box for kind, box in boxes if kind == "die")
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    print(f"drawing {len(boxes)} boxes on {width} x {height} pixels")

    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def fill(box, colour, outline=0):
        x0 = max(int((box[0] - die[0]) * args.scale), 0)
        x1 = min(int((box[2] - die[0]) * args.scale) + 1, width)
        y0 = max(int((die[3] - box[3]) * args.scale), 0)
        y1 = min(int((die[3] - box[1]) * args.scale) + 1, height)
        if outline:
            image[y0:y1, x0:x0 + outline] = colour
            image[y0:y1, x1 - outline:x1] = colour
            image[y0:y0 + outline, x0:x1] = colour
            image[y1 - outline:y1, x0:x1] = colour
        else:
            image[y0:y1, x0:x1] = colour

    # draw macros as outlines, cells filled, pins on top
    fill(die, (15, 15, 15))
    for kind, box in boxes:
        if kind in ("partition", "queue"):
            fill(box, (25, 25, 35))
            fill(box, COLOURS[kind], outline=3)
    for kind, box in boxes:
        if kind in ("passthrough", "replay", "buffer", "logic"):
            fill(box, COLOURS[kind])
    for kind, box in boxes:
        if kind == "pin":
            fill(box, COLOURS[kind], outline=1)

    # write the PNG
    write_png(args.png, image)
    print(f"wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
