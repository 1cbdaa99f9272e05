#!/usr/bin/env python3
# Drop-in footprint against a release

import argparse
import hashlib
import os
import re
import sys
import tomllib
from decimal import Decimal, InvalidOperation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Reference of each outline: the release whose layout fixed it, that release's commit and routed DEF,
# the reference file and the committed pin order
OUTLINES = {
    "full": {"release": "1.0", "commit": "6e08d14", "def_md5": "a1e44687619d2c08926e1ea915b2cadf",
             "reference": "doc/footprint_1_0.txt", "pin_order": "doc/pin_order.rst"},
    "compact": {"release": "3.0", "commit": "00599fe", "def_md5": "c32de55812413206c682bcf4f5065373",
                "reference": "doc/footprint_compact_3_0.txt", "pin_order": "doc/pin_order_compact.rst"},
}


def use_outline(name):
    """Point the module at one outline's reference."""
    global OUTLINE, RELEASE, RELEASE_COMMIT, RELEASE_DEF_MD5, REFERENCE, PIN_ORDER
    entry = OUTLINES[name]
    OUTLINE = name
    RELEASE = entry["release"]
    RELEASE_COMMIT = entry["commit"]
    RELEASE_DEF_MD5 = entry["def_md5"]
    REFERENCE = os.path.join(ROOT, entry["reference"])
    PIN_ORDER = os.path.join(ROOT, entry["pin_order"])


use_outline("full")

PARTS = ["die", "core", "keep-out", "macros", "pins", "pin order", "bumps", "straps", "abstract"]
DEF_PARTS = ["die", "core", "keep-out", "macros", "pins", "straps"]
STRAP_NETS = ("VDD", "VSS")
STRAP_LAYERS = ("M8", "M9")

# Every master outside the kit's standard cells counts as a macro
STANDARD_CELL = re.compile(r"_ASAP7_\d+t_")

# DEF orientations as the transform of a shape's corner about the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
INVERSE = {"N": "N", "S": "S", "W": "E", "E": "W", "FN": "FN", "FS": "FS", "FW": "FW", "FE": "FE"}

DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
                "GROUPS", "SCANCHAINS", "FILLS", "PINPROPERTIES", "STYLES", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT"}
DEF_READ_SECTIONS = {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY"}
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


class InputError(Exception):
    pass


def unreadable(path, error):
    if isinstance(error, FileNotFoundError):
        return f"{path} is missing"
    if isinstance(error, OSError):
        return f"{path} cannot be read: {error.strerror}"
    return str(error)


def say(text):
    print(f"footprint: {text}", flush=True)


def digest(path, kind="md5"):
    hasher = hashlib.new(kind)
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def natural(line):
    """Sort key that orders numbers by value, so that bus bits and coordinates sort as numbers."""
    return [(0, int(part), "") if re.fullmatch(r"-?\d+", part) else (1, 0, part)
            for part in re.split(r"(-?\d+)", line) if part]


def plain(name):
    return name.replace("\\", "")


def box_text(box):
    return " ".join(str(value) for value in box)


def union_rects(rects):
    """A region as horizontal slabs of maximal x intervals, so that two writers' splits of the same
    region give the same rectangles."""
    edges = sorted({y for rect in rects for y in (rect[1], rect[3])})
    slabs = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= low and rect[3] >= high)
        merged = []
        for left, right in spans:
            if merged and left <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        merged = [tuple(span) for span in merged]
        if slabs and slabs[-1][1] == low and slabs[-1][2] == merged:
            slabs[-1][1] = high
        elif merged:
            slabs.append([low, high, merged])
    return sorted((left, low, right, high) for low, high, spans in slabs for left, right in spans)


# DEF reading

