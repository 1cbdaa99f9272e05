#!/usr/bin/env python3
# Hand-off view checks

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Nominal supply of each corner's Liberty, to catch a view written at the wrong corner
CORNER_VOLTS = {"SS": 0.63, "TT": 0.70, "FF": 0.77}

failures = []


def say(message):
    print(f"Hand-off check: {message}", flush=True)


def fail(view, message):
    failures.append(f"{view}: {message}")
    say(f"FAIL {view}: {message}")


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_def(path):
    """Ports, die, keep-out blockages, components and wired nets of a DEF."""
    layout = {"ports": {}, "die": None, "blockages": {}, "components": {}, "nets": set(), "wired": set(),
              "dbu": 1000}
    section = None
    entry = []

    def finish(entry):
        text = " ".join(entry)
        fields = text.split()
        if section == "PINS":
            name = fields[1]
            port = layout["ports"].setdefault(name, {"direction": None, "use": "SIGNAL", "layers": set()})
            match = re.search(r"\+ DIRECTION (\w+)", text)
            if match:
                port["direction"] = match.group(1)
            match = re.search(r"\+ USE (\w+)", text)
            if match:
                port["use"] = match.group(1)
            port["layers"].update(re.findall(r"\+ LAYER (\w+)", text))
        elif section == "COMPONENTS":
            layout["components"][fields[1]] = fields[2]
        elif section == "NETS":
            name = plain(fields[1])
            layout["nets"].add(name)
            if re.search(r"\+ (ROUTED|FIXED|COVER)\b", text):
                layout["wired"].add(name)
        elif section == "BLOCKAGES":
            match = re.search(r"LAYER (\w+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                layer = match.group(1)
                box = tuple(int(value) for value in match.group(2, 3, 4, 5))
                layout["blockages"].setdefault(layer, []).append(box)

    with open_text(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|BLOCKAGES|NETS) \d+ ;", stripped)
                if match:
                    section = match.group(1)
                    entry = []
                    continue
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    layout["die"] = tuple(int(value) for value in match.groups())
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    layout["dbu"] = int(match.group(1))
                continue
            if stripped.startswith("END "):
                if entry:
                    finish(entry)
                if section == "NETS":
                    break
                section = None
                entry = []
                continue
            if stripped.startswith("- ") and entry:
                finish(entry)
                entry = []
            if stripped:
                entry.append(stripped)
    if not layout["ports"]:
        raise ValueError("no PINS section")
    if layout["die"] is None:
        raise ValueError("no DIEAREA")
    return layout


def signal_ports(layout):
    return {name: port for name, port in layout["ports"].items() if port["use"] not in ("POWER", "GROUND")}


def keepout_box(layout):
    """The box that the DEF blocks on every signal layer."""
    boxes = None
    for layer in SIGNAL_LAYERS:
        layer_boxes = set(layout["blockages"].get(layer, []))
        boxes = layer_boxes if boxes is None else boxes & layer_boxes
    if not boxes:
        return None
    return max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))


def covered(box, rects):
    """True when the union of rects covers box."""
    xs = sorted({box[0], box[2]} | {x for rect in rects for x in (rect[0], rect[2]) if box[0] < x < box[2]})
    ys = sorted({box[1], box[3]} | {y for rect in rects for y in (rect[1], rect[3]) if box[1] < y < box[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            xm = (x0 + x1) / 2
            ym = (y0 + y1) / 2
            if not any(rect[0] <= xm <= rect[2] and rect[1] <= ym <= rect[3] for rect in rects):
                return False
    return True


def check_lef(path, layout):
    view = f"LEF {os.path.basename(path)}"
    dbu = layout["dbu"]
    macros = {}
    macro = None
    pin = None
    in_obs = False
    layer = None
    with open_text(path) as stream:
        for raw in stream:
            line = raw.split("#")[0].strip()
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}, "obs": {}}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif fields[0] == "CLASS" and pin is None and not in_obs:
                macro["class"] = fields[1]
            elif fields[0] == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "layers": set()}
                macro["pins"][fields[1]] = pin
            elif fields[0] == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif fields[0] == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif fields[0] == "OBS":
                in_obs = True
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT" and layer is not None:
                values = [float(value) for value in fields[1:5]]
                rect = tuple(round(value * dbu) for value in values)
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["layers"].add(layer)
            elif fields[0] == "END":
                if in_obs:
                    in_obs = False
                    layer = None
                elif pin is not None and len(fields) > 1:
                    pin = None
                    layer = None
                elif len(fields) > 1 and fields[1] in macros:
                    macro = None

    if "vrd" not in macros:
        fail(view, "no MACRO vrd")
        return
    macro = macros["vrd"]
    if macro["class"] != "BLOCK":
        fail(view, f"class {macro['class']}, expected BLOCK")
    die = layout["die"]
    expected = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    if macro["size"] is None or any(abs(a - b) > 1e-3 for a, b in zip(macro["size"], expected)):
        fail(view, f"size {macro['size']}, expected {expected[0]:.3f} by {expected[1]:.3f}")

    # Every port is a pin, on the layers where the DEF has it
    missing = sorted(set(layout["ports"]) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(layout["ports"]))
    for name in missing:
        fail(view, f"port {name} has no PIN")
    for name in extra:
        fail(view, f"PIN {name} is no port of the DEF")
    for name, port in layout["ports"].items():
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        if not pin["layers"]:
            fail(view, f"PIN {name} has no shape")
        elif not port["layers"] <= pin["layers"]:
            fail(view, f"PIN {name} on {sorted(pin['layers'])}, the DEF has it on {sorted(port['layers'])}")
        if port["direction"] and pin["direction"] != port["direction"]:
            fail(view, f"PIN {name} is {pin['direction']}, the DEF has {port['direction']}")
    say(f"{view}: {len(macro['pins'])} pins for {len(layout['ports'])} ports")

    # Obstructions on every signal layer, and the keep-out blocked on each
    keepout = keepout_box(layout)
    if keepout is None:
        fail(view, "the DEF blocks no common box on M1 to M7, so the keep-out cannot be checked")
    for layer in SIGNAL_LAYERS:
        rects = macro["obs"].get(layer, [])
        if not rects:
            fail(view, f"no obstruction on {layer}")
        elif keepout is not None and not covered(keepout, rects):
            fail(view, f"keep-out not blocked on {layer}")
    if keepout is not None:
        box = " ".join(f"{value / dbu:.3f}" for value in keepout)
        say(f"{view}: obstructions on {', '.join(sorted(macro['obs']))}, keep-out ({box}) checked on M1 to M7")


