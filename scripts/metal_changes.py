#!/usr/bin/env python3
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_nets(path):
    """Routing text of every signal net, by name, and the DEF's units."""
    units = None
    nets = {}
    section = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(";") and name is not None:
                body = " ".join(text)
                start = body.find("+ ROUTED")
                nets[name] = body[start:] if start >= 0 else ""
                name = None
    if units is None or not nets:
        sys.exit(f"metal_changes: {path} has no units or no nets")
    return units, nets


def wiring(route, units):
    """Length of wire per layer in um, and the vias by name"""
    lengths = collections.Counter()
    vias = collections.Counter()
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", route):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(piece)
        previous = None
        for x, y in points:
            if previous is not None:
                px, py = previous
                x = px if x == "*" else x
                y = py if y == "*" else y
                lengths[layer] += (abs(int(x) - int(px)) + abs(int(y) - int(py))) / units
            previous = (x if x != "*" else previous[0], y if y != "*" else previous[1]) if previous else (x, y)
        after = piece[piece.rfind(")") + 1:].split() if ")" in piece else []
        for word in after:
            if word not in (";", "+", "RECT", "MASK", "VIRTUAL") and not word.startswith(("(", "-")):
                vias[word] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--revision", required=True, help="DEF of the metal revision")
    args = parser.parse_args()

    units, base = read_nets(args.base)
    _, revision = read_nets(args.revision)
    changed = sorted(name for name in set(base) | set(revision) if base.get(name) != revision.get(name))
    layers = collections.Counter()
    cuts = collections.Counter()
    print(f"{'net':48s} {'base um':>9s} {'metal um':>9s}  layers")
    for name in changed:
        old, old_vias = wiring(base.get(name, ""), units)
        new, new_vias = wiring(revision.get(name, ""), units)
        for layer in set(old) | set(new):
            layers[layer] += 1
        for via in set(old_vias) | set(new_vias):
            cuts[via] += 1
        used = " ".join(sorted(layer for layer in set(old) | set(new) if old[layer] or new[layer]))
        state = "new" if name not in base else "gone" if name not in revision else ""
        print(f"{name:48s} {sum(old.values()):9.2f} {sum(new.values()):9.2f}  {used} {state}")
    print(f"nets whose wiring changed: {len(changed)}")
    print("metal layers changed: " + ", ".join(f"{layer} ({count} nets)" for layer, count in sorted(layers.items())))
    print("vias changed: " + ", ".join(f"{via} ({count} nets)" for via, count in sorted(cuts.items())))


if __name__ == "__main__":
    main()
