#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import math
import os
import re
import sys
import tomllib

import numpy as np

from unit_map import write_png

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")
MACROS = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6)}
TURNED = ("W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90")
RAMP = [(0.0, (20, 30, 140)), (0.25, (0, 150, 220)), (0.5, (40, 190, 60)), (0.75, (240, 220, 30)), (1.0, (220, 30, 30))]
EMPTY = (0, 0, 0)
CANVAS = (40, 40, 40)
OUTLINE = (255, 255, 255)
FEED = (255, 0, 255)
CELL = 1.0


def fail(text):
    sys.exit(f"drop_map: FAIL: {text}")


def open_input(path, mode="r"):
    print(f"drop_map: reading {path}")
    try:
        return open(path, mode, newline="" if mode == "r" else None)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


def read_sources(path):
    try:
        with open_input(path, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is not TOML: {error}")
    points = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not entries:
            fail(f"{path} has no {rail} feed points under [power.sources]")
        try:
            points[rail] = [(float(x), float(y)) for _, x, y in entries]
        except (TypeError, ValueError):
            fail(f"{path} has a {rail} feed point that is not [layer, x, y]")
    return points


def read_rail(folder, rail, supply):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    name = os.path.basename(path)
    with open_input(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [field.strip() for field in header] != HEADER:
            fail(f"{name} does not begin with the header {','.join(HEADER)}")
        instances, values = [], []
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail(f"{name} line {number} has {len(row)} fields, expected {len(HEADER)}")
            try:
                triple = [float(field) for field in row[3:]]
            except ValueError:
                triple = [math.nan]
            if not all(math.isfinite(value) for value in triple):
                fail(f"{name} line {number} has a coordinate or voltage that is not a number")
            instances.append(row[0].replace("\\", ""))
            values.append(triple)
    if not values:
        fail(f"{name} has no rows")
    table = np.array(values)
    drop = supply - table[:, 2] if rail == "VDD" else table[:, 2]
    return instances, table[:, 0], table[:, 1], drop


def read_def(path):
    units = 1000.0
    die = None
    macros = []
    statement = ""
    section = False

    # Stop after the components, since the nets fill the rest of the file
    with open_input(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[:1] == ["COMPONENTS"]:
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                match = re.match(r"\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                statement = ""
                if match and match.group(1) in MACROS:
                    master, x, y, orient = match.groups()
                    width, height = MACROS[master]
                    if orient in TURNED:
                        width, height = height, width
                    macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if die is None:
        fail(f"{path} has no DIEAREA")
    print(f"drop_map: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(macros)} macros")
    return die, macros


def colours(values, limit):
    share = np.clip(values / limit, 0.0, 1.0)
    stops = [stop for stop, _ in RAMP]
    channels = [np.interp(share, stops, [colour[index] for _, colour in RAMP]) for index in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of both rails from the sign-off IR folder.")
    parser.add_argument("--ir", required=True, help="sign-off IR folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.63, help="nominal supply in V")
    parser.add_argument("--sources", required=True, help="TOML file of bump feed points")
    parser.add_argument("--def", dest="def_file", help="routed DEF for the die and macro outlines")
    parser.add_argument("--limit", type=float, default=2.4, help="drop limit in percent of the supply")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.supply <= 0 or args.limit <= 0:
        fail(f"the supply ({args.supply} V) and the limit ({args.limit}%) must be positive")

    # Read the inputs
    sources = read_sources(args.sources)
    rails = {rail: read_rail(args.ir, rail, args.supply) for rail in RAILS}
    if args.def_file:
        die, macros = read_def(args.def_file)
    else:
        xs = np.concatenate([rails[rail][1] for rail in RAILS] + [[x for x, _ in sources[rail]] for rail in RAILS])
        ys = np.concatenate([rails[rail][2] for rail in RAILS] + [[y for _, y in sources[rail]] for rail in RAILS])
        die, macros = [math.floor(xs.min()), math.floor(ys.min()), math.ceil(xs.max()), math.ceil(ys.max())], []

    # Check the feed points against the die
    for rail in RAILS:
        for x, y in sources[rail]:
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                fail(f"{rail} feed point ({x}, {y}) lies outside the die")

    # Size the panels to about 600 pixels in all
    columns = max(1, math.ceil((die[2] - die[0]) / CELL))
    rows = max(1, math.ceil((die[3] - die[1]) / CELL))
    scale = max(1, round(600 / (2 * columns)))
    width, height, margin, gap = columns * scale, rows * scale, 4, 8
    canvas = np.zeros((margin * 3 + height + 10, margin * 2 + gap + width * 2, 3), dtype=np.uint8)
    canvas[:, :] = CANVAS
    limit = args.supply * args.limit / 100

    # Keep the worst drop of each cell
    lines = [f"Static IR drop of {args.ir} at a {args.supply:.3f} V supply, limit {args.limit}% ({limit * 1000:.2f} mV), "
             f"cells of {CELL} um"]
    for side, rail in enumerate(RAILS):
        instances, xs, ys, drop = rails[rail]
        column = np.clip(((xs - die[0]) / CELL).astype(int), 0, columns - 1)
        row = np.clip(((ys - die[1]) / CELL).astype(int), 0, rows - 1)
        worst = np.full((rows, columns), -np.inf)
        np.maximum.at(worst, (row, column), drop)
        panel = colours(worst, limit)
        panel[np.isinf(worst)] = EMPTY
        panel = np.repeat(np.repeat(np.flipud(panel), scale, axis=0), scale, axis=1)

        # Draw the die and macro outlines and the feed points
        def box(x0, y0, x1, y1, colour):
            left = int(round((x0 - die[0]) / CELL * scale))
            right = min(width - 1, int(round((x1 - die[0]) / CELL * scale)) - 1)
            top = max(0, height - int(round((y1 - die[1]) / CELL * scale)))
            bottom = min(height - 1, height - 1 - int(round((y0 - die[1]) / CELL * scale)))
            panel[top:bottom + 1, [left, right]] = colour
            panel[[top, bottom], left:right + 1] = colour

        box(*die, OUTLINE)
        for outline in macros:
            box(*outline, OUTLINE)
        for x, y in sources[rail]:
            column_px = min(width - 1, int((x - die[0]) / CELL * scale))
            row_px = max(0, height - 1 - int((y - die[1]) / CELL * scale))
            panel[max(0, row_px - 2):row_px + 3, column_px] = FEED
            panel[row_px, max(0, column_px - 2):column_px + 3] = FEED
        left = margin + side * (width + gap)
        canvas[margin:margin + height, left:left + width] = panel

        # Sum up the rail
        index = int(np.argmax(drop))
        above = np.count_nonzero(drop > 0.75 * limit)
        lines += [f"{rail}",
                  f"  nodes                {len(drop)}",
                  f"  worst drop           {drop[index] * 1000:.3f} mV, {drop[index] / args.supply * 100:.4f}% of the supply",
                  f"  worst at             ({xs[index]:.3f}, {ys[index]:.3f}) um, {instances[index]}",
                  f"  mean drop            {drop.mean() * 1000:.3f} mV",
                  f"  above 75% of limit   {above} nodes ({above / len(drop) * 100:.3f}%) over {0.75 * limit * 1000:.2f} mV"]
        print(f"drop_map: {rail} {len(drop)} nodes, worst {drop[index] * 1000:.3f} mV")

    # Add the colour scale from 0 to the limit under the panels
    ramp = colours(np.linspace(0.0, limit, canvas.shape[1] - 2 * margin), limit)
    canvas[margin * 2 + height:margin * 2 + height + 10, margin:canvas.shape[1] - margin] = ramp
    write_png(args.png, canvas)
    print(f"drop_map: wrote {args.png} ({canvas.shape[1]} x {canvas.shape[0]} pixels, {scale} pixels a cell)")
    lines.append(f"Map {args.png}: VDD left, VSS right, colour scale from 0 (blue) to the limit (red) and beyond, "
                 f"die and macro outlines in white, feed points in magenta, empty cells black")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"drop_map: wrote {args.report}")


if __name__ == "__main__":
    main()
