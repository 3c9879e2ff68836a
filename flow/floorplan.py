#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.56
ASPECT = 1.5                 # west to east over south to north
CORE_MARGIN = 2.16           # eight rows between die and core
SITE = 0.054
ROW = 0.27
HALO = 2.0                   # keep-out round every macro, for pin access and the macro grid
MIN_ROWS = 14.0              # narrower rows beside a macro get no tap
MIN_GAP = MIN_ROWS + 2 * HALO + 1.0   # a micron more, for the snap of rows and macros
ABUT = 0.3                   # between macro backs, room for the placer's move onto the track grid
STAGING_CHANNEL = MIN_GAP
EAST_STAGING_CHANNEL = 24.0  # 19 um left the east pair's read side over capacity at global route
STAGING_LIFT = 6.21          # 23 rows under the staging keep the south edge open from west to east
DICTIONARY_CHANNEL = 22.0
RETRY_CHANNEL = MIN_GAP

# MACRO KINDS
INPUT_BUFFER = "fakeram7_64x256"
HISTORY = "fakeregfile_128x64"
DICTIONARY = "fakeram_256x64"
STAGING = "fakeregfile_64x64"
RETRY = "fakeram_256x128"
COUNTS = {INPUT_BUFFER: 2, HISTORY: 8, DICTIONARY: 2, STAGING: 8, RETRY: 4}

# PIN LAYERS
# Horizontal layers serve the west and east edges, vertical ones the south and north.
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    counts = {}
    in_module = False
    for line in Path(path).open():
        if line.startswith("module "):
            in_module = True
            continue
        match = instance.match(line) if in_module else None
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def place_macros(width, height, sizes, stack_gap=0.0):
    """Macro lower-left corners in core coordinates, on the site and row grid, by kind and bank, and the
    routing channels between stacked macros."""
    ib_w, ib_h = sizes[INPUT_BUFFER]
    hi_w, hi_h = sizes[HISTORY]
    di_w, di_h = sizes[DICTIONARY]
    st_w, st_h = sizes[STAGING]
    re_w, re_h = sizes[RETRY]
    places = {}
    channels = []

    # With a stack gap, each gap between stacked macros is a routing channel that no cell may use.
    def stack(x, y, count, step, orient, width):
        spots = []
        for index in range(count):
            spots.append((x, y, orient))
            top = y + step
            y = snap_up(top + (stack_gap if stack_gap else ABUT), ROW)
            if stack_gap and index < count - 1:
                channels.append((x - HALO, top, x + width + HALO, y))
        return spots

    # Input buffers in the west corners, pins facing east
    places[INPUT_BUFFER] = [(0.0, 0.0, "MY"), (0.0, snap_down(height - ib_h, ROW), "MY")]

    # Retry buffer: two facing pairs along the north edge, backs together and against the east edge
    top = snap_down(height - re_h, ROW)
    east = snap_down(width - re_w - 0.5, SITE)
    third = snap_down(east - RETRY_CHANNEL - re_w, SITE)
    second = snap_down(third - ABUT - re_w, SITE)
    retry_west = snap_down(second - RETRY_CHANNEL - re_w, SITE)
    places[RETRY] = [(retry_west, top, "MY"), (second, top, "R0"), (third, top, "MY"), (east, top, "R0")]

    # Staging: two facing pairs two high, a tap row apart, the west pair ending where the retry buffer begins.
    # Columns four high left the write and read buses only M6 to cross them, and it overflowed.
    pair_west = snap_down(retry_west - ABUT - 2 * st_w - STAGING_CHANNEL, SITE)
    pair_east = snap_up(pair_west + 2 * st_w + STAGING_CHANNEL + MIN_GAP, SITE)
    places[STAGING] = []
    for west, channel in ((pair_west, STAGING_CHANNEL), (pair_east, EAST_STAGING_CHANNEL)):
        east_column = snap_down(west + st_w + channel, SITE)
        places[STAGING] += stack(west, STAGING_LIFT, 2, st_h, "MY", st_w) + stack(east_column, STAGING_LIFT, 2, st_h, "R0", st_w)
    if places[STAGING][1][1] + st_h > top:
        sys.exit("floorplan: staging and retry overlap; the outline is too low")

    # Dictionary: a facing pair on the north edge, its east macro backed against the retry buffer
    dictionary_east = snap_down(retry_west - ABUT - di_w, SITE)
    dictionary_west = snap_down(dictionary_east - DICTIONARY_CHANNEL - di_w, SITE)
    dictionary_bottom = snap_down(height - di_h, ROW)
    places[DICTIONARY] = [(dictionary_west, dictionary_bottom, "MY"), (dictionary_east, dictionary_bottom, "R0")]

    # History: two facing columns round the rotator, the east one backed against the dictionary
    history_west = snap_up(ib_w + MIN_GAP, SITE)
    history_east = snap_down(dictionary_west - ABUT - hi_w, SITE)
    if history_east - history_west - hi_w < MIN_GAP:
        sys.exit("floorplan: the rotator channel is too narrow for taps; the outline is too narrow")
    if pair_west - history_east - hi_w < MIN_GAP:
        sys.exit("floorplan: the rows between history and staging are too short for taps")
    bottom = snap_up((height - 4 * hi_h - 3 * stack_gap) / 2, ROW)
    places[HISTORY] = stack(history_west, bottom, 4, hi_h, "MY", hi_w) + stack(history_east, bottom, 4, hi_h, "R0", hi_w)
    return places, channels


