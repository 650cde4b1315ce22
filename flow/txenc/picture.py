#!/usr/bin/env python3
"""Placement picture from a boxes file or a partition database"""
import argparse
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from png import write_png  # noqa: E402

COLOURS = {
    "die": (40, 40, 40),
    "partition": (70, 110, 200),
    "queue": (150, 90, 190),
    "macro": (150, 90, 190),
    "passthrough": (240, 150, 40),
    "replay": (80, 190, 90),
    "buffer": (90, 200, 200),
    "clock": (120, 120, 120),
    "logic": (200, 200, 200),
    "tables": (80, 190, 90),
    "fifo_a": (60, 100, 230),
    "fifo_b": (130, 170, 250),
    "shifter": (240, 220, 40),
    "trellis": (240, 150, 40),
    "mapper": (220, 80, 160),
    "output": (245, 245, 245),
    "control": (160, 110, 70),
    "pin": (230, 60, 60),
}
MACRO_KINDS = ("partition", "queue", "macro")

# partition units by instance name
UNITS = {
    "u_tables": "tables",
    "u_copy": "tables",
    "u_fifo_a": "fifo_a",
    "u_fifo_b": "fifo_b",
    "u_shifter": "shifter",
    "u_trellis": "trellis",
    "u_mapper": "mapper",
    "u_scaler": "mapper",
    "u_output": "output",
    "u_sequencer": "control",
    "u_tone_gate": "control",
}
BUFFER_NAME = re.compile(r"(input|output|scan_in_buffer|scan_out_buffer|fanout|wire|load_slew|max_cap|max_length"
                         r"|place|rebuffer|split|clone|hold)[0-9]+")
CLOCK_PREFIXES = ("clkbuf_", "clkload", "delaybuf_")


def partition_boxes(odb_path, boxes_path):
    """Write the boxes of a partition database, with each cell under its unit.

    Runs under openroad -python. Synthesis flattens the partition, so only
    registers keep their unit's name. Every other cell takes the unit that
    most of the cells it connects to belong to, pass by pass out from the
    registers. Loads alone gave the FIFOs' read multiplexers to the shifter.
    """
    import odb

    database = odb.read_db(odb.dbDatabase.create(), odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDefUnits()

    def line(kind, box):
        return (f"{kind} {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} "
                f"{box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}\n")

    # sort the cells
    kinds = {}
    units = {}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if master.isBlock():
            kinds[name] = "macro"
        elif master.getType() != "CORE":
            continue
        elif name.startswith(CLOCK_PREFIXES):
            kinds[name] = "clock"
        elif BUFFER_NAME.fullmatch(name):
            kinds[name] = "buffer"
        else:
            kinds[name] = "unit"
        unit = UNITS.get(name.split(".")[0])
        if unit:
            units[name] = unit
        cells.append((name, inst))

    # Give each cell without a unit the unit of most of its neighbours
    neighbours = {}
    for name, inst in cells:
        neighbours[name] = [iterm.getInst().getName().replace("\\", "")
                            for pin in inst.getITerms() if pin.getNet() and pin.getNet().getSigType() == "SIGNAL"
                            for iterm in pin.getNet().getITerms() if iterm.getInst() != inst]
    passes = 0
    found = True
    while found:
        passes += 1
        found = {}
        for name, _ in cells:
            votes = collections.Counter(units[other] for other in neighbours[name] if other in units)
            if name not in units and votes:
                found[name] = votes.most_common(1)[0][0]
        units.update(found)
    print(f"picture: units for {len(units)} of {len(cells)} cells in {passes} passes")

    # write the die, the cells by kind and unit, and the pins
    count = 0
    with open(boxes_path, "w") as boxes:
        boxes.write(line("die", block.getDieArea()))
        for name, inst in cells:
            kind = kinds[name]
            if kind == "unit":
                kind = units.get(name, "logic")
            boxes.write(line(kind, inst.getBBox()))
            count += 1
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    boxes.write(line("pin", box))
                    count += 1
    print(f"picture: wrote {count} boxes of {odb_path} to {boxes_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes")
    parser.add_argument("png", nargs="?")
    parser.add_argument("--odb", help="write the boxes of this partition database first (under openroad -python)")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--width", type=int, help="pixels across the die, instead of --scale")
    parser.add_argument("--pin-size", type=int, default=0, help="smallest pin mark in pixels")
    args = parser.parse_args()

    if args.odb:
        partition_boxes(args.odb, args.boxes)
        if not args.png:
            return 0
    elif not args.png:
        parser.error("give the PNG to write, or --odb to write the boxes")

    # read the boxes
    boxes = []
    with open(args.boxes) as lines:
        for line in lines:
            kind, *numbers = line.split()
            if kind not in COLOURS or len(numbers) < 4:
                print(f"picture: FAIL: cannot read the box '{line.strip()}' in {args.boxes}")
                return 1
            boxes.append((kind, [float(value) for value in numbers[:4]]))
    die = next(box for kind, box in boxes if kind == "die")
    scale = args.width / (die[2] - die[0]) if args.width else args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    print(f"drawing {len(boxes)} boxes on {width} x {height} pixels")

    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def fill(box, colour, outline=0, least=0):
        x0 = int((box[0] - die[0]) * scale)
        x1 = int((box[2] - die[0]) * scale) + 1
        y0 = int((die[3] - box[3]) * scale)
        y1 = int((die[3] - box[1]) * scale) + 1
        # Grow a small box about its centre and move it inside the image, so
        # that an edge pin of a few tens of nm still shows whole.
        if x1 - x0 < least:
            x0 = min(max((x0 + x1 - least) // 2, 0), width - least)
            x1 = x0 + least
        if y1 - y0 < least:
            y0 = min(max((y0 + y1 - least) // 2, 0), height - least)
            y1 = y0 + least
        x0, x1 = max(x0, 0), min(x1, width)
        y0, y1 = max(y0, 0), min(y1, height)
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
        if kind in MACRO_KINDS:
            fill(box, (25, 25, 35))
            fill(box, COLOURS[kind], outline=3)
    for kind, box in boxes:
        if kind not in MACRO_KINDS and kind not in ("die", "pin"):
            fill(box, COLOURS[kind])
    for kind, box in boxes:
        if kind == "pin":
            if args.pin_size:
                fill(box, COLOURS[kind], least=args.pin_size)
            else:
                fill(box, COLOURS[kind], outline=1)

    # write the PNG
    write_png(args.png, image)
    print(f"wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
