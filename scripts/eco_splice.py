#!/usr/bin/env python3
"""ECO wiring splice into the base DEF"""

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)")
VIA_NAME = re.compile(r"\) (\w+)(?: (?:N|S|E|W|FN|FS|FE|FW))?\s*$")


def split_sections(text):
    """Return the text before NETS, the NETS entries in order, and the text after"""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("eco_splice: no NETS section")
    body = text[start.end():end.start()]
    return text[:start.start()], parse_entries(body), text[end.start():]


def parse_entries(body):
    entries = {}
    order = []
    current = None
    lines = []
    for line in body.splitlines(keepends=True):
        match = ENTRY_START.match(line)
        if current is None and match:
            current = match.group(1)
            lines = []
        if current is None:
            continue
        lines.append(line)
        if line.rstrip().endswith(";"):
            entries[current] = "".join(lines)
            order.append(current)
            current = None
    return entries, order


def special_entries(text):
    start = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END SPECIALNETS\n", text, re.M)
    if not start or not end:
        return {}
    entries, _ = parse_entries(text[start.end():end.start()])
    return entries


def pins_of(entry):
    head = entry.split("+", 1)[0]
    return sorted(PIN.findall(head))


def layers_of(entry):
    """Metal and via names that an entry's wiring uses"""
    metals = set()
    vias = set()
    for line in entry.splitlines():
        for layer in ROUTE_LAYER.findall(line):
            metals.add(layer)
        via = VIA_NAME.search(line)
        if via and via.group(1) not in ("RECT", "MASK"):
            vias.add(via.group(1))
    return metals, vias


def section_text(text, name):
    match = re.search(rf"^{name} \d+ ;\n.*?^END {name}\n", text, re.M | re.S)
    return match.group(0) if match else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 1.0 final DEF")
    parser.add_argument("--routed", required=True, help="DEF of the ECO routing session")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base_text = open(args.base).read()
    routed_text = open(args.routed).read()
    touched = [name for name in open(args.nets).read().split() if name]
    head, (base_entries, base_order), tail = split_sections(base_text)
    _, (routed_entries, _), _ = split_sections(routed_text)
    routed_special = special_entries(routed_text)

    # Check that placement did not move in the routing session
    for section in ("COMPONENTS", "PINS"):
        if section_text(base_text, section) != section_text(routed_text, section):
            sys.exit(f"eco_splice: {section} differ between the base and the routed DEF")

    # Take each touched net's entry from the routing session
    def_names = {name: name.replace("[", "\\[").replace("]", "\\]") for name in touched}
    report = []
    added = []
    for name in touched:
        key = def_names[name] if def_names[name] in routed_entries else name
        if key not in routed_entries:
            sys.exit(f"eco_splice: touched net {name} is not routed in the routing session")
        entry = routed_entries[key]
        if "+ ROUTED" not in entry:
            sys.exit(f"eco_splice: touched net {name} has no wiring")
        old = base_entries.get(key)
        old_layers = layers_of(old) if old else (set(), set())
        new_layers = layers_of(entry)
        report.append((name, old_layers, new_layers, len(pins_of(entry))))
        if old is None:
            added.append(key)
            base_order.append(key)
        base_entries[key] = entry

    # Check every net's pins against the routing session, which holds the edited netlist
    for key in base_order:
        routed = routed_entries.get(key) or routed_special.get(key)
        if routed is None:
            sys.exit(f"eco_splice: net {key} is missing from the routed DEF")
        if pins_of(routed) != pins_of(base_entries[key]):
            sys.exit(f"eco_splice: pins of net {key} differ from the edited netlist")
    extra = set(routed_entries) - set(base_entries)
    if extra:
        sys.exit(f"eco_splice: routed DEF has nets that the splice lacks: {sorted(extra)[:5]}")

    # Write the base with the new entries
    with open(args.out, "w") as out:
        out.write(head)
        out.write(f"NETS {len(base_order)} ;\n")
        for key in base_order:
            out.write(base_entries[key])
        out.write(tail)

    # Report the layers that the change removes and adds
    removed_metals = set()
    removed_vias = set()
    added_metals = set()
    added_vias = set()
    with open(args.report, "w") as out:
        out.write(f"{'net':28s} {'pins':>4s}  {'old wiring':28s} new wiring\n")
        for name, (old_metals, old_vias), (new_metals, new_vias), pins in report:
            removed_metals |= old_metals
            removed_vias |= old_vias
            added_metals |= new_metals
            added_vias |= new_vias
            old_text = " ".join(sorted(old_metals) + sorted(old_vias)) or "(new net)"
            new_text = " ".join(sorted(new_metals) + sorted(new_vias))
            out.write(f"{name:28s} {pins:4d}  {old_text:28s} {new_text}\n")
        out.write(f"\nnets replaced: {len(touched) - len(added)}, nets added: {len(added)}\n")
        out.write(f"removed wiring on: {' '.join(sorted(removed_metals | removed_vias))}\n")
        out.write(f"new wiring on: {' '.join(sorted(added_metals | added_vias))}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
