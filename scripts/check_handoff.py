#!/usr/bin/env python3
# Hand-off view checks

import argparse
import json
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M9"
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
    """Ports, die, keep-out blockages, components, and the wired and special nets of a DEF."""
    layout = {"ports": {}, "die": None, "blockages": {}, "placement": [], "rows": [], "components": {}, "nets": set(),
              "wired": set(), "special": set(), "special_wired": set(), "dbu": 1000}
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
            match = re.search(r"\+ NET (\S+)", text)
            if match:
                port["net"] = plain(match.group(1))
        elif section == "COMPONENTS":
            layout["components"][fields[1]] = fields[2]
        elif section == "NETS":
            name = plain(fields[1])
            layout["nets"].add(name)
            if re.search(r"\+ (ROUTED|FIXED|COVER)\b", text):
                layout["wired"].add(name)
        elif section == "SPECIALNETS":
            name = plain(fields[1])
            layout["special"].add(name)
            if re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON)\b", text):
                layout["special_wired"].add(name)
        elif section == "BLOCKAGES":
            match = re.search(r"LAYER (\w+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                layer = match.group(1)
                box = tuple(int(value) for value in match.group(2, 3, 4, 5))
                layout["blockages"].setdefault(layer, []).append(box)
            match = re.search(r"^- PLACEMENT\b.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                layout["placement"].append(tuple(int(value) for value in match.groups()))

    with open_text(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;", stripped)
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
                match = re.match(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped)
                if match:
                    layout["rows"].append(tuple(int(value) for value in match.groups()))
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


def check_lef(path, layout, kit_lefs):
    view = f"LEF {os.path.basename(path)}"
    try:
        macros = read_lef(path, layout["dbu"])
    except (IndexError, ValueError) as error:
        fail(view, f"cannot be read: {error}")
        return
    check_lef_macro(view, path, layout, kit_lefs, macros)


def read_lef(path, dbu):
    """Macros of a LEF with their class, size, pins and obstructions."""
    macros = {}
    macro = None
    pin = None
    in_obs = False
    layer = None
    with open_text(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#")[0].strip()
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            try:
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
                    pin = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": {}}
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
                        pin["rects"].setdefault(layer, []).append(rect)
                elif fields[0] == "END":
                    if in_obs:
                        in_obs = False
                        layer = None
                    elif pin is not None and len(fields) > 1:
                        pin = None
                        layer = None
                    elif len(fields) > 1 and fields[1] in macros:
                        macro = None
            except (IndexError, ValueError):
                raise ValueError(f"line {number} is no LEF statement that the check knows: {line}")
    return macros


def check_lef_macro(view, path, layout, kit_lefs, macros):
    dbu = layout["dbu"]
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

    # Obstructions over the whole block on every signal layer, the keep-out included
    keepout = keepout_box(layout)
    if keepout is None:
        fail(view, "the DEF blocks no common box on M1 to M7, so the keep-out cannot be checked")
    for layer in SIGNAL_LAYERS:
        rects = macro["obs"].get(layer, [])
        if not rects:
            fail(view, f"no obstruction on {layer}")
            continue
        if not covered(die, rects):
            fail(view, f"{layer} is not obstructed over the whole block")
        if keepout is not None and not covered(keepout, rects):
            fail(view, f"keep-out not blocked on {layer}")
    if keepout is not None:
        box = " ".join(f"{value / dbu:.3f}" for value in keepout)
        say(f"{view}: obstructions on {', '.join(sorted(macro['obs']))}, keep-out ({box}) checked on M1 to M7")

    # M8 and M9 obstructed outside the supply pins, and never over them
    supply_rects = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            for layer, rects in pin["rects"].items():
                supply_rects.setdefault(layer, []).extend((name, rect) for rect in rects)
    for layer in POWER_LAYERS:
        named = supply_rects.get(layer, [])
        obstructions = macro["obs"].get(layer, [])
        blocked = sorted({name for name, rect in named if any(overlap(rect, other) for other in obstructions)})
        for name in blocked:
            fail(view, f"an obstruction on {layer} covers supply pin {name}")
        if not covered(die, obstructions + [rect for _, rect in named]):
            fail(view, f"{layer} is open outside the supply pins")
    for name, port in layout["ports"].items():
        pin = macro["pins"].get(name)
        if port["use"] in ("POWER", "GROUND") and pin is not None and pin["use"] != port["use"]:
            fail(view, f"PIN {name} has USE {pin['use']}, the DEF has {port['use']}")
    say(f"{view}: supply pins on {', '.join(sorted(supply_rects)) or 'no layer'}")

    check_lef_session(view, path, layout, kit_lefs)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


LEF_SESSION = """\
if {[catch {
  foreach lef {%s} {
    read_lef $lef
  }
} message]} {
  puts "LEF-ERROR kit: $message"
  exit 1
}
puts "LEF-BLOCK-START"
if {[catch {read_lef {%s}} message]} {
  puts "LEF-ERROR $message"
  exit 1
}
puts "LEF-BLOCK-END"
set master [[ord::get_db] findMaster vrd]
if {$master eq "NULL" || $master eq ""} {
  puts "LEF-ERROR no master vrd after reading"
  exit 1
}
puts "MASTER [$master getType]"
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts "MTERM [$mterm getName] [$mterm getSigType] [lsort -unique $layers]"
}
puts "LEF-END"
"""


def check_lef_session(view, path, layout, kit_lefs):
    """Read the abstract into a fresh layout session with the kit's LEFs."""
    if not kit_lefs:
        fail(view, "no kit LEFs given, so the abstract cannot be read into a layout session")
        return
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(LEF_SESSION % (" ".join(kit_lefs), os.path.abspath(path)))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name], capture_output=True,
                                text=True, timeout=600)
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "LEF-END" not in output:
        detail = [line for line in output.splitlines() if "ERROR" in line][:5]
        fail(view, f"does not read into a layout session (exit {result.returncode}): {' | '.join(detail)}")
        return
    block_lines = output.split("LEF-BLOCK-START", 1)[1].split("LEF-BLOCK-END", 1)[0].splitlines()
    for line in block_lines:
        if line.startswith("[WARNING") or line.startswith("[ERROR"):
            fail(view, f"layout session: {line.strip()}")
    terms = {}
    for line in output.splitlines():
        if line.startswith("MTERM "):
            fields = line.split()
            terms[fields[1]] = (fields[2], set(fields[3:]))
    supplies = {name: port["use"] for name, port in layout["ports"].items() if port["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if use not in supplies.values():
            fail(view, f"the DEF has no {use} port to hold the abstract to")
    for name, use in sorted(supplies.items()):
        kind, layers = terms.get(name, (None, set()))
        if kind != use or SUPPLY_LAYER not in layers:
            fail(view, f"no {use} pin {name} on {SUPPLY_LAYER} in a layout session")
    say(f"{view}: read into a layout session with {len(kit_lefs)} kit LEFs, {len(terms)} pins, "
        f"supply pins {', '.join(f'{name} ({use})' for name, use in sorted(supplies.items()))} on {SUPPLY_LAYER}")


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
foreach arcs [[lindex [get_lib_cells */vrd] 0] timing_arc_sets] {
  set from [$arcs from]
  if {$from ne "NULL"} {
    puts "ARC [$from name] [[$arcs to] name] [string map {{ } _} [$arcs role]]"
  }
}
puts "LIBERTY-END"
"""


def check_lib(path, layout, corner, mode_sdc):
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

    # The mode's clocks drive arcs, and the ports that its case analysis holds have none
    if mode_sdc:
        clocks, held = read_sdc_ports(mode_sdc)
        arcs = [line.split()[1:4] for line in output.splitlines() if line.startswith("ARC ")]
        touched = {name for arc in arcs for name in arc[:2]}
        sdc_name = os.path.basename(mode_sdc)
        if not clocks:
            fail(view, f"{sdc_name} creates no clock on a port")
        for clock in clocks:
            if not any(arc[0] == clock for arc in arcs):
                fail(view, f"clock {clock} of {sdc_name} has no arcs in the model")
        for name, value in sorted(held.items()):
            if name in touched:
                fail(view, f"port {name} is held at {value} by case analysis in {sdc_name} but has arcs in the model")
        without = sorted((name for name in bits if name not in touched), key=natural)
        say(f"{view}: {len(arcs)} arc sets, clocks {', '.join(clocks)}, held by case analysis "
            f"{', '.join(f'{name} = {value}' for name, value in sorted(held.items())) or 'none'}")
        say(f"{view}: ports without arcs: {', '.join(without) or 'none'}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_sdc_ports(path):
    """Clocks created on ports, and the ports held by case analysis, in a written SDC."""
    clocks = []
    held = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*create_clock\s.*\[get_ports\s+(?:\{([^}\s]+)\}|([^\s\]]+))\s*\]", line)
            if match:
                clocks.append(match.group(1) or match.group(2))
            match = re.match(r"\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(?:\{([^}\s]+)\}|([^\s\]]+))\s*\]", line)
            if match:
                held[match.group(2) or match.group(3)] = match.group(1)
    return clocks, held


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


def rows_box(layout):
    """Box of the placement rows, or the die where the DEF has none."""
    if not layout["rows"]:
        return layout["die"]
    heights = sorted({y for _, y, _, _, _, _ in layout["rows"]})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    return (min(x for x, _, _, _, _, _ in layout["rows"]), heights[0],
            max(x + count * step for x, _, count, _, step, _ in layout["rows"]), heights[-1] + pitch)


def check_routed_def(path, source, reference):
    view = f"DEF {os.path.basename(path)}"
    if source and sha256(path) != sha256(source):
        fail(view, f"differs from {source}")
    try:
        layout = read_def(path)
    except (OSError, ValueError) as error:
        fail(view, f"cannot be read: {error}")
        return
    if not layout["wired"]:
        fail(view, "no routed net")
    if set(layout["ports"]) != set(reference["ports"]) or len(layout["components"]) != len(reference["components"]):
        fail(view, "ports or instances differ from the routed layout")

    # The keep-out's routing blockages on every signal layer and its placement blockage
    keepout = keepout_box(layout)
    if keepout is None:
        fail(view, "no routing blockage common to M1 to M7, so the keep-out is not in it")
        return
    rows = rows_box(layout)
    inside = (max(keepout[0], rows[0]), max(keepout[1], rows[1]), min(keepout[2], rows[2]), min(keepout[3], rows[3]))
    placement = [rect for rect in layout["placement"] if overlap(rect, keepout)]
    if not placement:
        fail(view, "no placement blockage in the keep-out")
    elif inside[0] < inside[2] and inside[1] < inside[3] and not covered(inside, placement):
        fail(view, "the placement blockages leave part of the keep-out's rows open")
    dbu = layout["dbu"]
    box = " ".join(f"{value / dbu:.3f}" for value in keepout)
    say(f"{view}: {len(layout['wired'])} wired nets, keep-out ({box}) blocked on M1 to M7, "
        f"{len(placement)} placement blockages in it" + (", equal to the flow's DEF" if source else ""))


def check_scan(summary_path, chains_path, layout):
    """The chain order beside the views agrees with its summary and with the layout."""
    view = f"scan {os.path.basename(chains_path)}"
    summary = {}
    with open(summary_path) as stream:
        header = stream.readline().split()
        for line in stream:
            if line.strip():
                row = dict(zip(header, line.split()))
                summary[row["chain"]] = row
    instances = {plain(name) for name in layout["components"]}
    cells = {}
    unknown = 0
    with open(chains_path) as stream:
        header = stream.readline().split()
        for line in stream:
            if line.strip():
                row = dict(zip(header, line.split("\t")))
                cells[row["chain"]] = cells.get(row["chain"], 0) + 1
                if plain(row["instance"]) not in instances:
                    unknown += 1
    if not summary:
        fail(view, "the summary lists no chain")
        return
    for chain, row in summary.items():
        expected = int(row["flops"]) + int(row["lockup_latches"])
        if cells.get(chain, 0) != expected:
            fail(view, f"chain {chain} lists {cells.get(chain, 0)} cells, the summary counts {row['flops']} flops "
                 f"and {row['lockup_latches']} lockup latches")
    for chain in sorted(set(cells) - set(summary)):
        fail(view, f"chain {chain} is not in the summary")
    if unknown:
        fail(view, f"{unknown} chain cells are no instances of the DEF")
    lengths = [int(row["flops"]) for row in summary.values()]
    if max(lengths) - min(lengths) > 1:
        fail(view, f"chains of {min(lengths)} to {max(lengths)} flops, not balanced within one")
    say(f"{view}: {len(summary)} chains of {min(lengths)} to {max(lengths)} flops, "
        f"{sum(int(row['lockup_latches']) for row in summary.values())} lockup latches")


def check_database(path, source):
    view = f"database {os.path.basename(path)}"
    if sha256(path) != sha256(source):
        fail(view, f"differs from {source}")
        return
    say(f"{view}: {os.path.getsize(path)} bytes, equal to the flow's database")


# Worst slack on the OpenROAD database may differ from the sta session's on the netlist by rounding alone
DATABASE_SLACK_TOLERANCE_PS = 0.1

DATABASE_SESSION = """\
if {[catch {read_db {%(database)s}} message]} {
  puts "DATABASE-ERROR $message"
  exit 1
}
set block [ord::get_db_block]
puts "PORTS [llength [$block getBTerms]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts "INST [$inst getName] [$master getName] [$master getType]"
}
foreach net [$block getNets] {
  puts "NET [$net getName] [expr {[$net getWire] ne "NULL"}] [llength [$net getSWires]]"
}
puts "DATABASE-READ"
"""

DATABASE_TIMING = """\
suppress_message STA 1212
foreach lib {%(libraries)s} {
  read_liberty $lib
}
puts "TIMING-READ"
read_sdc {%(sdc)s}
read_spef {%(spef)s}
puts [format "SLACK %%.4f %%.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
"""


def read_lef_classes(paths):
    """{macro: class} of the kit's LEFs."""
    classes = {}
    for path in paths:
        macro = None
        with open_text(path) as stream:
            for line in stream:
                fields = line.split("#")[0].replace(";", " ").split()
                if len(fields) < 2:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    classes[macro] = None
                elif fields[0] == "CLASS" and macro is not None and classes[macro] is None:
                    classes[macro] = fields[1]
                elif fields[0] == "END" and fields[1] == macro:
                    macro = None
    return classes


def read_netlist_slack(path):
    """(mode, corner, setup, hold) from the one line of an sta slack session's result."""
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 4:
                    raise ValueError
                rows.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
            except ValueError:
                raise ValueError(f"unparsed line: {line.strip()}")
    if len(rows) != 1:
        raise ValueError(f"{len(rows)} results, expected one")
    return rows[0]


def compare_names(view, kind, database, expected, missing="is not in the database", extra="is not in the DEF"):
    """Fail on every name that one side has and the other lacks, the first 20 of each."""
    for label, names in ((missing, expected - database), (extra, database - expected)):
        names = sorted(names, key=natural)
        for name in names[:20]:
            fail(view, f"{kind} {name} {label}")
        if len(names) > 20:
            fail(view, f"{len(names) - 20} more {kind}s like the ones above")


def check_openroad_database(path, layout, kit_lefs, timing, threads):
    """Read a database in a fresh OpenROAD session and compare it with the DEF, and its slack with sta's."""
    view = f"OpenROAD database {os.path.basename(path)}"
    if not kit_lefs:
        fail(view, "no kit LEFs given, so the DEF's macros cannot be told from its cells")
        return
    classes = read_lef_classes(kit_lefs)
    unknown = sorted({master for master in layout["components"].values() if master not in classes})
    for master in unknown:
        fail(view, f"master {master} of the DEF is in no kit LEF")
    expected_macros = {plain(name): master for name, master in layout["components"].items()
                       if classes.get(master) == "BLOCK"}

    script_text = DATABASE_SESSION % {"database": os.path.abspath(path)}
    slack = None
    if timing:
        try:
            slack = read_netlist_slack(timing["slack"])
        except (OSError, ValueError) as error:
            fail(view, f"{timing['slack']}: {error}")
            return
        script_text += DATABASE_TIMING % {"libraries": " ".join(timing["libraries"]),
                                          "sdc": os.path.abspath(timing["sdc"]),
                                          "spef": os.path.abspath(timing["spef"])}
    script_text += 'puts "DATABASE-END"\n'
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(script_text)
    say(f"{view}: reading in a fresh OpenROAD session at {threads} thread{'' if threads == 1 else 's'}"
        + (f", with {os.path.basename(timing['sdc'])} and {os.path.basename(timing['spef'])}" if timing else ""))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script.name],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail(view, "the OpenROAD session took more than an hour")
        return
    finally:
        os.unlink(script.name)
    output = result.stdout.splitlines()
    if result.returncode != 0 or "DATABASE-END" not in output:
        detail = [line for line in output if "ERROR" in line or line.startswith("Error")][:5]
        fail(view, f"the OpenROAD session failed (exit {result.returncode}): {' | '.join(detail)}")
        return

    # Take every line of the session, and fail on a warning or a line of unknown form
    ports = None
    instances = {}
    macros = {}
    nets = set()
    wired = set()
    special_wired = set()
    figures = None
    for line in output:
        fields = line.split()
        try:
            if line.startswith("[INFO ") or line in ("DATABASE-READ", "TIMING-READ", "DATABASE-END"):
                continue
            if line.startswith("PORTS ") and len(fields) == 2:
                ports = int(fields[1])
            elif line.startswith("INST ") and len(fields) == 4:
                instances[plain(fields[1])] = fields[2]
                if fields[3] == "BLOCK":
                    macros[plain(fields[1])] = fields[2]
            elif line.startswith("NET ") and len(fields) == 4:
                name = plain(fields[1])
                nets.add(name)
                if int(fields[2]):
                    wired.add(name)
                if int(fields[3]):
                    special_wired.add(name)
            elif line.startswith("SLACK ") and len(fields) == 3:
                figures = (float(fields[1]), float(fields[2]))
            else:
                fail(view, f"OpenROAD session: {line.strip()[:160]}")
        except ValueError:
            fail(view, f"OpenROAD session, unparsed line: {line.strip()[:160]}")
    if ports is None or not instances or not nets:
        fail(view, "the OpenROAD session gave no ports, instances or nets")
        return

    # Ports, instances with their masters, and macros
    if ports != len(layout["ports"]):
        fail(view, f"{ports} ports, the DEF has {len(layout['ports'])}")
    components = {plain(name): master for name, master in layout["components"].items()}
    compare_names(view, "instance", set(instances), set(components))
    changed = sorted((name for name in set(instances) & set(components) if instances[name] != components[name]),
                     key=natural)
    for name in changed[:20]:
        fail(view, f"instance {name} is {instances[name]}, the DEF has {components[name]}")
    if len(changed) > 20:
        fail(view, f"{len(changed) - 20} more instances have another master than in the DEF")
    compare_names(view, "macro", set(macros), set(expected_macros))
    say(f"{view}: {ports} ports and {len(instances)} instances, the DEF has {len(layout['ports'])} and "
        f"{len(components)}, and {len(changed)} instances have another master")
    say(f"{view}: {len(macros)} macros, the DEF has {len(expected_macros)}")
    for name in sorted(set(macros) | set(expected_macros), key=natural):
        say(f"{view}: macro {name} {macros.get(name, 'missing')}, the DEF has {expected_macros.get(name, 'none')}")

    # Nets of NETS, SPECIALNETS and PINS, and the nets that carry wires
    pin_nets = {port["net"] for port in layout["ports"].values() if "net" in port}
    compare_names(view, "net", nets, layout["nets"] | layout["special"] | pin_nets)
    compare_names(view, "net", wired, layout["wired"], "is routed in the DEF but has no wire in the database",
                  "has a wire in the database but is not routed in the DEF")
    compare_names(view, "net", special_wired, layout["special_wired"],
                  "has special wiring in the DEF but none in the database",
                  "has special wiring in the database but none in the DEF")
    say(f"{view}: {len(nets)} nets, {len(wired)} routed and {len(special_wired)} with special wiring, the DEF has "
        f"{len(layout['nets'] | layout['special'] | pin_nets)}, {len(layout['wired'])} and "
        f"{len(layout['special_wired'])}")

    if not timing:
        say(f"{view}: slack not compared, since no constraints were given")
        return
    mode, corner, setup_netlist, hold_netlist = slack
    if figures is None:
        fail(view, "the OpenROAD session gave no slack")
        return
    for kind, value, reference in (("setup", figures[0], setup_netlist), ("hold", figures[1], hold_netlist)):
        change = value - reference
        say(f"{view}: {mode} {corner} worst {kind} slack {value:+.2f} ps, sta on the netlist {reference:+.2f} ps, "
            f"change {change:+.2f}")
        if abs(change) > DATABASE_SLACK_TOLERANCE_PS:
            fail(view, f"{mode} {corner} {kind} slack differs from sta's on the netlist by {change:+.2f} ps, "
                 f"more than {DATABASE_SLACK_TOLERANCE_PS} ps")


def check_sdc(path):
    """A hand-off SDC reads nothing from outside its own folder."""
    view = f"SDC {os.path.basename(path)}"
    folder = os.path.dirname(os.path.abspath(path))
    clocks = 0
    sourced = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            code = line.strip()
            if not code or code.startswith("#"):
                continue
            words = code.split()
            if words[0] == "create_clock":
                clocks += 1
            if re.search(r"\benv\(", code):
                fail(view, f"line {number} reads the environment: {code[:80]}")
            if words[0] not in ("source", "read_sdc", "include"):
                continue
            sourced += 1
            target = words[-1].strip("{}\"")
            if "$" in code or "[" in code:
                fail(view, f"line {number} sources a computed path: {code[:80]}")
                continue
            resolved = os.path.normpath(os.path.join(folder, target))
            if not resolved.startswith(folder + os.sep):
                fail(view, f"line {number} sources {target}, outside the hand-off folder")
            elif not os.path.isfile(resolved):
                fail(view, f"line {number} sources {target}, which the hand-off folder lacks")
    if not clocks:
        fail(view, "creates no clock")
    say(f"{view}: {clocks} clocks, {sourced} files sourced")


# Largest change of worst slack against sign-off's, under the smallest uncertainty of each kind (33 and 8 ps),
# so that a lost uncertainty, derate, budget or exception shows, and over the spread of the two extractions
SLACK_TOLERANCE_PS = {"setup": 20.0, "hold": 5.0}


def read_signoff_report(path):
    """{(mode, corner): (setup, hold)} in ps from the figures of a sign-off report."""
    with open(path) as stream:
        report_figures = json.load(stream).get("figures", {})
    figures = {}
    for name, value in report_figures.items():
        match = re.fullmatch(r"setup_slack_(\w+)_(SS|TT|FF)_ns", name)
        if not match:
            continue
        mode, corner = match.groups()
        hold = report_figures.get(f"hold_slack_{mode}_{corner}_ns")
        if hold is None:
            raise ValueError(f"setup slack of {mode} at {corner} without its hold slack")
        figures[(mode, corner)] = (value * 1000.0, hold * 1000.0)
    if not figures:
        raise ValueError("no setup_slack_MODE_CORNER_ns figures")
    return figures


def read_signoff_slack(path):
    """{(mode, corner): (setup, hold)} in ps from a sign-off report or the slack table of a run record."""
    if path.endswith(".json"):
        return read_signoff_report(path)
    figures = {}
    corners = None
    with open(path) as stream:
        for line in stream:
            if corners is None:
                if re.match(r"^mode\s", line) and "setup / hold" in line:
                    corners = re.findall(r"(\w+) setup / hold", line)
                continue
            if re.match(r"^=+(\s+=+)*\s*$", line):
                if figures:
                    break
                continue
            pairs = re.findall(r"([+-]?[\d,]*\.?\d+) / ([+-]?[\d,]*\.?\d+)", line)
            mode = line.split()[0] if line.split() else ""
            if len(pairs) != len(corners):
                raise ValueError(f"unparsed line in the slack table: {line.strip()}")
            for corner, (setup, hold) in zip(corners, pairs):
                figures[(mode, corner)] = (float(setup.replace(",", "")), float(hold.replace(",", "")))
    if not figures:
        raise ValueError("no table with a header 'mode ... CORNER setup / hold'")
    return figures


def compare_slack(result_files, record, report):
    view = "slack"
    try:
        signoff = read_signoff_slack(record)
    except (OSError, ValueError) as error:
        fail(view, f"{record}: {error}")
        return
    handoff = {}
    for path in result_files:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 4:
                    fail(view, f"{path}: unparsed line: {line.strip()}")
                    continue
                handoff[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
    lines = [f"Worst slack in ps of the hand-off SDC, read with the hand-off netlist and SPEF in sta,",
             f"against sign-off's figures in {os.path.basename(record)}",
             "",
             f"{'mode':<9}{'corner':<8}{'setup':>9}{'sign-off':>10}{'change':>9}{'hold':>9}{'sign-off':>10}"
             f"{'change':>9}"]
    for key in signoff:
        mode, corner = key
        if key not in handoff:
            fail(view, f"no hand-off slack for {mode} at {corner}")
            lines.append(f"{mode:<9}{corner:<8}{'none':>9}")
            continue
        setup, hold = handoff[key]
        setup_signoff, hold_signoff = signoff[key]
        setup_change = setup - setup_signoff
        hold_change = hold - hold_signoff
        lines.append(f"{mode:<9}{corner:<8}{setup:>+9.1f}{setup_signoff:>+10.1f}{setup_change:>+9.1f}"
                     f"{hold:>+9.1f}{hold_signoff:>+10.1f}{hold_change:>+9.1f}")
        for kind, change in (("setup", setup_change), ("hold", hold_change)):
            if abs(change) > SLACK_TOLERANCE_PS[kind]:
                fail(view, f"{mode} {corner} {kind} slack differs from sign-off's by {change:+.1f} ps, "
                     f"more than {SLACK_TOLERANCE_PS[kind]:.0f}")
    for key in sorted(set(handoff) - set(signoff)):
        fail(view, f"sign-off has no figure for {key[0]} at {key[1]}")
    lines.append("")
    lines.append(f"A change of setup slack over {SLACK_TOLERANCE_PS['setup']:.0f} ps, or of hold slack over "
                 f"{SLACK_TOLERANCE_PS['hold']:.0f} ps, in either direction fails the hand-off.")
    text = "\n".join(lines) + "\n"
    if report:
        with open(report, "w") as stream:
            stream.write(text)
    print(text, end="", flush=True)
    say(f"{view}: {len(handoff)} of {len(signoff)} modes and corners compared")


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
    parser.add_argument("--kit-lefs", default="", help="technology and cell LEFs, separated by spaces")
    parser.add_argument("--lib-sdc", help="the mode's SDC, which the timing models must follow")
    parser.add_argument("--routed-def")
    parser.add_argument("--routed-def-source")
    parser.add_argument("--database")
    parser.add_argument("--database-source")
    parser.add_argument("--openroad-database")
    parser.add_argument("--openroad-liberty", default="", help="Liberty files of the corner, separated by spaces")
    parser.add_argument("--openroad-sdc")
    parser.add_argument("--openroad-spef")
    parser.add_argument("--openroad-slack", help="the sta session's line MODE CORNER SETUP HOLD on the netlist")
    parser.add_argument("--openroad-threads", type=int, default=1)
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--scan-chains")
    parser.add_argument("--scan-summary")
    parser.add_argument("--slack", action="append", default=[], help="a file of lines MODE CORNER SETUP HOLD")
    parser.add_argument("--signoff-record", help="the run record whose slack table the slack is compared with")
    parser.add_argument("--slack-report")
    args = parser.parse_args()

    views = [args.lef, args.netlist, args.gds, args.routed_def, args.database, args.lib_sdc, args.scan_chains,
             args.scan_summary, args.openroad_database, args.openroad_sdc, args.openroad_spef, args.openroad_slack] \
        + args.openroad_liberty.split() + args.spef + args.sdc + args.slack \
        + [item.split("=", 1)[-1] for item in args.lib]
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

    if args.database:
        if not args.database_source:
            fail("arguments", "--database needs --database-source")
        else:
            check_database(args.database, args.database_source)
    if args.openroad_database:
        timing = {"libraries": args.openroad_liberty.split(), "sdc": args.openroad_sdc, "spef": args.openroad_spef,
                  "slack": args.openroad_slack}
        given = [key for key, value in timing.items() if value]
        if given and len(given) < len(timing):
            fail("arguments", "--openroad-liberty, --openroad-sdc, --openroad-spef and --openroad-slack go together")
        else:
            check_openroad_database(args.openroad_database, layout, args.kit_lefs.split(), timing if given else None,
                                    args.openroad_threads)
    if args.routed_def:
        check_routed_def(args.routed_def, args.routed_def_source, layout)
    if args.lef:
        check_lef(args.lef, layout, args.kit_lefs.split())
    for item in args.lib:
        corner, _, path = item.rpartition("=")
        check_lib(path, layout, corner or None, args.lib_sdc)
    for path in args.sdc:
        check_sdc(path)
    if args.scan_chains or args.scan_summary:
        if not (args.scan_chains and args.scan_summary):
            fail("arguments", "--scan-chains and --scan-summary go together")
        else:
            check_scan(args.scan_summary, args.scan_chains, layout)
    if args.slack:
        if not args.signoff_record:
            fail("arguments", "--slack needs --signoff-record")
        else:
            compare_slack(args.slack, args.signoff_record, args.slack_report)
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
