#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILL|DECAP|TAPCELL)")
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")


def fail(message):
    print(f"SLVT SHARE FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, required=True, help="percent of the placed cells")
args = parser.parse_args()

path = Path(args.def_file)
if not path.is_file():
    fail(f"{path} is missing")
text = path.read_text(errors="replace")
section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail(f"no COMPONENTS section in {path}")

# COMPONENTS
flavours = Counter()
physical = Counter()
others = Counter()
unplaced = 0
declared = int(section.group(1))
components = [entry.split() for entry in section.group(2).split(";") if entry.strip()]
if len(components) != declared:
    fail(f"{path} declares {declared} components and holds {len(components)}")
for fields in components:
    if fields[0] != "-" or len(fields) < 3:
        fail(f"cannot read the component '{' '.join(fields[:6])}'")
    master = fields[2]
    if PHYSICAL_ONLY.match(master):
        physical[master.split("_")[0]] += 1
        continue
    match = CELL.search(master)
    if not match:
        others[master] += 1
        continue
    if not {"PLACED", "FIXED", "COVER"} & set(fields):
        unplaced += 1
        continue
    flavours[FLAVOURS.get(match.group(1), match.group(1))] += 1

if unplaced:
    fail(f"{unplaced} cells are not placed")
placed = sum(flavours.values())
if not placed:
    fail(f"no placed standard cells in {path}")

# SHARE
print(f"{path}: {placed} placed cells")
for flavour, count in flavours.most_common():
    print(f"  {flavour:5} {count:7} {100.0 * count / placed:6.2f}%")
print("left out: " + ", ".join(f"{count} {name}" for name, count in sorted({**physical, **others}.items())))
share = 100.0 * flavours["SLVT"] / placed
if share > args.limit:
    fail(f"SLVT is {share:.2f}% of the placed cells, above the limit of {args.limit:g}%")
print(f"SLVT SHARE PASS: {share:.2f}% of the placed cells, limit {args.limit:g}%")