LIBERTY_LIST = """\
if {[catch {read_liberty {%s}} message]} {
  puts "LIBERTY-ERROR $message"
  exit 1
}
foreach cell [get_lib_cells */*] {
  puts "CELL [get_name $cell]"
}
foreach pin [get_lib_pins */vrd/*] {
  puts "PIN [get_property $pin direction] [get_name $pin]"
}
puts "LIBERTY-END"
"""


def check_lib(path, layout, corner):
    view = f"Liberty {os.path.basename(path)}"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(LIBERTY_LIST % path)
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", script.name], capture_output=True, text=True,
                                timeout=600)
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "LIBERTY-END" not in output:
        detail = [line for line in output.splitlines() if "ERROR" in line or "Error" in line][:5]
        fail(view, f"the Liberty reader failed (exit {result.returncode}): {' | '.join(detail)}")
        return
    cells = [line.split()[1] for line in output.splitlines() if line.startswith("CELL ")]
    if cells != ["vrd"]:
        fail(view, f"cells {cells}, expected vrd alone")
    pins = {}
    for line in output.splitlines():
        if line.startswith("PIN "):
            _, direction, name = line.split(None, 2)
            name = name.strip("{}")
            pins.setdefault(name, []).append(direction)

    # Bits stand for their bus, and supply pins are no ports
    buses = {name.split("[")[0] for name in pins if "[" in name}
    bits = {name: directions for name, directions in pins.items()
            if name not in buses and directions[0] not in ("power", "ground")}
    ports = signal_ports(layout)
    for name in sorted(set(ports) - set(bits)):
        fail(view, f"port {name} has no pin")
    for name in sorted(set(bits) - set(ports)):
        fail(view, f"pin {name} is no port of the DEF")
    for name, directions in bits.items():
        if len(directions) > 1:
            fail(view, f"pin {name} appears {len(directions)} times")
        port = ports.get(name)
        if port and port["direction"] and directions[0] != port["direction"].lower():
            fail(view, f"pin {name} is {directions[0]}, the DEF has {port['direction']}")

    # The header's supply must be the corner's
    volts = None
    with open_text(path) as stream:
        for line in stream:
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if match:
                volts = float(match.group(1))
                break
    if corner:
        expected = CORNER_VOLTS.get(corner)
        if expected is None:
            fail(view, f"unknown corner {corner}")
        elif volts is None or abs(volts - expected) > 1e-3:
            fail(view, f"nominal voltage {volts}, expected {expected} at {corner}")
    say(f"{view}: {len(bits)} pins for {len(ports)} signal ports, nominal {volts} V")