def def_statements(path):
    """Statements of the header and of the sections that the footprint uses, as (section, line, tokens)."""
    section = None
    declared = {}
    counts = {}
    ended = False
    buffer = []
    start = 0
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is not None:
                if text.startswith("END ") and text.split()[1:2] == [section]:
                    if buffer:
                        raise InputError(f"{path}:{start}: statement without its ';' in {section}")
                    if section in DEF_READ_SECTIONS and counts.get(section, 0) != declared.get(section):
                        raise InputError(f"{path}: {section} declares {declared.get(section)} statements and holds "
                                         f"{counts.get(section, 0)}")
                    section = None
                    continue
                if section not in DEF_READ_SECTIONS:
                    continue
                if not buffer:
                    if not text.startswith("-"):
                        raise InputError(f"{path}:{number}: unparsed line in {section}: {text[:80]}")
                    start = number
                buffer.append(text)
                if text.endswith(";"):
                    counts[section] = counts.get(section, 0) + 1
                    yield section, start, TOKEN.findall(" ".join(buffer))
                    buffer = []
                continue
            if buffer:
                buffer.append(text)
            else:
                words = text.split()
                if words[0] in DEF_SECTIONS:
                    if words[0] == "COMPONENTMASKSHIFT":
                        continue
                    section = words[0]
                    if len(words) >= 2 and words[1].isdigit():
                        declared[section] = int(words[1])
                    continue
                if text == "END DESIGN":
                    ended = True
                    break
                if words[0] not in DEF_HEADER:
                    raise InputError(f"{path}:{number}: unparsed line: {text[:80]}")
                start = number
                buffer = [text]
            if text.endswith(";"):
                yield None, start, TOKEN.findall(" ".join(buffer))
                buffer = []
    if section is not None:
        raise InputError(f"{path} ends inside {section}")
    if not ended:
        raise InputError(f"{path} has no END DESIGN, so it is cut short")


def points(tokens, index):
    """Points ( x y ) from index up to the first token that is not a point."""
    found = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        found.append(tokens[index + 1:close])
        index = close + 1
    return found, index


def numbers(values, where):
    try:
        return [int(value) for value in values]
    except ValueError:
        raise InputError(f"{where}: expected numbers, found {' '.join(values)}") from None


