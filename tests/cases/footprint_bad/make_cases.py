#!/usr/bin/env python3
# Bad footprint cases from an outline's reference

import argparse
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import footprint  # noqa: E402


def um(value):
    return f"{int(value) / 1000:.3f}"


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(parts, path):
    die = {line.split()[0]: line.split()[1:] for line in parts["die"]}
    core = {line.split()[0]: line.split()[1:] for line in parts["core"]}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {die['design'][0]} ;",
             f"UNITS DISTANCE MICRONS {die['units'][0]} ;"]
    corners = die["diearea"]
    lines.append("DIEAREA " + " ".join(f"( {corners[i]} {corners[i + 1]} )" for i in range(0, len(corners), 2)) + " ;")

    # Write one row per level over the whole core box
    site, step = core["site"][0], int(core["site"][1])
    count, pitch = int(core["rows"][0]), int(core["rows"][2])
    llx, lly, urx, ury = (int(value) for value in core["box"])
    for index in range(count):
        lines.append(f"ROW ROW_{index} {site} {llx} {lly + index * pitch} N DO {(urx - llx) // step} BY 1 "
                     f"STEP {step} 0 ;")

    lines.append(f"COMPONENTS {len(parts['macros'])} ;")
    for line in parts["macros"]:
        name, master, status, x, y, orient = line.split()
        lines.append(f"    - {escape(name)} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")

    # Write one port per placement, with the shapes back in the pin's own frame
    pins = {}
    for line in parts["pins"]:
        name, direction, use, status, orient, x, y, layer, *box = line.split()
        pin = pins.setdefault(name, {"direction": direction, "use": use, "ports": {}})
        pin["ports"].setdefault((status, orient, int(x), int(y)), []).append((layer, [int(value) for value in box]))
    lines.append(f"PINS {len(pins)} ;")
    for name, pin in pins.items():
        special = " + SPECIAL" if pin["use"] in ("POWER", "GROUND") else ""
        lines.append(f"    - {name} + NET {name}{special} + DIRECTION {pin['direction']} + USE {pin['use']}")
        for (status, orient, x, y), shapes in pin["ports"].items():
            lines.append("      + PORT")
            for layer, (x1, y1, x2, y2) in shapes:
                inverse = footprint.ORIENTATIONS[footprint.INVERSE[orient]]
                points = [inverse(px - x, py - y) for px, py in ((x1, y1), (x2, y2))]
                lines.append(f"        + LAYER {layer} ( {min(p[0] for p in points)} {min(p[1] for p in points)} ) "
                             f"( {max(p[0] for p in points)} {max(p[1] for p in points)} )")
            lines.append(f"        + {status} ( {x} {y} ) {orient}")
        lines[-1] += " ;"
    lines.append("END PINS")

    lines.append(f"BLOCKAGES {len(parts['keep-out'])} ;")
    for line in parts["keep-out"]:
        words = line.split()
        box = words[words.index("rect") + 1:]
        if words[0] == "routing" and words.index("rect") == 2:
            head = f"LAYER {words[1]}"
        elif words[0] == "placement" and words.index("rect") == 1:
            head = "PLACEMENT"
        else:
            raise SystemExit(f"make_cases: cannot write the blockage '{line}'")
        lines.append(f"    - {head} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;")
    lines.append("END BLOCKAGES")

    # Write each strap as a path along its long side
    nets = {}
    for line in parts["straps"]:
        net, layer, shape, x1, y1, x2, y2 = line.split()
        nets.setdefault(net, []).append((layer, shape, int(x1), int(y1), int(x2), int(y2)))
    lines.append(f"SPECIALNETS {len(nets)} ;")
    for net, straps in nets.items():
        use = "GROUND" if net == "VSS" else "POWER"
        lines.append(f"    - {net} ( PIN {net} ) + USE {use}")
        for index, (layer, shape, x1, y1, x2, y2) in enumerate(straps):
            lead = "+ ROUTED" if index == 0 else "NEW"
            kind = "" if shape == "-" else f" + SHAPE {shape}"
            if x2 - x1 <= y2 - y1:
                width = x2 - x1
                route = f"( {x1 + width // 2} {y1} ) ( {x1 + width // 2} {y2} )"
            else:
                width = y2 - y1
                route = f"( {x1} {y1 + width // 2} ) ( {x2} {y1 + width // 2} )"
            if width % 2 or shape == "RECT":
                raise SystemExit(f"make_cases: cannot write the strap '{line}' as a path")
            lines.append(f"      {lead} {layer} {width}{kind} {route}")
        lines[-1] += " ;"
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_lef(parts, path):
    header = {}
    pins = {}
    obstructions = {}
    for line in parts["abstract"]:
        words = line.split()
        if words[0] == "pin":
            if words[4] == "ports":
                raise SystemExit(f"make_cases: cannot write the pin with several ports '{line}'")
            pin = pins.setdefault(words[1], {"kind": words[2:4], "shapes": []})
            pin["shapes"].append((words[4], words[5:]))
        elif words[0] == "obs":
            obstructions.setdefault(words[1], []).append(words[2:])
        else:
            header[words[0]] = words[1:]
    design = header["macro"][0]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {design}"]
    for keyword in ("class", "origin", "foreign", "size", "symmetry", "site"):
        if keyword not in header:
            continue
        values = header[keyword]
        if keyword == "size":
            values = [um(values[0]), "BY", um(values[1])]
        elif keyword == "origin":
            values = [um(value) for value in values]
        elif keyword == "foreign":
            values = values[:1] + [um(value) for value in values[1:]]
        lines.append(f"  {keyword.upper()} {' '.join(values)} ;")
    for name, pin in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {pin['kind'][0]} ;", f"    USE {pin['kind'][1]} ;", "    PORT"]
        for layer, box in pin["shapes"]:
            lines += [f"      LAYER {layer} ;", f"        RECT {' '.join(um(value) for value in box)} ;"]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer, boxes in obstructions.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {' '.join(um(value) for value in box)} ;" for box in boxes]
    lines += ["  END", f"END {design}", "", "END LIBRARY"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_bumps(parts, path):
    nets = {}
    for line in parts["bumps"]:
        net, layer, x, y = line.split()
        nets.setdefault(net, []).append(f'  ["{layer}", {um(x)}, {um(y)}]')
    lines = ["[power.sources]"]
    for net, entries in nets.items():
        lines += [f"{net} = [", ",\n".join(entries), "]"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def replace(parts, part, old, new):
    """Swap one line of a part for another, or drop it when new is None."""
    if old not in parts[part]:
        raise SystemExit(f"make_cases: the reference has no {part} line '{old}'")
    index = parts[part].index(old)
    if new is None:
        del parts[part][index]
    else:
        parts[part][index] = new


def swap_rows(path, first, second):
    with open(path) as stream:
        lines = stream.read().split("\n")
    rows = [index for index, line in enumerate(lines) if line.startswith(f"   {first}, ") or
            line.startswith(f"   {second}, ")]
    south = [index for index, line in enumerate(lines) if line.startswith("South edge")][0]
    one, two = [index for index in rows if index > south][:2]
    head_one, tail_one = lines[one].split(", ", 1)
    head_two, tail_two = lines[two].split(", ", 1)
    port_one, port_two = tail_one.split(", ")[0], tail_two.split(", ")[0]
    lines[one] = f"{head_one}, {tail_one.replace(port_one, port_two)}"
    lines[two] = f"{head_two}, {tail_two.replace(port_two, port_one)}"
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# Cases as each outline's reference with one fault, and the kind of file that carries it
CASES = {
    "full": {
        "pin_moved": ("def", lambda parts: replace(
            parts, "pins", "core_clk INPUT SIGNAL FIXED N 53292 42 M5 53280 0 53304 84",
            "core_clk INPUT SIGNAL FIXED N 53340 42 M5 53328 0 53352 84")),
        "macro_moved": ("def", lambda parts: replace(
            parts, "macros", "u_dec_store.u_macro.u_macro fakeram_256x128 FIXED 142364 2160 N",
            "u_dec_store.u_macro.u_macro fakeram_256x128 FIXED 142418 2160 N")),
        "strap_missing": ("def", lambda parts: replace(parts, "straps", "VSS M9 STRIPE 32222 0 34222 255420", None)),
        "keepout_open": ("def", lambda parts: replace(parts, "keep-out", "routing M7 rect 127656 190350 161244 255420",
                                                      None)),
        "bump_moved": ("bumps", lambda parts: replace(parts, "bumps", "VDD M9 28022 2710", "VDD M9 28022 3710")),
        "abstract_pin_moved": ("lef", lambda parts: replace(
            parts, "abstract", "pin tdo OUTPUT SIGNAL M5 90144 0 90168 84",
            "pin tdo OUTPUT SIGNAL M5 90192 0 90216 84")),
    },
    "compact": {
        "pin_moved": ("def", lambda parts: replace(
            parts, "pins", "core_clk INPUT SIGNAL FIXED N 46812 42 M5 46800 0 46824 84",
            "core_clk INPUT SIGNAL FIXED N 46860 42 M5 46848 0 46872 84")),
        "macro_moved": ("def", lambda parts: replace(
            parts, "macros", "u_dec_store.u_macro.u_macro fakeram_256x128 FIXED 129296 2160 N",
            "u_dec_store.u_macro.u_macro fakeram_256x128 FIXED 129350 2160 N")),
        "strap_missing": ("def", lambda parts: replace(parts, "straps", "VSS M9 STRIPE 25688 0 27688 234360", None)),
        "keepout_open": ("def", lambda parts: replace(parts, "keep-out", "routing M7 rect 114588 169290 148176 234360",
                                                      None)),
        "bump_moved": ("bumps", lambda parts: replace(parts, "bumps", "VDD M9 21488 60780", "VDD M9 21488 61780")),
        "abstract_pin_moved": ("lef", lambda parts: replace(
            parts, "abstract", "pin tdo OUTPUT SIGNAL M5 78816 0 78840 84",
            "pin tdo OUTPUT SIGNAL M5 78864 0 78888 84")),
    },
}


def write_case(parts, folder):
    os.makedirs(folder, exist_ok=True)
    write_def(parts, os.path.join(folder, "vrd.def"))
    write_lef(parts, os.path.join(folder, "vrd.lef"))
    write_bumps(parts, os.path.join(folder, "power_sources.toml"))
    shutil.copyfile(footprint.PIN_ORDER, os.path.join(folder, "pin_order.rst"))


def main():
    parser = argparse.ArgumentParser(description="Write an outline's release footprint and bad copies of it")
    parser.add_argument("--outline", choices=sorted(CASES), default="full")
    parser.add_argument("--reference", help="reference file (default: the outline's)")
    parser.add_argument("--out", required=True, help="folder for the cases")
    args = parser.parse_args()
    footprint.use_outline(args.outline)

    reference = footprint.read_reference(args.reference or footprint.REFERENCE)
    shutil.rmtree(args.out, ignore_errors=True)
    write_case(reference, os.path.join(args.out, "good"))
    print(f"make_cases: good: release {footprint.RELEASE}'s footprint as DEF, LEF, bumps and pin order", flush=True)

    for name, (kind, fault) in CASES[args.outline].items():
        parts = {part: list(lines) for part, lines in reference.items()}
        fault(parts)
        write_case(parts, os.path.join(args.out, name))
        print(f"make_cases: {name}: the {kind} file carries the fault", flush=True)

    # Add faults of the files themselves, rather than of the footprint
    folder = os.path.join(args.out, "pins_swapped")
    write_case(reference, folder)
    swap_rows(os.path.join(folder, "pin_order.rst"), 2, 3)
    print("make_cases: pins_swapped: rows 2 and 3 of the south edge swap ports", flush=True)

    folder = os.path.join(args.out, "def_missing")
    write_case(reference, folder)
    os.remove(os.path.join(folder, "vrd.def"))
    print("make_cases: def_missing: no routed DEF", flush=True)

    folder = os.path.join(args.out, "lef_cut")
    write_case(reference, folder)
    with open(os.path.join(folder, "vrd.lef")) as stream:
        text = stream.read()
    with open(os.path.join(folder, "vrd.lef"), "w") as stream:
        stream.write(text[:text.index("  OBS")])
    print("make_cases: lef_cut: the abstract ends before its obstructions", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
