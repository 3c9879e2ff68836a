#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN = "tx_valid"


def scale_arc(text, factor):
    # Every clock-to-output table of the pin.
    start = text.find(f'pin("{PIN}")')
    if start < 0:
        return None
    end = re.compile(r"^    (pin|bus)\(", re.M).search(text, start + 1)
    end = end.start() if end else len(text)
    block = text[start:end]
    groups = re.compile(r"timing_type : rising_edge;.*?(?=\n      timing\(\)|\Z)", re.S)
    scaled, count = groups.subn(lambda group: re.sub(r"values\(([^;]*)\);", lambda values: "values(" + re.sub(
        r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) * factor:.2f}", values.group(1)) + ");",
        group.group(0)), block)
    return text[:start] + scaled + text[end:] if count else None


def move_pin(text, change):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    match = re.search(rf"^\s*PIN {re.escape(PIN)}\s*$.*?^\s*END {re.escape(PIN)}\s*$", text, re.M | re.S)
    if not match:
        return None
    body = match.group(0)
    if change == "layer":
        body = re.sub(r"LAYER (\w+) ;", lambda layer: "LAYER M5 ;" if layer.group(1) == "M7" else "LAYER M7 ;", body)
    else:
        # Mirrored across the die, so that the pin stands on the opposite edge.
        def mirror(rect):
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            if min(x1, width - x2) < min(y1, height - y2):
                x1, x2 = width - x2, width - x1
            else:
                y1, y2 = height - y2, height - y1
            return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"
        body = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", mirror, body)
    return text[:match.start()] + body + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, default=1.2)
    args = parser.parse_args()

    out = Path(args.out)
    scaled = scale_arc(Path(args.lib).read_text(), args.factor)
    if scaled is None:
        print(f"FAIL  no clock-to-output arc of {PIN} in {args.lib}")
        return 1
    (out / Path(args.lib).name).write_text(scaled)
    for change in ("side", "layer"):
        moved = move_pin(Path(args.lef).read_text(), change)
        if moved is None:
            print(f"FAIL  no pin {PIN} in {args.lef}")
            return 1
        (out / f"trg_{change}.lef").write_text(moved)
    print(f"{PIN}: clock-to-output scaled by {args.factor:g}, and moved to the opposite edge and to another layer, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