def read_special_wiring(tokens, index, net, shapes, where):
    """One wiring statement (ROUTED and its NEW paths) of a special net. Only M8 and M9 wires are kept."""
    while True:
        layer, width = tokens[index], numbers(tokens[index + 1:index + 2], where)[0]
        index += 2
        shape = "-"
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            index += 3
        path = []
        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise InputError(f"{where}: unparsed point in {net}: ( {' '.join(values)} )")
                x = previous[0] if values[0] == "*" else numbers(values[:1], where)[0]
                y = previous[1] if values[1] == "*" else numbers(values[1:2], where)[0]
                extension = 0 if len(values) == 2 or values[2] == "*" else numbers(values[2:], where)[0]
                previous = (x, y)
                path.append((x, y, extension))
                index = close + 1
            elif tokens[index] == "MASK":
                index += 2
            elif tokens[index] == "DO":
                index += 8
            else:
                index += 1
        if layer in STRAP_LAYERS and width > 0:
            for (x1, y1, e1), (x2, y2, e2) in zip(path, path[1:]):
                half = width // 2
                if x1 == x2:
                    low, high = sorted(((y1, e1), (y2, e2)))
                    rect = (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
                elif y1 == y2:
                    low, high = sorted(((x1, e1), (x2, e2)))
                    rect = (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
                else:
                    raise InputError(f"{where}: diagonal {layer} segment in {net}")
                shapes.add(f"{net} {layer} {shape} {box_text(rect)}")
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def read_special_net(tokens, shapes, where):
    net = plain(tokens[1])
    if net not in STRAP_NETS:
        return
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise InputError(f"{where}: unparsed item in special net {net}: {tokens[index]}")
        keyword = tokens[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER"):
            index = read_special_wiring(tokens, index + 2, net, shapes, where)
        elif keyword == "SHIELD":
            index = read_special_wiring(tokens, index + 3, net, shapes, where)
        elif keyword == "RECT":
            layer = tokens[index + 2]
            corners, index = points(tokens, index + 3)
            (x1, y1), (x2, y2) = [numbers(corner, where) for corner in corners]
            if layer in STRAP_LAYERS:
                shapes.add(f"{net} {layer} RECT {box_text((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))}")
        elif keyword == "POLYGON":
            if tokens[index + 2] in STRAP_LAYERS:
                raise InputError(f"{where}: {tokens[index + 2]} polygon in {net}, which the footprint cannot hold")
            index = skip_item(tokens, index)
        elif keyword in ("VIA", "USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                         "PROPERTY"):
            index = skip_item(tokens, index)
        else:
            raise InputError(f"{where}: unparsed item in special net {net}: + {keyword}")


def skip_item(tokens, index):
    index += 2
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        index += 1
    return index


def read_pin(tokens, where):
    """Shapes of one DEF pin as lines: name, direction, use, status, orientation, location, layer, box in
    die coordinates."""
    name = plain(tokens[1])
    direction = use = "-"
    ports = [[]]
    index = 2
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise InputError(f"{where}: unparsed item in pin {name}: {tokens[index]}")
        keyword = tokens[index + 1]
        if keyword == "DIRECTION":
            direction = tokens[index + 2]
            index += 3
        elif keyword == "USE":
            use = tokens[index + 2]
            index += 3
        elif keyword == "NET":
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "PORT":
            if ports[-1]:
                ports.append([])
            index += 2
        elif keyword == "LAYER":
            layer = tokens[index + 2]
            index += 3
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(tokens, index)
            if len(corners) != 2:
                raise InputError(f"{where}: pin {name} has a {layer} shape without two corners")
            ports[-1].append(("shape", layer, numbers(corners[0] + corners[1], where)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            corners, index = points(tokens, index + 2)
            orient = tokens[index]
            if len(corners) != 1 or orient not in ORIENTATIONS:
                raise InputError(f"{where}: unparsed placement of pin {name}")
            ports[-1].append(("place", keyword, numbers(corners[0], where), orient))
            index += 1
        elif keyword in ("POLYGON", "VIA", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR") or \
                keyword.startswith("ANTENNA"):
            if keyword in ("POLYGON", "VIA"):
                raise InputError(f"{where}: pin {name} has a {keyword}, which the footprint cannot hold")
            index = skip_item(tokens, index)
        else:
            raise InputError(f"{where}: unparsed item in pin {name}: + {keyword}")
    lines = []
    for port in ports:
        places = [item for item in port if item[0] == "place"]
        if len(places) != 1:
            raise InputError(f"{where}: pin {name} has a port with {len(places)} placements")
        _, status, (x, y), orient = places[0]
        layers = {}
        for _, layer, (x1, y1, x2, y2) in (item for item in port if item[0] == "shape"):
            corners = [ORIENTATIONS[orient](px, py) for px, py in ((x1, y1), (x2, y2))]
            layers.setdefault(layer, []).append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                                 x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        for layer, boxes in layers.items():
            lines += [f"{name} {direction} {use} {status} {orient} {x} {y} {layer} {box_text(box)}"
                      for box in union_rects(boxes)]
    if not lines:
        raise InputError(f"{where}: pin {name} has no shape")
    return lines


def read_blockage(tokens, where):
    index = 1
    kind = tokens[index]
    if kind == "LAYER":
        words = ["routing", tokens[index + 1]]
        index += 2
    elif kind == "PLACEMENT":
        words = ["placement"]
        index += 1
    else:
        raise InputError(f"{where}: unparsed blockage: {' '.join(tokens)}")
    lines = []
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] == "+":
            option = tokens[index + 1]
            if option in ("SOFT", "FILLS", "SLOTS", "PUSHDOWN", "EXCEPTPGNET"):
                words.append(option.lower())
                index += 2
            elif option in ("PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                words += [option.lower(), plain(tokens[index + 2])]
                index += 3
            else:
                raise InputError(f"{where}: unparsed blockage option + {option}")
        elif tokens[index] == "RECT":
            corners, index = points(tokens, index + 1)
            (x1, y1), (x2, y2) = [numbers(corner, where) for corner in corners]
            lines.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise InputError(f"{where}: unparsed blockage item {tokens[index]}, only rectangles are held")
    if not lines:
        raise InputError(f"{where}: blockage without a rectangle")
    return [" ".join(words + ["rect", box_text(box)]) for box in lines]


def read_def_statement(section, tokens, where, extract, header):
    if section is None:
        keyword = tokens[0]
        if keyword == "UNITS":
            header["units"] = tokens[3]
        elif keyword == "DESIGN":
            header["design"] = tokens[1]
        elif keyword == "DIEAREA":
            corners, _ = points(tokens, 1)
            header["die"] = [value for corner in corners for value in numbers(corner, where)]
        elif keyword == "ROW":
            if len(tokens) < 13 or tokens[6] != "DO" or tokens[8] != "BY" or tokens[10] != "STEP":
                raise InputError(f"{where}: unparsed row")
            x, y, count_x, count_y, step_x = numbers(tokens[3:5] + [tokens[7], tokens[9], tokens[11]], where)
            if count_y != 1:
                raise InputError(f"{where}: row {tokens[1]} has {count_y} rows, only single rows are read")
            header["rows"].append((tokens[2], x, y, x + count_x * step_x, step_x))
    elif section == "COMPONENTS":
        name, master = plain(tokens[1]), tokens[2]
        if STANDARD_CELL.search(master):
            return
        place = next((i for i, token in enumerate(tokens) if token in ("FIXED", "PLACED", "COVER", "UNPLACED")), None)
        if place is None:
            raise InputError(f"{where}: macro {name} has no placement status")
        if tokens[place] == "UNPLACED":
            extract["macros"].append(f"{name} {master} UNPLACED - - -")
            return
        corners, after = points(tokens, place + 1)
        if len(corners) != 1 or tokens[after] not in ORIENTATIONS:
            raise InputError(f"{where}: unparsed placement of macro {name}")
        x, y = numbers(corners[0], where)
        extract["macros"].append(f"{name} {master} {tokens[place]} {x} {y} {tokens[after]}")
    elif section == "PINS":
        extract["pins"] += read_pin(tokens, where)
    elif section == "BLOCKAGES":
        extract["keep-out"] += read_blockage(tokens, where)
    elif section == "SPECIALNETS":
        read_special_net(tokens, header["straps"], where)


def read_def(path):
    """Die, core, keep-out, macros, pins and straps of a DEF, each as a list of lines."""
    extract = {part: [] for part in DEF_PARTS}
    header = {"rows": [], "straps": set()}
    for section, number, tokens in def_statements(path):
        where = f"{path}:{number}"
        try:
            read_def_statement(section, tokens, where, extract, header)
        except (ValueError, IndexError):
            raise InputError(f"{where}: unparsed statement: {' '.join(tokens)[:80]}") from None
    units, design, die, rows, straps = (header.get(key) for key in ("units", "design", "die", "rows", "straps"))
    if units is None or die is None or design is None:
        raise InputError(f"{path} has no {'UNITS' if units is None else 'DIEAREA' if die is None else 'DESIGN'}")
    if not rows:
        raise InputError(f"{path} has no ROW")
    extract["die"] = [f"design {design}", f"units {units}", f"diearea {box_text(die)}"]

    # Derive the core box from the rows, with the row pitch as the row height
    levels = sorted({row[2] for row in rows})
    pitches = sorted({high - low for low, high in zip(levels, levels[1:])})
    if len(pitches) > 1:
        raise InputError(f"{path}: rows stand at uneven pitches {pitches[:4]}")
    sites = sorted({(row[0], row[4]) for row in rows})
    pitch = pitches[0] if pitches else 0
    extract["core"] = [f"site {' '.join(f'{name} {step}' for name, step in sites)}",
                       f"rows {len(levels)} pitch {pitch}",
                       f"box {min(row[1] for row in rows)} {levels[0]} {max(row[3] for row in rows)} "
                       f"{levels[-1] + pitch}"]
    missing = [f"{net} {layer}" for net in STRAP_NETS for layer in STRAP_LAYERS
               if not any(line.startswith(f"{net} {layer} ") for line in straps)]
    if missing:
        raise InputError(f"{path} has no {' and no '.join(missing)} strap")
    extract["straps"] = sorted(straps)
    return extract


# LEF reading

def lef_number(value, units, where):
    try:
        scaled = Decimal(value) * units
    except InvalidOperation:
        raise InputError(f"{where}: expected a number, found {value}") from None
    if scaled != scaled.to_integral_value():
        raise InputError(f"{where}: {value} is off the database grid")
    return int(scaled)


LEF_BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE",
              "NONDEFAULTRULE", "SPACING", "BEGINEXT"}


def lef_statements(path):
    """Statements of a LEF as (line, words, opening), where opening marks a block's first line or END."""
    statements = []
    buffer = []
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if not buffer and not text.endswith(";") and (words[0] in LEF_BLOCKS or words[0] == "END"):
                statements.append((number, words, True))
                continue
            if not buffer:
                start = number
            buffer += words
            if text.endswith(";"):
                statements.append((start, [word for word in buffer if word != ";"], False))
                buffer = []
    if buffer:
        raise InputError(f"{path}: statement without its ';' at the end of the file")
    return statements


def read_lef(path, design):
    """SIZE, class, pins and obstructions of the design's MACRO in a LEF abstract."""
    units = None
    found = False
    lines = []
    pins = {}
    obstructions = {}
    block = []
    number = 0
    try:
        for number, words, opening in lef_statements(path):
            where = f"{path}:{number}"
            keyword = words[0]
            if opening and keyword == "END":
                if not block:
                    if words[1:] == ["LIBRARY"]:
                        continue
                    raise InputError(f"{where}: END without a block")
                kind, name = block.pop()[:2]
                expected = [] if kind in ("PORT", "OBS") else [kind] if kind in ("UNITS", "PROPERTYDEFINITIONS",
                                                                                   "BEGINEXT") else [name]
                if words[1:] != expected:
                    raise InputError(f"{where}: END {' '.join(words[1:])} closes {kind} {name}")
                continue
            ours = len(block) > 0 and block[0][:2] == ["MACRO", design]
            if opening:
                name = words[1] if len(words) > 1 else keyword
                block.append([keyword, name])
                if block[0][:2] == ["MACRO", design]:
                    if keyword == "MACRO":
                        if found:
                            raise InputError(f"{where}: a second MACRO {design}")
                        found = True
                    elif keyword == "PIN":
                        if name in pins:
                            raise InputError(f"{where}: a second PIN {name}")
                        pins[name] = {"direction": "-", "use": "-", "ports": 0, "shapes": {}}
                    elif keyword == "PORT":
                        pins[block[-2][1]]["ports"] += 1
                continue
            context = block[-1][0] if block else None
            if context == "UNITS" and keyword == "DATABASE":
                units = Decimal(words[2])
                continue
            if not ours:
                continue
            if units is None:
                raise InputError(f"{path} gives no DATABASE MICRONS before MACRO {design}")
            if context == "MACRO":
                if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    lines.append(f"size {lef_number(words[1], units, where)} {lef_number(words[3], units, where)}")
                elif keyword in ("CLASS", "SYMMETRY", "SITE"):
                    lines.append(" ".join([keyword.lower()] + words[1:]))
                elif keyword in ("ORIGIN", "FOREIGN"):
                    values = [str(lef_number(word, units, where)) if re.fullmatch(r"-?[\d.]+", word) else word
                              for word in words[1:]]
                    lines.append(" ".join([keyword.lower()] + values))
                elif keyword != "PROPERTY":
                    raise InputError(f"{where}: unparsed statement in MACRO {design}: {' '.join(words)}")
            elif context == "PIN":
                pin = pins[block[-1][1]]
                if keyword in ("DIRECTION", "USE", "SHAPE"):
                    pin[keyword.lower()] = words[1]
                elif not (keyword.startswith("ANTENNA") or keyword == "PROPERTY"):
                    raise InputError(f"{where}: unparsed statement in PIN {block[-1][1]}: {' '.join(words)}")
            elif context in ("PORT", "OBS"):
                shapes = pins[block[-2][1]]["shapes"] if context == "PORT" else obstructions
                if keyword == "LAYER":
                    block[-1][2:] = [words[1]]
                elif keyword == "RECT":
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    if len(block[-1]) < 3 or len(values) != 4:
                        raise InputError(f"{where}: unparsed RECT: {' '.join(words)}")
                    x1, y1, x2, y2 = [lef_number(value, units, where) for value in values]
                    shapes.setdefault(block[-1][2], []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    raise InputError(f"{where}: {keyword} in {context}, which the footprint cannot hold")
            else:
                raise InputError(f"{where}: unparsed statement in {context}: {' '.join(words)}")
    except (ValueError, IndexError, KeyError, InvalidOperation):
        raise InputError(f"{path}:{number}: unparsed statement") from None
    if block:
        raise InputError(f"{path} ends inside {block[-1][0]} {block[-1][1]}")
    if not found:
        raise InputError(f"{path} has no MACRO {design}")
    if not pins:
        raise InputError(f"{path}: MACRO {design} has no PIN")
    lines.append(f"macro {design}")
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise InputError(f"{path}: PIN {name} has no shape")
        kind = f"{pin['direction']} {pin['use']}" + (f" {pin['shape']}" if "shape" in pin else "")
        if pin["ports"] > 1:
            lines.append(f"pin {name} {kind} ports {pin['ports']}")
        for layer, rects in pin["shapes"].items():
            lines += [f"pin {name} {kind} {layer} {box_text(rect)}" for rect in union_rects(rects)]
    for layer, rects in obstructions.items():
        lines += [f"obs {layer} {box_text(rect)}" for rect in union_rects(rects)]
    return lines


# Bump feed points and pin order

def read_bumps(path):
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path} is not TOML: {error}") from None
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise InputError(f"{path} has no [power.sources] table")
    lines = []
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise InputError(f"{path}: {net} has no feed points")
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise InputError(f"{path}: unparsed feed point of {net}: {entry}")
            x, y = (lef_number(repr(value), Decimal(1000), path) for value in entry[1:])
            lines.append(f"{net} {entry[0]} {x} {y}")
    return lines


def read_pin_order(path):
    """Rows of a pin order file as (edge, order, port, layer, x, y), and its other lines."""
    rows = []
    text = []
    edge = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        heading = re.fullmatch(r"(\w+) edge, .*", line)
        if heading and number < len(lines) and re.fullmatch(r"-+", lines[number]):
            edge = heading.group(1).lower()
        row = re.fullmatch(r"\s+(\d+), ``([^`]+)``, (\w+), ([-\d.]+), ([-\d.]+)", line)
        if row:
            if edge is None:
                raise InputError(f"{path}:{number}: table row before any edge heading")
            rows.append((edge,) + row.groups())
        elif re.match(r"\s+\d", line):
            raise InputError(f"{path}:{number}: unparsed table row: {line.strip()}")
        else:
            text.append(line)
    if not rows:
        raise InputError(f"{path} has no pin rows")
    return rows, text


def pin_order_line(path):
    rows, _ = read_pin_order(path)
    edges = {}
    for row in rows:
        edges[row[0]] = edges.get(row[0], 0) + 1
    counts = " ".join(f"{edge} {count}" for edge, count in sorted(edges.items()))
    return f"md5 {digest(path)} rows {len(rows)} {counts}"


# Reference file

def write_reference(args):
    for path in (args.def_file, args.lef, args.bumps, args.committed_pin_order):
        if not path or not os.path.isfile(path):
            raise InputError(f"{path or 'an input'} is missing; --write needs the routed DEF, the abstract "
                             f"(--lef), the bump file (--bumps) and the committed pin order")
    def_md5 = digest(args.def_file)
    if def_md5 != RELEASE_DEF_MD5:
        raise InputError(f"{args.def_file} has MD5 {def_md5}, not release {RELEASE}'s {RELEASE_DEF_MD5}")

    # Take the abstract only from a hand-off of this very DEF
    manifest = os.path.join(os.path.dirname(os.path.abspath(args.lef)), "MANIFEST")
    if not os.path.isfile(manifest):
        raise InputError(f"{manifest} is missing, so the abstract cannot be traced to the routed DEF")
    with open(manifest) as stream:
        listed = stream.read()
    if f"{digest(args.def_file, 'sha256')}  final.def" not in listed:
        raise InputError(f"{manifest} names another routed DEF than {args.def_file}")
    if f"{digest(args.lef, 'sha256')}  vrd.lef" not in listed:
        raise InputError(f"{args.lef} does not match {manifest}")
    commit = re.search(r"^commit (\w+)", listed, re.M)

    say(f"reading {args.def_file}")
    extract = read_def(args.def_file)
    design = extract["die"][0].split()[1]
    say(f"reading {args.lef}")
    extract["abstract"] = read_lef(args.lef, design)
    say(f"reading {args.bumps}")
    extract["bumps"] = read_bumps(args.bumps)
    extract["pin order"] = [pin_order_line(args.committed_pin_order)]

    subject = f"release {RELEASE}" if OUTLINE == "full" else f"the {OUTLINE} derivative of release {RELEASE}"
    command = "scripts/footprint.py --write" + ("" if OUTLINE == "full" else f" --outline {OUTLINE}")
    lines = [
        f"# Footprint of {subject}, generated by {command} from release {RELEASE}'s views",
        f"# (commit {RELEASE_COMMIT}, routed DEF MD5 {RELEASE_DEF_MD5}).",
        f"# Abstract: vrd.lef MD5 {digest(args.lef)}, written by the hand-off"
        f"{f' at commit {commit.group(1)[:7]}' if commit else ''}",
        "# from the same routed DEF, as its MANIFEST shows.",
        f"# Bump feed points: power_sources.toml MD5 {digest(args.bumps)}.",
        "# Lengths are in database units (1000 per um). Straps are the M8 and M9 wires of VDD and VSS, abstract",
        "# shapes are the union of each layer's rectangles, and the pin order is the committed "
        f"{os.path.relpath(PIN_ORDER, ROOT)}.",
    ]
    for part in PARTS:
        lines += ["", f"[{part}]"] + sorted(extract[part], key=natural)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say(f"wrote {args.out}: {len(lines)} lines, " +
        ", ".join(f"{len(extract[part])} {part}" for part in PARTS))


def read_reference(path):
    parts = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            heading = re.fullmatch(r"\[(.+)\]", line)
            if heading:
                current = heading.group(1)
                if current not in PARTS or current in parts:
                    raise InputError(f"{path}:{number}: unexpected part [{current}]")
                parts[current] = []
            elif current is None:
                raise InputError(f"{path}:{number}: line before the first part")
            else:
                parts[current].append(line)
    missing = [part for part in PARTS if not parts.get(part)]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    return parts


# Comparison

def item_key(part, line):
    words = line.split()
    if part == "abstract" and words[0] in ("pin", "obs"):
        return " ".join(words[:2])
    if part == "keep-out":
        return " ".join(words[:words.index("rect")])
    if part == "straps":
        return " ".join(words[:2])
    return words[0]


def compare(part, reference, found):
    """First difference between two extracts of a part, or None."""
    groups = {}
    for side, lines in (("reference", reference), ("found", found)):
        for line in lines:
            groups.setdefault(item_key(part, line), {"reference": set(), "found": set()})[side].add(line)
    differing = [key for key, group in groups.items() if group["reference"] != group["found"]]
    if not differing:
        return None
    key = min(differing, key=natural)
    group = groups[key]
    missing = [line[len(key):].strip() for line in sorted(group["reference"] - group["found"], key=natural)]
    extra = [line[len(key):].strip() for line in sorted(group["found"] - group["reference"], key=natural)]
    if not group["found"]:
        text = f"{key} is missing (release {RELEASE}: '{missing[0]}')"
    elif not group["reference"]:
        text = f"{key} is not in release {RELEASE}: '{extra[0]}'"
    elif missing and extra:
        text = f"{key} differs: release {RELEASE} has '{missing[0]}', this layout has '{extra[0]}'"
    elif missing:
        text = f"{key}: '{missing[0]}' of release {RELEASE} is missing"
    else:
        text = f"{key}: '{extra[0]}' is not in release {RELEASE}"
    if len(differing) > 1:
        text += f" ({len(differing)} items differ)"
    return text


def summary(part, lines):
    if part == "die":
        return next(line for line in lines if line.startswith("diearea")).replace("diearea", "DIEAREA")
    if part == "core":
        return ", ".join(line for line in lines if not line.startswith("site "))
    if part == "keep-out":
        return f"{len(lines)} blockages"
    if part == "macros":
        return f"{len(lines)} macros"
    if part == "pins":
        return f"{len({line.split()[0] for line in lines})} pins, {len(lines)} shapes"
    if part == "bumps":
        return f"{len(lines)} feed points"
    if part == "straps":
        return f"{len(lines)} M8 and M9 shapes of {' and '.join(STRAP_NETS)}"
    return f"{len({line.split()[1] for line in lines if line.startswith('pin ')})} pins, " \
           f"{len([line for line in lines if line.startswith('obs ')])} obstruction rectangles"


def check_pin_order(reference_line, flow_path, committed_path):
    # Hold the work tree's copy to the release's checksum first. The layout flow copies its own pin order
    # over the committed one after placement, so a changed order would otherwise be compared with itself.
    committed_md5 = digest(committed_path)
    recorded = reference_line.split()[1]
    if committed_md5 != recorded:
        return f"{committed_path} has MD5 {committed_md5}, not release {RELEASE}'s {recorded}; restore it from git"
    committed_rows, committed_text = read_pin_order(committed_path)
    flow_rows, flow_text = read_pin_order(flow_path)
    for before, after in zip(committed_rows, flow_rows):
        if before != after:
            place = "" if before[:2] == after[:2] else f"{after[0]} edge, row {after[1]}: "
            return (f"{before[0]} edge, row {before[1]}: release {RELEASE} has {before[2]} ({', '.join(before[3:])}), "
                    f"this layout has {place}{after[2]} ({', '.join(after[3:])})")
    if len(committed_rows) != len(flow_rows):
        return f"release {RELEASE} has {len(committed_rows)} rows, this layout {len(flow_rows)}"
    for before, after in zip(committed_text, flow_text):
        if before != after:
            return f"release {RELEASE} has the line '{before}', this layout '{after}'"
    if len(committed_text) != len(flow_text):
        return "the text around the tables differs in length"
    return None


def run_check(args):
    results = {}

    def record(part, status, text):
        results[part] = status
        say(f"{part} {'not checked' if status is None else status}: {text}")

    try:
        say(f"reading {args.reference}")
        reference = read_reference(args.reference)
    except (OSError, InputError) as error:
        for part in PARTS:
            record(part, "FAIL", f"no reference: {unreadable(args.reference, error)}")
        return results

    extract = {}
    try:
        say(f"reading {args.def_file}")
        extract.update(read_def(args.def_file))
        design = extract["die"][0].split()[1]
    except (OSError, InputError) as error:
        design = reference["die"][0].split()[1]
        for part in DEF_PARTS:
            extract[part] = unreadable(args.def_file, error)
    if args.lef:
        try:
            say(f"reading {args.lef}")
            extract["abstract"] = read_lef(args.lef, design)
        except (OSError, InputError) as error:
            extract["abstract"] = unreadable(args.lef, error)
    if args.bumps:
        try:
            say(f"reading {args.bumps}")
            extract["bumps"] = read_bumps(args.bumps)
        except (OSError, InputError) as error:
            extract["bumps"] = unreadable(args.bumps, error)

    reasons = {"abstract": "no abstract given (--lef)", "bumps": "no bump file given (--bumps)",
               "pin order": "no pin order file given (--pin-order)"}
    for part in PARTS:
        if part == "pin order":
            if not args.pin_order:
                record(part, None, reasons[part])
                continue
            try:
                say(f"reading {args.pin_order}")
                difference = check_pin_order(reference[part][0], args.pin_order, args.committed_pin_order)
            except (OSError, InputError) as error:
                difference = unreadable(error.filename if isinstance(error, OSError) else args.pin_order, error)
            if difference:
                record(part, "FAIL", difference)
            else:
                words = reference[part][0].split()
                edges = ", ".join(f"{words[i]} {words[i + 1]}" for i in range(4, len(words) - 1, 2))
                record(part, "PASS", f"{words[3]} rows ({edges}) as in {os.path.relpath(args.committed_pin_order)}")
            continue
        if part not in extract:
            record(part, None, reasons[part])
            continue
        if isinstance(extract[part], str):
            record(part, "FAIL", extract[part])
            continue
        difference = compare(part, reference[part], extract[part])
        if difference:
            record(part, "FAIL", difference)
        else:
            record(part, "PASS", summary(part, reference[part]))
    return results


def main():
    parser = argparse.ArgumentParser(description="Compare a routed layout's footprint with its outline's release")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true", help="write the reference from the release's views")
    mode.add_argument("--check", action="store_true", help="compare a layout with the reference")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="full",
                        help="outline whose release is the reference (default full, release 1.0)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", help="LEF abstract of the hand-off")
    parser.add_argument("--bumps", help="bump feed points (power_sources.toml)")
    parser.add_argument("--pin-order", help="the flow's pin order file (--check)")
    parser.add_argument("--committed-pin-order", help="committed pin order of the release (default: the outline's)")
    parser.add_argument("--reference", help="reference file (--check; default: the outline's)")
    parser.add_argument("--out", help="reference file to write (--write; default: the outline's)")
    args = parser.parse_args()
    use_outline(args.outline)
    args.committed_pin_order = args.committed_pin_order or PIN_ORDER
    args.reference = args.reference or REFERENCE
    args.out = args.out or REFERENCE

    if args.write:
        try:
            write_reference(args)
        except (OSError, InputError) as error:
            say(f"FAIL: {unreadable(getattr(error, 'filename', None), error)}")
            return 1
        return 0

    results = run_check(args)
    failed = [part for part, status in results.items() if status == "FAIL"]
    unchecked = [part for part, status in results.items() if status is None]
    tail = f", not checked: {', '.join(unchecked)}" if unchecked else ""
    if failed:
        say(f"FAIL in {', '.join(failed)}{tail}")
        return 1
    say(f"PASS, {len(results) - len(unchecked)} parts equal to release {RELEASE}{tail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
