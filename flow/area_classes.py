#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import lef_sizes  # noqa: E402

# CLASSES
# The first rule that matches an instance decides its class: names first, then masters.
RULES = [
    ("excluded", "master", r"^(fake|TAPCELL|FILLER|DECAP)"),
    ("spares", "name", r"^spare_"),
    ("ties", "master", r"^TIE"),
    ("memory gates", "name", r"\.u_bank\.u_(write|read|clock)_gate\.u_icg$"),
    ("register clock gates", "master", r"^ICG"),
    ("clock tree", "name", r"^(clkbuf_|clkload|clkinv_)"),
    ("registers", "master", r"^(DFF|SDF|ASYNC_DFF|DLL|DHL)"),
    ("hold buffers", "name", r"^hold\d+$"),
    ("port buffers", "name", r"^(input\d+|output\d+|scan_in_buffer_|scan_out_buffer_|scan_out_gate_)"),
    ("other buffers", "master", r"^(BUF|HB|CKBUF)"),
    ("inverters", "master", r"^(INV|CKINV)"),
    ("logic", "master", r""),
]
CLASSES = [name for name, _, _ in RULES if name != "excluded"]


def components(path):
    inside = False
    for line in Path(path).open():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                yield match.group(1).replace("\\", ""), match.group(2)
    raise SystemExit(f"FAIL  area_classes: no END COMPONENTS in {path}")


def classify(path, sizes):
    area = {name: 0.0 for name in CLASSES}
    count = {name: 0 for name in CLASSES}
    for instance, master in components(path):
        if master not in sizes:
            raise SystemExit(f"FAIL  area_classes: no LEF size for {master} ({instance})")
        for name, key, pattern in RULES:
            if re.search(pattern, instance if key == "name" else master):
                break
        if name == "excluded":
            continue
        width, height = sizes[master]
        area[name] += width * height
        count[name] += 1
    return area, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LABEL=DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    columns = []
    for item in args.defs:
        label, _, path = item.partition("=")
        columns.append((label, *classify(path, sizes)))

    print("class".ljust(22) + "".join(f"{label:>18}" for label, _, _ in columns))
    for name in CLASSES + ["total"]:
        row = name.ljust(22)
        for _, area, count in columns:
            value = sum(area.values()) if name == "total" else area[name]
            number = sum(count.values()) if name == "total" else count[name]
            row += f"{value:>10.1f} {number:>7}"
        print(row)


if __name__ == "__main__":
    main()
