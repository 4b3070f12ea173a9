#!/usr/bin/env python3
"""Maps of the static drop at 1.25x peak power from the sign-off's voltage tables.

usage: ir_maps.py [--top DIR] [--node DIR] [--top-def DEF] [--node-def DEF]
                  [--lef LEF ...] [--bumps TOML] [--out DIR]
"""
import argparse
import math
import os
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_sum import PEAK_SCALE, RAILS, TableError, read_supply, read_table  # noqa: E402

# viridis, sampled
PALETTE = [(0x44, 0x01, 0x54), (0x3b, 0x52, 0x8b), (0x21, 0x91, 0x8c), (0x5e, 0xc9, 0x62), (0xfd, 0xe7, 0x25)]
LEVELS = 32
INK = 0x000000
OUTLINE = 0x606060


def level_color(level):
    position = level / (LEVELS - 1) * (len(PALETTE) - 1)
    low = min(int(position), len(PALETTE) - 2)
    fraction = position - low
    red, green, blue = (round(a + (b - a) * fraction) for a, b in zip(PALETTE[low], PALETTE[low + 1]))
    return (red << 16) | (green << 8) | blue


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise TableError(f"no macro size in {' '.join(paths)}")
    return sizes


def read_def(path, sizes):
    """Return the die box and the boxes of the instances of the LEF macros, in um."""
    units = None
    die = None
    blocks = {}
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = [number / units for number in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = placement.match(line)
                if found and found.group(2) in sizes:
                    name, master, x, y, orient = found.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = int(x) / units, int(y) / units
                    blocks[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
    if die is None or not in_components:
        raise TableError(f"{path} has no die area or components")
    return die, blocks


def bump_pads(path, rail):
    with open(path, "rb") as source:
        points = tomllib.load(source)["power"]["sources"][rail]
    clusters = []
    for _, x, y in sorted(points, key=lambda point: (point[1], point[2])):
        for cluster in clusters:
            if abs(cluster[0][0] - x) < 20 and abs(cluster[0][1] - y) < 20:
                cluster.append((x, y))
                break
        else:
            clusters.append([(x, y)])
    pads = []
    for cluster in clusters:
        xs = [x for x, _ in cluster]
        ys = [y for _, y in cluster]
        center_x, center_y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        pads.append((center_x - 8, center_y - 8, center_x + 8, center_y + 8))
    return pads


def bins(die, bin_um):
    columns = max(1, round((die[2] - die[0]) / bin_um))
    lines = max(1, round((die[3] - die[1]) / bin_um))
    return columns, lines, (die[2] - die[0]) / columns, (die[3] - die[1]) / lines


def drop_grid(rows, die, blocks, bin_um, percent):
    columns, lines, bin_x, bin_y = bins(die, bin_um)
    grid = [[None] * columns for _ in range(lines)]
    values = {}
    for name, x, y, drop in rows:
        value = percent(drop)
        if name in blocks:
            values[name] = value
            continue
        column = max(0, min(int((x - die[0]) / bin_x), columns - 1))
        line = max(0, min(int((y - die[1]) / bin_y), lines - 1))
        if grid[line][column] is None or grid[line][column] < value:
            grid[line][column] = value

    # a bin between two cell pins takes its worst neighbour, so the rows read
    # as one surface
    filled = [row[:] for row in grid]
    for line in range(lines):
        for column in range(columns):
            if grid[line][column] is not None:
                continue
            around = [grid[j][i] for j in range(max(line - 1, 0), min(line + 2, lines))
                      for i in range(max(column - 1, 0), min(column + 2, columns))
                      if grid[j][i] is not None]
            if around:
                filled[line][column] = max(around)

    # a block's pins are one point in the table, so its whole area takes
    # that point's drop
    for name, (x0, y0, x1, y1) in blocks.items():
        if name not in values:
            raise TableError(f"no row for the block {name}")
        for line in range(lines):
            center_y = die[1] + (line + 0.5) * bin_y
            if not y0 <= center_y <= y1:
                continue
            for column in range(columns):
                center_x = die[0] + (column + 0.5) * bin_x
                if x0 <= center_x <= x1:
                    filled[line][column] = values[name]
    return filled


def draw(path, grid, die, bin_um, scale_pct, outlines, worst, lines_of_title, map_pixels):
    _, _, bin_x, bin_y = bins(die, bin_um)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("map")
    colors = {}
    layers = {}

    def layer(key, color, hollow=False):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
            colors[key] = (color, hollow)
        return cell.shapes(layers[key])

    def box(shapes, x0, y0, x1, y1):
        shapes.insert(db.DBox(x0, y0, x1, y1))

    def level(value):
        return max(0, min(LEVELS - 1, int(value / scale_pct * LEVELS)))

    # heat map, one box for each run of equal level along a line of bins
    for line, row in enumerate(grid):
        column = 0
        while column < len(row):
            if row[column] is None:
                column += 1
                continue
            start, current = column, level(row[column])
            while column < len(row) and row[column] is not None and level(row[column]) == current:
                column += 1
            box(layer(current, level_color(current)), die[0] + start * bin_x, die[1] + line * bin_y,
                die[0] + column * bin_x, die[1] + (line + 1) * bin_y)

    # outlines and worst point
    frames = layer("frame", OUTLINE, hollow=True)
    box(frames, *die)
    for outline in outlines:
        box(frames, *outline)
    pixel = (die[2] - die[0]) / map_pixels
    marker = layer("marker", INK, hollow=True)
    worst_x, worst_y = worst[1], worst[2]
    box(marker, worst_x - 5 * pixel, worst_y - 5 * pixel, worst_x + 5 * pixel, worst_y + 5 * pixel)
    ink = layer("ink", INK)
    box(ink, worst_x - 9 * pixel, worst_y - 0.5 * pixel, worst_x + 9 * pixel, worst_y + 0.5 * pixel)
    box(ink, worst_x - 0.5 * pixel, worst_y - 9 * pixel, worst_x + 0.5 * pixel, worst_y + 9 * pixel)

    # colour bar with its scale in percent of the supply
    bar_x = die[2] + 16 * pixel
    bar_height = die[3] - die[1]
    for index in range(LEVELS):
        y0 = die[1] + index * bar_height / LEVELS
        box(layer(index, level_color(index)), bar_x, y0, bar_x + 14 * pixel, y0 + bar_height / LEVELS)
    step = 0.1 if scale_pct <= 0.6 else 0.2
    for index in range(int(scale_pct / step + 1e-9) + 1):
        y = die[1] + index * step / scale_pct * bar_height
        box(ink, bar_x + 14 * pixel, y - 0.5 * pixel, bar_x + 18 * pixel, y + 0.5 * pixel)
        ink.insert(db.DText(f"{index * step:.1f}%", db.DTrans(bar_x + 21 * pixel, y - 4 * pixel)))

    # title above, worst point below
    for index, text in enumerate(lines_of_title):
        ink.insert(db.DText(text, db.DTrans(die[0], die[3] + (8 + 15 * (len(lines_of_title) - 1 - index)) * pixel)))
    ink.insert(db.DText(f"worst {worst[3]:.3f}% at ({worst[1]:.1f}, {worst[2]:.1f}) um",
                        db.DTrans(die[0], die[1] - 20 * pixel)))
    ink.insert(db.DText(worst[0], db.DTrans(die[0], die[1] - 35 * pixel)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for key, (color, hollow) in colors.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    canvas = db.DBox(die[0] - 6 * pixel, die[1] - 43 * pixel,
                     die[2] + 90 * pixel, die[3] + (14 + 15 * len(lines_of_title)) * pixel)
    view.zoom_box(canvas)
    width = round(canvas.width() / pixel)
    height = round(canvas.height() / pixel)
    view.save_image(path, width, height)
    return width, height


def nice_scale(value):
    return math.ceil(value * 10 + 1e-9) / 10


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/deq_top/ir")
    parser.add_argument("--node", default="build/signoff/deq_node/ir")
    parser.add_argument("--top-def", default="build/top/results/asap7/deq_top/closure_eco/6_final.def")
    parser.add_argument("--node-def", default="build/node/results/asap7/deq_node/eco/6_final.def")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--lef", nargs="+", default=[
        "build/node/views/deq_node.lef",
        f"{flow_home}/platforms/asap7/lef/fakeram_256x128.lef",
        f"{flow_home}/platforms/asap7/lef/fakeram_256x64.lef"])
    parser.add_argument("--bumps", default="signoff/deq_top.toml")
    parser.add_argument("--out", default="runs/ir")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        os.makedirs(args.out, exist_ok=True)
        for level, folder, def_path, bin_um, map_pixels in (
                ("top", args.top, args.top_def, 1.5, 300),
                ("node", args.node, args.node_def, 0.75, 300)):
            supply = read_supply(folder)
            die, blocks = read_def(def_path, sizes)

            def percent(drop):
                return 100 * PEAK_SCALE * drop / supply

            tables = {rail: read_table(folder, rail, supply) for rail in RAILS}
            scale = nice_scale(max(percent(row[3]) for rows in tables.values() for row in rows))
            for rail, rows in tables.items():
                grid = drop_grid(rows, die, blocks, bin_um, percent)
                worst = max(rows, key=lambda row: row[3])
                worst = (worst[0], worst[1], worst[2], percent(worst[3]))
                title = f"{rail} drop at {PEAK_SCALE}x peak power, % of {supply:.2f} V"
                if level == "top":
                    outlines = list(blocks.values()) + bump_pads(args.bumps, rail)
                    views = [("", "deq_top, bumps to the nodes' pins", grid, worst, outlines)]
                else:
                    mirrored_grid = [row[::-1] for row in grid]
                    mirrored_worst = (worst[0], die[0] + die[2] - worst[1], worst[2], worst[3])
                    mirrored = [(die[0] + die[2] - x1, y0, die[0] + die[2] - x0, y1)
                                for x0, y0, x1, y1 in blocks.values()]
                    views = [("_r0", "deq_node R0, from its M6 straps", grid, worst, list(blocks.values())),
                             ("_my", "deq_node MY, the R0 map mirrored", mirrored_grid, mirrored_worst, mirrored)]
                for suffix, caption, view_grid, view_worst, outlines in views:
                    path = os.path.join(args.out, f"{level}_{rail.lower()}{suffix}.png")
                    width, height = draw(path, view_grid, die, bin_um, scale, outlines, view_worst,
                                         [caption, title], map_pixels)
                    print(f"ir_maps: {path} ({width} x {height} px), worst {view_worst[3]:.3f}% "
                          f"at {view_worst[0]}, scale 0 to {scale:.2f}%")
    except (TableError, OSError, KeyError) as error:
        print(f"ir_maps: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
