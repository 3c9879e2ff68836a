#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
LAYER = re.compile(r"\+ LAYER (\S+)")
PLACED = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
BUS = re.compile(r"^(.*)\[(\d+)\]$")
SIDES = ["west", "south", "east", "north"]


def read_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for block in section.split("\n    - ")[1:]:
        match = PIN.match("    - " + block.splitlines()[0])
        if not match or "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = LAYER.search(block)
        place = PLACED.search(block)
        if not layer or not place:
            sys.exit(f"pin_table: pin {match.group(1)} has no layer or place")
        pins.append((match.group(1), match.group(2).split("DIRECTION ")[1].split()[0].lower(), layer.group(1),
                     int(place.group(1)) / units, int(place.group(2)) / units))
    return box, pins


def side_of(box, x, y):
    distances = [x - box[0], y - box[1], box[2] - x, box[3] - y]
    return SIDES[distances.index(min(distances))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    box, pins = read_pins(args.def_file)
    groups = defaultdict(list)
    for name, direction, layer, x, y in pins:
        side = side_of(box, x, y)
        match = BUS.match(name)
        base = match.group(1) if match else name
        index = int(match.group(2)) if match else None
        along = y if side in ("west", "east") else x
        groups[(side, base, direction, layer)].append((index, along))

    rows = []
    for (side, base, direction, layer), members in groups.items():
        indexes = [index for index, _ in members if index is not None]
        name = f"{base}[{max(indexes)}:{min(indexes)}]" if indexes and len(indexes) > 1 else \
            (f"{base}[{indexes[0]}]" if indexes else base)
        steps = {later - earlier for earlier, later in zip(sorted(indexes), sorted(indexes)[1:])}
        if steps == {2}:
            name += " odd bits" if indexes[0] % 2 else " even bits"
        elif len(steps) > 1:
            name += " part"
        positions = [along for _, along in members]
        span = f"{min(positions):.1f}" if len(positions) == 1 else f"{min(positions):.1f} to {max(positions):.1f}"
        rows.append((SIDES.index(side), min(positions), side, name, direction, layer, len(members), span))
    rows.sort()

    header = ("side", "pins", "dir", "layer", "count", "position (um)")
    table = [(side, name, direction, layer, str(count), span) for _, _, side, name, direction, layer, count, span in rows]
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
