#!/usr/bin/env python3
# Placement by unit

import argparse
import re
import struct
import sys
import zlib

import numpy as np

# Units in drawing order, each with its colour and instance name pattern
UNITS = [
    ("engine 0", (230, 60, 60), r"^g_engine\[0\]"),
    ("engine 1", (250, 160, 40), r"^g_engine\[1\]"),
    ("engine 2", (200, 120, 200), r"^g_engine\[2\]"),
    ("engine 3", (120, 80, 40), r"^g_engine\[3\]"),
    ("RS decoder", (60, 110, 240), r"^u_rs[./]"),
    ("input stage and bank mux", (60, 200, 80), r"^u_sym_(in|store)[./]"),
    ("store arbitration and pin builder", (40, 210, 210), r"^u_(dec_store|mask_store|pin_builder)[./]"),
    ("output stage", (240, 240, 60), r"^u_out[./]"),
    ("registers and pass control", (250, 120, 200), r"^u_(regs|pass_ctrl)[./]"),
    ("TAP and BIST", (170, 110, 250), r"^u_(tap|mbist|bist_)"),
]
OTHER = ("clock tree, repair, scan and top", (150, 150, 150))
SPARE = ("spare cell groups", (255, 255, 255), r"^spare_g\d+_")
USED_SPARE = ("used spare cells", (0, 255, 0))
OVERFLOW = (255, 255, 255)
MACRO = (70, 70, 70)
KEEPOUT = (110, 40, 60)
BACKGROUND = (0, 0, 0)


def read_sizes(lef_files):
    sizes = {}
    kinds = {}
    for name in lef_files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    kinds[macro] = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes, kinds


def read_def(def_file):
    units_per_um = 1000.0
    die = None
    components = []
    blockages = []
    section = None
    pending = ""
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units_per_um = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [value / units_per_um for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, int(x) / units_per_um,
                                           int(y) / units_per_um, orient))
                    pending = ""
            elif section == "BLOCKAGES" and "RECT" in line:
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                numbers = [int(value) / units_per_um for corner in corners[:2] for value in corner]
                blockages.append(numbers)
    if die is None:
        sys.exit("unit_map: no DIEAREA in " + def_file)
    return die, components, blockages


