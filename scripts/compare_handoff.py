#!/usr/bin/env python3
# Hand-off views of a changed layout against its base

import argparse
import hashlib
import os
import re
import sys

failures = []


def say(text):
    print(f"compare_handoff: {text}", flush=True)


def fail(text):
    failures.append(text)
    print(f"compare_handoff: FAIL: {text}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_manifest(folder):
    """Views of a hand-off folder as {name: sha256}, from the views section of its MANIFEST."""
    path = os.path.join(folder, "MANIFEST")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None
    views = {}
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line == "views":
                section = "views"
            elif not line.strip():
                if section == "views" and views:
                    break
            elif section == "views":
                match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
                if not match:
                    fail(f"{path}:{number}: unparsed line in the views section: {line}")
                    return None
                views[match.group(2)] = match.group(1)
    if not views:
        fail(f"{path} lists no views")
        return None
    return views


# DEF orientations as the transform of a pin shape's corner
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    """Die box and {pin: (layer, box)} of the signal pins in a DEF."""
    # Read up to the end of the pins, which come before the nets
    lines = []
    with open(path) as stream:
        for line in stream:
            lines.append(line)
            if line.strip() == "END PINS":
                break
    text = "".join(lines)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END PINS", text, re.M | re.S)
    if not die or not section:
        fail(f"{path} has no {'DIEAREA' if not die else 'PINS section'}")
        return None, None
    pins = {}
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(statements)}")
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not name or not layer or not place or place.group(3) not in ORIENTATIONS:
            fail(f"{path}: unparsed pin: {' '.join(statement.split())[:120]}")
            continue
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        x, y = int(place.group(1)), int(place.group(2))
        corners = [ORIENTATIONS[place.group(3)](int(layer.group(i)), int(layer.group(i + 1))) for i in (2, 4)]
        box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
               x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        pins[name.group(1)] = (layer.group(1), box)
    return tuple(int(value) for value in die.groups()), pins


def pin_order(die, pins):
    """{edge: [pin, ...]} in order along each edge, west and east from south, south and north from west."""
    edges = {}
    for name, (layer, box) in pins.items():
        if box[0] <= die[0]:
            edge, along = "west", box[1]
        elif box[2] >= die[2]:
            edge, along = "east", box[1]
        elif box[1] <= die[1]:
            edge, along = "south", box[0]
        elif box[3] >= die[3]:
            edge, along = "north", box[0]
        else:
            edge, along = "inside", box[0]
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for along, name in sorted(items)] for edge, items in edges.items()}


def compare_pins(base_path, changed_path):
    base_die, base_pins = read_pins(base_path)
    changed_die, changed_pins = read_pins(changed_path)
    if base_pins is None or changed_pins is None:
        return
    if base_die != changed_die:
        fail(f"die area {changed_die} differs from {base_die}")
    base_order = pin_order(base_die, base_pins)
    changed_order = pin_order(changed_die, changed_pins)
    for edge in sorted(set(base_order) | set(changed_order)):
        before = base_order.get(edge, [])
        after = changed_order.get(edge, [])
        if before != after:
            index = next((i for i, pair in enumerate(zip(before, after)) if pair[0] != pair[1]), min(len(before), len(after)))
            fail(f"pin order on the {edge} edge differs at position {index + 1}: "
                 f"{before[index] if index < len(before) else 'end'} in the base, "
                 f"{after[index] if index < len(after) else 'end'} in the changed layout "
                 f"({len(before)} and {len(after)} pins)")
    moved = sorted(name for name in base_pins if name in changed_pins and base_pins[name] != changed_pins[name])
    if moved:
        fail(f"{len(moved)} pins changed place, layer or shape: {', '.join(moved[:10])}")
    counts = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(base_order.items()))
    if base_order == changed_order and not moved:
        say(f"pin order: {len(base_pins)} signal pins ({counts}), equal in edge, order and shape")


