#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

HISTORY = "fakeregfile_128x64"
DBU = 0.001

# DRAWING LAYERS
OUTLINE = 1
MACRO = 2
PIN_EDGE = 3
CHANNEL = 4
LEVELS = [(1, 10, "#ffb000"), (2, 11, "#ff4000"), (3, 12, "#a00000")]   # tracks over in one gcell, all layers


def read_map(path):
    layers, xs, ys, gcells, macros, pins, guides = [], [], [], {}, [], defaultdict(list), {}
    for line in open(path):
        kind, _, rest = line.partition(" ")
        if kind == "g":
            words = [int(word) for word in rest.split()]
            gcells[(words[0], words[1])] = list(zip(words[2::2], words[3::2]))
        elif kind == "layers":
            layers = [item.strip("{}").split()[0] for item in rest.replace("} {", "}|{").split("|")]
        elif kind == "gcells_x":
            xs = [float(value) for value in rest.split()]
        elif kind == "gcells_y":
            ys = [float(value) for value in rest.split()]
        elif kind == "macro":
            name, master, orient, *box = rest.split()
            macros.append((name, master, orient, tuple(float(value) for value in box)))
        elif kind == "pin":
            inst, _, net = rest.split()
            pins[inst].append(net)
        elif kind == "guide":
            net, _, boxes = rest.strip().partition(" ")
            guides[net] = [(words[0], *map(float, words[1:])) for words in (box.split() for box in boxes.split(";"))]
    if not gcells or not layers:
        sys.exit(f"congestion: {path} holds no gcell grid")
    return layers, xs, ys, gcells, macros, pins, guides


def gcell_box(xs, ys, i, j):
    x_high = xs[i + 1] if i + 1 < len(xs) else 2 * xs[i] - xs[i - 1]
    y_high = ys[j + 1] if j + 1 < len(ys) else 2 * ys[j] - ys[j - 1]
    return xs[i], ys[j], x_high, y_high


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def history_columns(macros):
    """The history memories grouped by column, west first, with the x of each column's pin edge."""
    columns = defaultdict(list)
    for name, master, orient, box in macros:
        if master == HISTORY:
            columns[round(box[0], 1)].append((name, orient, box))
    result = []
    for _, members in sorted(columns.items()):
        orient = members[0][1]
        box = (min(m[2][0] for m in members), min(m[2][1] for m in members),
               max(m[2][2] for m in members), max(m[2][3] for m in members))
        # The pins are on the west edge of an unturned macro, so a mirrored one has them on the east edge.
        edge = box[0] if orient == "R0" else box[2]
        result.append({"names": [m[0] for m in members], "orient": orient, "box": box, "edge": edge})
    return result


def net_counts(columns, pins, guides):
    counts = {}
    for index, column in enumerate(columns):
        nets = {net for name in column["names"] for net in pins.get(name, [])}
        counts[f"history column {index} ({column['orient']}) pin nets"] = len(nets)
    if len(columns) != 2:
        return counts, None
    west, east = columns
    channel = (west["box"][2], max(west["box"][1], east["box"][1]), east["box"][0], min(west["box"][3], east["box"][3]))
    through, across, edge_crossing = set(), set(), set()
    east_edge = east["edge"]
    for net, boxes in guides.items():
        reach_west = reach_east = False
        for _, x0, y0, x1, y1 in boxes:
            if x1 > channel[0] and x0 < channel[2] and y1 > channel[1] and y0 < channel[3]:
                through.add(net)
                reach_west |= x0 <= channel[0]
                reach_east |= x1 >= channel[2]
            if x0 < east_edge < x1 and y1 > east["box"][1] and y0 < east["box"][3]:
                edge_crossing.add(net)
        if reach_west and reach_east:
            across.add(net)
    counts["nets routed through the rotator channel"] = len(through)
    counts["nets crossing the channel west to east"] = len(across)
    counts["nets crossing the east column's pin edge"] = len(edge_crossing)
    return counts, channel


def overflow_tables(layers, xs, ys, gcells, macros):
    by_layer, gcells_over = Counter(), Counter()
    by_region = defaultdict(Counter)
    for (i, j), values in gcells.items():
        x0, y0, x1, y1 = gcell_box(xs, ys, i, j)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        region = next((master for _, master, _, box in macros if inside(*centre, box)), "standard cells")
        for layer, (capacity, usage) in zip(layers, values):
            if usage > capacity:
                by_layer[layer] += usage - capacity
                gcells_over[layer] += 1
                by_region[region][layer] += usage - capacity
    return by_layer, gcells_over, by_region


def draw(image, xs, ys, gcells, macros, columns, channel):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("congestion")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

    box(OUTLINE, 0, 0, xs[-1] + (xs[-1] - xs[-2]), ys[-1] + (ys[-1] - ys[-2]))
    for _, _, _, (x0, y0, x1, y1) in macros:
        box(MACRO, x0, y0, x1, y1)
    for column in columns:
        box(PIN_EDGE, column["edge"] - 0.15, column["box"][1], column["edge"] + 0.15, column["box"][3])
    if channel:
        box(CHANNEL, *channel)
    for (i, j), values in gcells.items():
        over = sum(max(0, usage - capacity) for capacity, usage in values)
        level = [number for threshold, number, _ in LEVELS if over >= threshold]
        if level:
            box(level[-1], *gcell_box(xs, ys, i, j))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    styles = [(OUTLINE, "#000000", 1), (MACRO, "#808080", 0), (CHANNEL, "#2060ff", 1), (PIN_EDGE, "#0030c0", 0)]
    styles += [(number, colour, 0) for _, number, colour in LEVELS]
    view.clear_layers()
    for number, colour, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = int(colour[1:], 16)
        node.fill_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.width = 2 if number in (OUTLINE, CHANNEL) else 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(-2, -2, xs[-1] + 3, ys[-1] + 3))
    view.save_image(image, 1600, int(1600 * (ys[-1] + 5) / (xs[-1] + 5)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map", help="file written by flow/congestion_map.tcl")
    parser.add_argument("--image", help="PNG to draw")
    parser.add_argument("--limit", type=int, help="fail when the overflow exceeds this many tracks")
    args = parser.parse_args()

    layers, xs, ys, gcells, macros, pins, guides = read_map(args.map)
    by_layer, gcells_over, by_region = overflow_tables(layers, xs, ys, gcells, macros)

    print(f"{'layer':8}{'tracks over':>14}{'gcells over':>14}")
    for layer in layers:
        print(f"{layer:8}{by_layer[layer]:>14}{gcells_over[layer]:>14}")
    total = sum(by_layer.values())
    print(f"{'total':8}{total:>14}{sum(gcells_over.values()):>14}")
    print()
    print(f"{'region':24}" + "".join(f"{layer:>7}" for layer in layers))
    for region, counts in sorted(by_region.items(), key=lambda item: -sum(item[1].values())):
        print(f"{region:24}" + "".join(f"{counts[layer]:>7}" for layer in layers))
    print()

    columns = history_columns(macros)
    counts, channel = net_counts(columns, pins, guides)
    for name, count in counts.items():
        print(f"{name}: {count}")
    if channel:
        print("rotator channel: x %.1f to %.1f um, y %.1f to %.1f um" % (channel[0], channel[2], channel[1], channel[3]))

    if args.image:
        draw(args.image, xs, ys, gcells, macros, columns, channel)
    if args.limit is not None and total > args.limit:
        print(f"FAIL  global route overflow {total} tracks, limit {args.limit}")
        sys.exit(1)


if __name__ == "__main__":
    main()