def spread(names, start, end, layers, along):
    """Places on the tracks of the given layers, evenly over [start, end], alternating layers."""
    slots = []
    per_layer = [names[index::len(layers)] for index in range(len(layers))]
    for layer, group in zip(layers, per_layer):
        offset, pitch = TRACKS[layer]
        if not group:
            continue
        step = (end - start) / len(group)
        if step < 2 * pitch:
            sys.exit(f"floorplan: {len(group)} pins do not fit on {layer} between {start:.1f} and {end:.1f} um")
        for index, name in enumerate(group):
            position = along + start + (index + 0.5) * step
            slots.append((name, layer, offset + round((position - offset) / pitch) * pitch))
    return slots


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def place_pins(width, height):
    """Pin centres on the die edge: west AXI, east TX, RX and link_clk, south APB, scan, test, resets and clocks."""
    die_w, die_h = width + 2 * CORE_MARGIN, height + 2 * CORE_MARGIN
    pins = []

    # WEST
    axi = ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast"] + bits("s_axis_tkeep", 32) + bits("s_axis_tdata", 256)
    for name, layer, y in spread(axi, 0.30 * die_h, 0.70 * die_h, ["M4", "M6"], 0.0):
        pins.append((name, layer, 0.0, y))

    # EAST
    retry_bottom = CORE_MARGIN + height - 84.0
    tx = ["tx_valid", "tx_ready"] + bits("tx_start", 16) + bits("tx_end", 16) + bits("tx_data", 512)
    for name, layer, y in spread(tx[::-1], 0.24 * die_h, retry_bottom - 4.0, ["M4", "M6"], 0.0):
        pins.append((name, layer, die_w, y))
    pins.append(("link_clk", "M4", die_w, snap(0.21 * die_h, 0.048) + 0.012))
    rx = ["rx_valid"] + bits("rx_data", 64)
    for name, layer, y in spread(rx[::-1], 0.04 * die_h, 0.19 * die_h, ["M4", "M6"], 0.0):
        pins.append((name, layer, die_w, y))

    # SOUTH
    wanted = []
    for index in range(32):
        x = (0.04 + 0.92 * index / 31) * die_w
        wanted += [(f"scan_in[{index}]", x - 0.5), (f"scan_out[{index}]", x + 0.5)]
    wanted += [("core_clk", 0.46 * die_w), ("core_rst_n", 0.40 * die_w), ("scan_clk", 0.50 * die_w),
               ("test_mode", 0.42 * die_w), ("scan_en", 0.44 * die_w), ("apb_clk", 0.54 * die_w),
               ("apb_rst_n", 0.56 * die_w), ("link_rst_n", 0.80 * die_w)]
    apb = ["apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr", "apb_irq"]
    apb += bits("apb_paddr", 12) + bits("apb_pwdata", 32) + bits("apb_prdata", 32)
    wanted += [(name, (0.58 + 0.20 * index / len(apb)) * die_w) for index, name in enumerate(apb)]
    offset, pitch = TRACKS["M5"]
    taken = set()
    for name, x in sorted(wanted, key=lambda item: item[1]):
        track = round((x - offset) / pitch)
        while any(abs(track - other) < 3 for other in taken):
            track += 1
        taken.add(track)
        pins.append((name, "M5", offset + track * pitch, 0.0))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline", nargs=2, type=float, help="core width and height in um, once frozen")
    parser.add_argument("--stack-gap", type=float, default=0.0,
                        help="um between stacked history and staging macros, kept free of cells for routing")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    for kind, count in COUNTS.items():
        if masters.get(kind, 0) != count:
            sys.exit(f"floorplan: the netlist has {masters.get(kind, 0)} of {kind}, the floorplan places {count}")
    unknown = sorted(name for name in masters if name not in sizes)
    if unknown:
        sys.exit(f"floorplan: no LEF size for {', '.join(unknown[:5])}")
    macro_area = sum(sizes[kind][0] * sizes[kind][1] * count for kind, count in COUNTS.items())
    # Every flop is swapped for its scan twin before placement, so it is sized as that twin.
    placed = {name: re.sub(r"^DFF([HL])QNx(\d)_", r"SDF\1x\2_", name) for name in masters if name not in COUNTS}
    placed = {name: twin if twin in sizes else name for name, twin in placed.items()}
    cell_area = sum(sizes[placed[name]][0] * sizes[placed[name]][1] * masters[name] for name in placed)

    # OUTLINE
    if args.outline:
        width, height = args.outline
    else:
        core_area = (cell_area + macro_area) / UTILIZATION
        width = math.sqrt(core_area * ASPECT)
        height = core_area / width
    width, height = snap(width, SITE), snap(height, ROW)
    places, channels = place_macros(width, height, sizes, args.stack_gap)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die = (0, 0, width + 2 * CORE_MARGIN, height + 2 * CORE_MARGIN)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height)
    (out / "outline.mk").write_text(
        "# Written by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(f'{value:.3f}' for value in die)}\n"
        f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}\n")

    lines = ["# Written by flow/floorplan.py", "source $::env(FLOW_DIR)/macro_place.tcl", ""]
    for kind, spots in places.items():
        lines.append(f"place_bank_group {kind} {{")
        for x, y, orient in spots:
            lines.append(f"  {{{CORE_MARGIN + x:.3f} {CORE_MARGIN + y:.3f} {orient}}}")
        lines.append("}")
    for x_low, y_low, x_high, y_high in channels:
        lines.append(f"routing_channel {CORE_MARGIN + x_low:.3f} {CORE_MARGIN + y_low:.3f} "
                     f"{CORE_MARGIN + x_high:.3f} {CORE_MARGIN + y_high:.3f}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    pins = place_pins(width, height)
    lines = ["# Written by flow/floorplan.py"]
    for name, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "core_um": [width, height], "die_um": list(die[2:]), "core_margin_um": CORE_MARGIN,
        "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / (width * height), 4), "halo_um": HALO,
        "min_rows_um": MIN_ROWS, "min_gap_um": MIN_GAP, "staging_channel_um": STAGING_CHANNEL,
        "pins": {name: layer for name, layer, _, _ in pins},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: core {width:.2f} x {height:.2f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization {100 * summary['utilization']:.1f}%")


if __name__ == "__main__":
    main()