def read_abstract(path):
    """PIN statements of a LEF as {name: text} in file order, and the rest of the text."""
    with open(path, errors="replace") as stream:
        text = stream.read()
    pattern = re.compile(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n.*?^[ \t]*END[ \t]+\1[ \t]*\n", re.M | re.S)
    pins = {}
    for match in pattern.finditer(text):
        if match.group(1) in pins:
            fail(f"{path} has two PIN statements for {match.group(1)}")
        pins[match.group(1)] = match.group(0)
    return pins, pattern.sub("", text)


def first_difference(before_text, after_text):
    for number, (before, after) in enumerate(zip(before_text.splitlines(), after_text.splitlines()), 1):
        if before != after:
            return f"line {number} of the text outside the pins: '{before.strip()}' became '{after.strip()}'"
    return "the text outside the pins is longer in one"


def compare_abstract(base_path, changed_path):
    """The writer lists the ports in the database's order, and a database read back from a DEF holds
    them in another, so the PIN statements are compared by name."""
    base_pins, base_rest = read_abstract(base_path)
    changed_pins, changed_rest = read_abstract(changed_path)
    if not base_pins:
        fail(f"{base_path} has no PIN statement")
        return
    faults = 0
    for name in sorted(set(base_pins) | set(changed_pins)):
        if name not in changed_pins:
            fail(f"vrd.lef differs from the base: PIN {name} is missing")
        elif name not in base_pins:
            fail(f"vrd.lef differs from the base: PIN {name} is added")
        elif base_pins[name] != changed_pins[name]:
            fail(f"vrd.lef differs from the base: PIN {name} has other shapes or properties")
        else:
            continue
        faults += 1
    if base_rest != changed_rest:
        fail(f"vrd.lef differs from the base, {first_difference(base_rest, changed_rest)}")
        faults += 1
    if faults == 0:
        say(f"vrd.lef: {len(base_pins)} PIN statements and the rest of the abstract equal, the PIN statements "
            f"in another order")
    return faults == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="hand-off folder of the base layout")
    parser.add_argument("--changed", required=True, help="hand-off folder of the changed layout")
    parser.add_argument("--report", help="file for the table of views")
    args = parser.parse_args()

    say(f"comparing {args.changed} with {args.base}")
    base_views = read_manifest(args.base)
    changed_views = read_manifest(args.changed)
    if base_views is None or changed_views is None:
        say("FAIL")
        return 1
    if set(base_views) != set(changed_views):
        fail(f"the manifests list different views: only in the base {sorted(set(base_views) - set(changed_views))}, "
             f"only in the changed layout {sorted(set(changed_views) - set(base_views))}")

    # Hash each view, and hold each file to its own manifest
    rows = []
    for name in base_views:
        hashes = []
        for folder, views in ((args.base, base_views), (args.changed, changed_views)):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                fail(f"{path} is missing")
                hashes.append(None)
                continue
            value = digest(path)
            if name in views and value != views[name]:
                fail(f"{path} does not match its MANIFEST")
            hashes.append(value)
        if None in hashes:
            continue
        status = "equal" if hashes[0] == hashes[1] else "changed"
        rows.append((name, status))
        say(f"{name}: {status}")

    # Abstract and pin order must not change
    if "vrd.lef" not in base_views:
        fail("the base lists no vrd.lef")
    elif ("vrd.lef", "changed") in rows:
        if compare_abstract(os.path.join(args.base, "vrd.lef"), os.path.join(args.changed, "vrd.lef")):
            rows[rows.index(("vrd.lef", "changed"))] = ("vrd.lef", "reordered")
    if "vrd.def" not in base_views:
        fail("the base lists no vrd.def")
    elif ("vrd.def", "equal") in rows or ("vrd.def", "changed") in rows:
        compare_pins(os.path.join(args.base, "vrd.def"), os.path.join(args.changed, "vrd.def"))

    changed = [name for name, status in rows if status == "changed"]
    lines = [f"Hand-off views of {args.changed} against {args.base}", "",
             f"{'view':<24} status"]
    lines += [f"{name:<24} {status}" for name, status in rows]
    reordered = [name for name, status in rows if status == "reordered"]
    lines += ["", f"{len(rows)} views, {len(rows) - len(changed) - len(reordered)} equal, "
              f"{len(reordered)} reordered, {len(changed)} changed"]
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    say(lines[-1] + (f", changed: {' '.join(changed)}" if changed else ""))
    if failures:
        say(f"FAIL, {len(failures)} faults")
        return 1
    say("PASS, the abstract's pins and obstructions and the pin order are unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