def write_png(name, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(name, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placement with each unit in its own colour.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report")
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel")
    parser.add_argument("--used-spares", help="file of spare cell names, one a line, to mark as used")
    parser.add_argument("--overflow", help="global route congestion report, whose overflowing gcells are outlined")
    args = parser.parse_args()

    # Read the layout
    sizes, kinds = read_sizes(args.lef)
    die, components, blockages = read_def(args.def_file)
    print(f"unit_map: {len(components)} components from {args.def_file}")
    scale = 1.0 / args.resolution
    width = int(round((die[2] - die[0]) * scale)) + 1
    height = int(round((die[3] - die[1]) * scale)) + 1
    pixels = np.zeros((height, width, 3), dtype=np.uint8)
    pixels[:, :] = BACKGROUND

    def fill(box, colour):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = int((box[1] - die[1]) * scale)
        y1 = max(y0 + 1, int((box[3] - die[1]) * scale))
        pixels[height - y1:height - y0, x0:x1] = colour

    # Draw the keep-out, then the macros and cells
    for box in blockages:
        fill(box, KEEPOUT)
    patterns = [(name, colour, re.compile(pattern)) for name, colour, pattern in UNITS]
    stats = {name: [0, 0.0, 0.0, 0.0, [1e9, 1e9, -1e9, -1e9]] for name, _, _ in UNITS}
    stats[OTHER[0]] = [0, 0.0, 0.0, 0.0, [1e9, 1e9, -1e9, -1e9]]
    spare_pattern = re.compile(SPARE[2])
    spare_groups = {}
    spare_boxes = {}
    stats[SPARE[0]] = [0, 0.0, 0.0, 0.0, [1e9, 1e9, -1e9, -1e9]]
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        size_x, size_y = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            size_x, size_y = size_y, size_x
        box = (x, y, x + size_x, y + size_y)
        if kinds.get(master) == "BLOCK":
            fill(box, MACRO)
            continue
        if kinds.get(master) in ("CORE_SPACER", "CORE WELLTAP") or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit, colour = OTHER
        if spare_pattern.search(name):
            unit, colour = SPARE[0], SPARE[1]
            group = spare_groups.setdefault(name.split("_")[1], [1e9, 1e9, -1e9, -1e9])
            spare_groups[name.split("_")[1]] = [min(group[0], x), min(group[1], y),
                                                max(group[2], x + size_x), max(group[3], y + size_y)]
            spare_boxes[name] = box
        for candidate, candidate_colour, pattern in patterns if unit == OTHER[0] else []:
            if pattern.search(name):
                unit, colour = candidate, candidate_colour
                break
        fill(box, colour)
        entry = stats[unit]
        area = size_x * size_y
        entry[0] += 1
        entry[1] += area
        entry[2] += area * (x + size_x / 2)
        entry[3] += area * (y + size_y / 2)
        entry[4] = [min(entry[4][0], x), min(entry[4][1], y), max(entry[4][2], x + size_x), max(entry[4][3], y + size_y)]
    if missing:
        sys.exit("unit_map: no LEF size for " + ", ".join(sorted(missing)))

    # Mark each spare group a micron beyond its cells, since one row is a pixel tall
    for box in spare_groups.values():
        fill((box[0] - 1.0, box[1] - 1.0, box[2] + 1.0, box[3] + 1.0), SPARE[1])

    # Mark the used spares over their group, each a micron and a half beyond its cell
    used = []
    if args.used_spares:
        used = [line.strip() for line in open(args.used_spares) if line.strip()]
        unknown = [name for name in used if name not in spare_boxes]
        if not used or unknown:
            sys.exit("unit_map: the used spares name no spare cell of the DEF: " + ", ".join(unknown or ["(none)"]))
        for name in used:
            box = spare_boxes[name]
            fill((box[0] - 1.5, box[1] - 1.5, box[2] + 1.5, box[3] + 1.5), USED_SPARE[1])

    # Outline the gcells where global routing overflowed, a micron beyond each
    overflow = []
    if args.overflow:
        text = open(args.overflow).read()
        overflow = [[float(value) for value in box] for box in re.findall(
            r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)", text)]
        if len(overflow) != text.count("violation type:"):
            sys.exit(f"unit_map: {args.overflow} has {text.count('violation type:')} entries but {len(overflow)} boxes")
        for box in overflow:
            fill((box[0] - 1.0, box[1] - 1.0, box[2] + 1.0, box[1] - 0.5), OVERFLOW)
            fill((box[0] - 1.0, box[3] + 0.5, box[2] + 1.0, box[3] + 1.0), OVERFLOW)
            fill((box[0] - 1.0, box[1] - 1.0, box[0] - 0.5, box[3] + 1.0), OVERFLOW)
            fill((box[2] + 0.5, box[1] - 1.0, box[2] + 1.0, box[3] + 1.0), OVERFLOW)
        print(f"unit_map: {len(overflow)} overflowing gcells from {args.overflow}")
    write_png(args.png, pixels)
    print(f"unit_map: wrote {args.png} ({width} x {height} pixels, {args.resolution} um a pixel)")

    # Report each unit's cells, area, centre and extent
    lines = [f"{'unit':36s} {'colour':>12s} {'cells':>7s} {'area um2':>9s} {'centre (um)':>17s}  extent (um)"]
    colours = {name: colour for name, colour, _ in UNITS}
    colours[OTHER[0]] = OTHER[1]
    colours[SPARE[0]] = SPARE[1]
    for unit, (count, area, sum_x, sum_y, extent) in stats.items():
        if count == 0:
            continue
        colour = "#%02x%02x%02x" % colours[unit]
        lines.append(f"{unit:36s} {colour:>12s} {count:7d} {area:9.1f} ({sum_x / area:7.1f} {sum_y / area:7.1f})  "
                     f"({extent[0]:.1f} {extent[1]:.1f}) to ({extent[2]:.1f} {extent[3]:.1f})")
    if used:
        colour = "#%02x%02x%02x" % USED_SPARE[1]
        for group in sorted({name.split("_")[1] for name in used}):
            in_group = sorted(name for name in used if name.split("_")[1] == group)
            total = sum(1 for name in spare_boxes if name.split("_")[1] == group)
            lines.append(f"{USED_SPARE[0] + ' ' + group:36s} {colour:>12s} {len(in_group):7d} of {total} in the group: "
                         + " ".join(name.split("_", 2)[2] for name in in_group))
    if args.overflow:
        lines.append(f"{'global route overflow':36s} {'#%02x%02x%02x' % OVERFLOW:>12s} {len(overflow):7d} gcells outlined")
        for box in overflow:
            lines.append(f"{'':36s} {'':>12s}         ({box[0]:.1f} {box[1]:.1f}) to ({box[2]:.1f} {box[3]:.1f})")
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
