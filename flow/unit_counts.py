#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^=== (.+) ===$")
ROW = re.compile(r"^\s*(\d+)\s+([\d.]+|-)\s+(\S.*)$")
FLOP = re.compile(r"^(DFF|SDF)")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^BUF")


def read_report(path):
    modules = {}
    name = None
    for line in Path(path).read_text().splitlines():
        match = HEADER.match(line)
        if match:
            name = None if " " in match.group(1) else match.group(1)
            if name:
                modules[name] = {"cells": {}, "children": {}}
            continue
        if name is None:
            continue
        match = ROW.match(line)
        if not match:
            continue
        count, area, what = int(match.group(1)), match.group(2), match.group(3).strip()
        if area == "-":
            if what not in ("ports", "port bits", "submodules"):
                modules[name]["children"][what] = count
        elif what != "cells":
            modules[name]["cells"][what] = modules[name]["cells"].get(what, 0) + count
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    if name not in modules:
        sys.exit(f"unit_counts: no section for module {name}")
    result = dict(modules[name]["cells"])
    for child, count in modules[name]["children"].items():
        for cell, number in totals(modules, child, memo).items():
            result[cell] = result.get(cell, 0) + number * count
    memo[name] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", default="trg")
    args = parser.parse_args()

    modules = read_report(args.report)
    if args.top not in modules or not modules[args.top]["children"]:
        sys.exit(f"unit_counts: {args.top} has no units in {args.report}")
    memo = {}
    rows = [(child, totals(modules, child, memo)) for child in sorted(modules[args.top]["children"])]
    rows.append((f"{args.top} (own cells)", modules[args.top]["cells"]))
    print(f"{'unit':24s} {'cells':>8s} {'flops':>7s} {'inverters':>9s} {'buffers':>8s} {'macros':>6s}")
    sums = [0, 0, 0, 0, 0]
    for name, cells in rows:
        macros = sum(count for cell, count in cells.items() if cell.startswith("fake"))
        figures = [sum(cells.values()) - macros,
                   sum(count for cell, count in cells.items() if FLOP.match(cell)),
                   sum(count for cell, count in cells.items() if INVERTER.match(cell)),
                   sum(count for cell, count in cells.items() if BUFFER.match(cell)), macros]
        sums = [a + b for a, b in zip(sums, figures)]
        print(f"{name:24s} {figures[0]:8d} {figures[1]:7d} {figures[2]:9d} {figures[3]:8d} {figures[4]:6d}")
    print(f"{'total':24s} {sums[0]:8d} {sums[1]:7d} {sums[2]:9d} {sums[3]:8d} {sums[4]:6d}")


if __name__ == "__main__":
    main()
