#!/usr/bin/env python3
import argparse
import re

import numpy as np

from indexed_png import write_png

COLOURS = [
    (255, 255, 255),   # background
    (215, 215, 215),   # standard cells
    (120, 120, 120),   # macros
    (0, 0, 0),         # die and regions
    (220, 40, 40),     # ingest group
    (30, 110, 220),    # buffer group
    (30, 160, 60),     # configuration group
    (230, 140, 0),     # bank group
    (150, 50, 180),    # grid
]
GROUP_COLOUR = {"ingest": 4, "buffer": 5, "config": 6, "bank": 7}
GRID_COLOUR = 8
FRAME = 3


def read_def(path):
    units = 1000
    die = None
    components = []
    regions = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif words[0] in ("COMPONENTS", "REGIONS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    components.append((words[1], words[2], int(place.group(1)), int(place.group(2))))
            elif section == "REGIONS" and words[0] == "-":
                numbers = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", line) for value in value]
                regions.append(numbers)
    if die is None:
        raise SystemExit(f"spare_map: {path} has no DIEAREA")
    return units, die, components, regions


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, components, regions = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    scale = args.scale / units
    width = int(die[0] * scale) + 1
    height = int(die[1] * scale) + 1
    pixels = np.zeros((height, width), dtype=np.uint8)

    def fill(x, y, w, h, colour):
        x1, y1 = int(x * scale), int(y * scale)
        x2, y2 = max(x1 + 1, int((x + w) * scale)), max(y1 + 1, int((y + h) * scale))
        pixels[height - y2:height - y1, x1:x2] = colour

    def frame(x1, y1, x2, y2, colour, thickness=1):
        x1, y1, x2, y2 = (int(value * scale) for value in (x1, y1, x2, y2))
        for offset in range(thickness):
            pixels[max(0, height - 1 - y2 + offset):height - y1 - offset, max(0, x1 + offset)] = colour
            pixels[max(0, height - 1 - y2 + offset):height - y1 - offset, min(width - 1, x2 - offset)] = colour
            pixels[max(0, height - 1 - y2 + offset), max(0, x1):x2 + 1] = colour
            pixels[min(height - 1, height - 1 - y1 - offset), max(0, x1):x2 + 1] = colour

    groups = {}
    for name, master, x, y in components:
        if master not in sizes:
            raise SystemExit(f"spare_map: no LEF size for {master}")
        w, h = (value * units for value in sizes[master])
        spare = re.match(r"spare_([a-z]+)(\d*)_", name)
        if master.startswith(("fakeram", "fakeregfile")):
            fill(x, y, w, h, 2)
        elif spare:
            colour = GRID_COLOUR if spare.group(1) == "grid" else GROUP_COLOUR.get(spare.group(1), GRID_COLOUR)
            box = groups.setdefault(spare.group(1) + spare.group(2), [x, y, x + w, y + h, colour])
            box[:4] = min(box[0], x), min(box[1], y), max(box[2], x + w), max(box[3], y + h)
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            fill(x, y, w, h, 1)
    for x1, y1, x2, y2 in regions:
        frame(x1, y1, x2, y2, FRAME)

    # Each group is drawn as a filled box with a margin, so that it shows at this scale
    margin = 1.5 * units
    for name, (x1, y1, x2, y2, colour) in sorted(groups.items()):
        fill(x1 - margin, y1 - margin, x2 - x1 + 2 * margin, y2 - y1 + 2 * margin, colour)
        print(f"{name}: {x1 / units:.1f} {y1 / units:.1f} to {x2 / units:.1f} {y2 / units:.1f} um")
    frame(0, 0, die[0], die[1], FRAME, 2)
    write_png(args.out, pixels, COLOURS)


if __name__ == "__main__":
    main()
