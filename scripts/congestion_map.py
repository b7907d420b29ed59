#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

from indexed_png import write_png

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Colour ramp from idle to full, as (percent, red, green, blue)
RAMP = [
    (0, 20, 24, 82),
    (25, 33, 102, 172),
    (45, 53, 183, 121),
    (65, 222, 214, 57),
    (80, 244, 130, 32),
    (100, 180, 20, 30),
]

# Digits and the percent sign, five columns by seven rows
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
}

# Palette entries after the ramp
LEVELS = 101
MACRO = LEVELS
OUTLINE = LEVELS + 1
PAPER = LEVELS + 2
INK = LEVELS + 3


def fail(message):
    print(f"CONGESTION MAP FAIL: {message}")
    sys.exit(1)


def palette():
    percent = np.arange(LEVELS)
    anchors = np.array(RAMP, dtype=float)
    colours = np.stack([np.interp(percent, anchors[:, 0], anchors[:, channel]) for channel in (1, 2, 3)], axis=1)
    extra = np.array([[150, 150, 150], [255, 255, 255], [255, 255, 255], [0, 0, 0]])  # macro, outline, paper, ink
    return np.vstack([colours, extra]).round().astype(np.uint8)


def draw_text(pixels, text, left, top, size):
    for index, character in enumerate(text):
        glyph = np.array([[bit == "1" for bit in row] for row in GLYPHS[character]])
        block = np.kron(glyph, np.ones((size, size), dtype=bool))
        x = left + index * 6 * size
        pixels[top:top + block.shape[0], x:x + block.shape[1]][block] = INK


def pixel(microns, die, pixels, flip=False):
    ends = [pixels - 1, 0] if flip else [0, pixels - 1]
    return int(round(np.interp(microns, [0, die], ends)))


parser = argparse.ArgumentParser(description="Heat map of the global router's gcell usage.")
parser.add_argument("--usage", required=True, help="CSV of gcells from scripts/gcell_usage.tcl")
parser.add_argument("--macros", required=True, help="CSV of macro outlines")
parser.add_argument("--source", default="", help="design the gcells were read from, for the summary")
parser.add_argument("--column", default="total", choices=LAYERS + ["total"])
parser.add_argument("--threshold", type=float, default=80.0, help="percent")
parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in (args.usage, args.macros):
    if not Path(path).is_file():
        fail(f"{path} is missing")

# GCELLS
table = np.genfromtxt(args.usage, delimiter=",", names=True)
if table.size == 0:
    fail(f"{args.usage} holds no gcells")
x_lines = np.unique(table["x1"])
y_lines = np.unique(table["y1"])
columns = np.searchsorted(x_lines, table["x1"])
rows = np.searchsorted(y_lines, table["y1"])
usage = np.full((len(y_lines), len(x_lines)), np.nan)
usage[rows, columns] = table[args.column]
if np.isnan(usage).any():
    fail(f"{np.isnan(usage).sum()} gcells have no {args.column} usage")
die_x = table["x2"].max()
die_y = table["y2"].max()

# MACROS
macros = np.genfromtxt(args.macros, delimiter=",", names=True, dtype=None, encoding="ascii", ndmin=1)
centre_x = (x_lines + np.append(x_lines[1:], die_x)) / 2
centre_y = (y_lines + np.append(y_lines[1:], die_y)) / 2
covered = np.zeros(usage.shape, dtype=bool)
for macro in macros:
    inside_x = (centre_x > macro["x1"]) & (centre_x < macro["x2"])
    inside_y = (centre_y > macro["y1"]) & (centre_y < macro["y2"])
    covered |= np.outer(inside_y, inside_x)

# SUMMARY
# Gcells under a macro are left out, since the macro's blockage reads as usage.
open_usage = usage[~covered]
hottest = np.unravel_index(np.argmax(np.where(covered, -1.0, usage)), usage.shape)
above = int((open_usage > args.threshold).sum())
layers = "M2-M7 summed" if args.column == "total" else args.column
source = f" in {args.source}" if args.source else ""
print(
    f"congestion from the global router's gcell usage{source}, {layers}, outside {len(macros)} macros: "
    f"max {open_usage.max():.1f}% at ({x_lines[hottest[1]]:.1f}, {y_lines[hottest[0]]:.1f}) um, "
    f"mean {open_usage.mean():.1f}%, {above} of {open_usage.size} gcells above {args.threshold:.0f}%"
)

# MAP
# North is up, so the rows are flipped. Macros are grey with a white outline.
levels = np.clip(np.round(usage), 0, LEVELS - 1).astype(np.uint8)
levels[covered] = MACRO
scale = args.scale
heat = np.kron(levels[::-1], np.ones((scale, scale), dtype=np.uint8))
map_height, map_width = heat.shape
for macro in macros:
    left, right = pixel(macro["x1"], die_x, map_width), pixel(macro["x2"], die_x, map_width)
    top, bottom = pixel(macro["y2"], die_y, map_height, True), pixel(macro["y1"], die_y, map_height, True)
    heat[top:bottom + 1, [left, right]] = OUTLINE
    heat[[top, bottom], left:right + 1] = OUTLINE

# COLOUR SCALE
margin = 10
text_size = 2
bar_height = 14
label_height = 7 * text_size
image = np.full((margin + map_height + margin + bar_height + 4 + label_height + margin, map_width + 2 * margin),
                PAPER, dtype=np.uint8)
image[margin:margin + map_height, margin:margin + map_width] = heat
bar_top = 2 * margin + map_height
bar_left = 3 * margin
bar_width = map_width // 2
bar_levels = np.linspace(0, LEVELS - 1, bar_width).round().astype(np.uint8)
image[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = bar_levels
for percent in range(0, 101, 20):
    label = f"{percent}%"
    tick = bar_left + int(round(percent / 100 * (bar_width - 1)))
    image[bar_top + bar_height:bar_top + bar_height + 3, tick] = INK
    draw_text(image, label, tick - len(label) * 3 * text_size, bar_top + bar_height + 4, text_size)

write_png(args.out, image, palette())