def check_spef(path, layout):
    view = f"SPEF {os.path.basename(path)}"
    names = {}
    nets = set()
    ports = set()
    design = None
    section = None
    with open_text(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                token = line.split()[1]
                nets.add(plain(names.get(token, token)))
            elif section == "map" and line.startswith("*"):
                token, name = line.split(None, 1)
                names[token] = name.strip()
            elif section == "ports" and line.strip():
                token = line.split()[0]
                ports.add(plain(names.get(token, token)))
    if design != "vrd":
        fail(view, f"design {design}, expected vrd")
    missing = sorted(layout["wired"] - nets)
    for name in missing[:20]:
        fail(view, f"wired net {name} has no D_NET")
    if len(missing) > 20:
        fail(view, f"{len(missing) - 20} more wired nets have no D_NET")
    unknown = sorted(nets - layout["nets"])
    for name in unknown[:20]:
        fail(view, f"D_NET {name} is no net of the DEF")
    missing_ports = sorted(set(signal_ports(layout)) - ports)
    for name in missing_ports:
        fail(view, f"port {name} is not under *PORTS")
    say(f"{view}: {len(nets)} nets for {len(layout['wired'])} wired nets of the DEF, {len(ports)} ports")


def check_netlist(path, layout):
    view = f"netlist {os.path.basename(path)}"
    declarations = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?);")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    modules = []
    ports = {}
    cells = {}
    with open_text(path) as stream:
        for line in stream:
            match = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
            if match:
                modules.append(match.group(1))
                continue
            match = declarations.match(line)
            if match:
                kind, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = plain(name.strip())
                    if msb is None:
                        ports[name] = kind
                    else:
                        step = 1 if int(lsb) >= int(msb) else -1
                        for bit in range(int(msb), int(lsb) + step, step):
                            ports[f"{name}[{bit}]"] = kind
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    if modules != ["vrd"]:
        fail(view, f"modules {modules}, expected vrd alone")
    physical = {cell: count for cell, count in cells.items() if PHYSICAL_ONLY.match(cell)}
    for cell, count in sorted(physical.items()):
        fail(view, f"{count} instances of physical-only {cell}")

    # Every logic instance of the DEF is there
    expected = sum(1 for master in layout["components"].values() if not PHYSICAL_ONLY.match(master))
    count = sum(cells.values())
    if count != expected:
        fail(view, f"{count} instances, the DEF has {expected} without fill, decap and tap cells")
    signals = signal_ports(layout)
    for name in sorted(set(signals) - set(ports)):
        fail(view, f"port {name} is not declared")
    for name in sorted(set(ports) - set(signals)):
        fail(view, f"port {name} is no port of the DEF")
    for name, kind in ports.items():
        port = signals.get(name)
        if port and port["direction"] and kind != port["direction"].lower():
            fail(view, f"port {name} is {kind}, the DEF has {port['direction']}")
    say(f"{view}: {count} instances, {len(ports)} ports, {sum(physical.values())} physical-only instances")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_gds_structures(path):
    """Structures of a GDSII stream with the structures that each references, and its last record type."""
    structures = {}
    current = None
    last = None
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if len(header) < 4:
                break
            length = int.from_bytes(header[:2], "big")
            last = header[2]
            if length < 4:
                raise ValueError("record shorter than its header")
            data = stream.read(length - 4)
            if last == 0x06:
                current = data.rstrip(b"\0").decode()
                structures[current] = []
            elif last == 0x12 and current is not None:
                structures[current].append(data.rstrip(b"\0").decode())
    return structures, last


def check_gds(path, source):
    view = f"GDS {os.path.basename(path)}"
    with open(path, "rb") as stream:
        header = stream.read(4)
    # A stream starts with a HEADER record (length 6, type 0x00, data type 0x02) and ends with ENDLIB (type 0x04)
    if header != b"\x00\x06\x00\x02":
        fail(view, "no GDSII HEADER record at the start")
        return
    equal = bool(source) and sha256(path) == sha256(source)
    if source and not equal:
        fail(view, f"differs from {source}")
    try:
        structures, last = read_gds_structures(path)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        fail(view, f"cannot be read: {error}")
        return
    if last != 0x04:
        fail(view, "no ENDLIB record at the end")
    referenced = {name for references in structures.values() for name in references}
    tops = sorted(set(structures) - referenced)
    if tops != ["vrd"]:
        fail(view, f"top cells {tops}, expected vrd alone")

    # Cells without layout of their own stay as references, to be filled at the top
    empty = {}
    for references in structures.values():
        for name in references:
            if name not in structures:
                empty[name] = empty.get(name, 0) + 1
    listed = ", ".join(f"{name} ({count})" for name, count in sorted(empty.items())) or "none"
    say(f"{view}: {os.path.getsize(path)} bytes, {len(structures)} structures, top cell {', '.join(tops) or 'none'}"
        + (", equal to the flow's GDS" if equal else ""))
    say(f"{view}: references to cells without layout: {listed}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--gds")
    parser.add_argument("--gds-source")
    args = parser.parse_args()

    views = [args.lef, args.netlist, args.gds] + args.spef + [item.split("=", 1)[-1] for item in args.lib]
    views = [path for path in views if path]
    if not views:
        fail("arguments", "no view to check")
    for path in [args.def_file] + views:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("files", f"{path} is missing or empty")
    if failures:
        return 1

    say(f"reading {args.def_file}")
    try:
        layout = read_def(args.def_file)
    except (OSError, ValueError) as error:
        fail("DEF", f"{args.def_file} cannot be read: {error}")
        return 1
    say(f"DEF: {len(layout['ports'])} ports, {len(layout['components'])} instances, "
        f"{len(layout['wired'])} of {len(layout['nets'])} nets wired")

    if args.lef:
        check_lef(args.lef, layout)
    for item in args.lib:
        corner, _, path = item.rpartition("=")
        check_lib(path, layout, corner or None)
    for path in args.spef:
        check_spef(path, layout)
    if args.netlist:
        check_netlist(args.netlist, layout)
    if args.gds:
        check_gds(args.gds, args.gds_source)

    if failures:
        say(f"{len(failures)} failures")
        return 1
    say("all views pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
