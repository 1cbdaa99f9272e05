#!/usr/bin/env python3
"""ECO routing result check"""

import argparse
import re
import sys

VIOLATION = re.compile(r"violation type: (.*?)\n\s*srcs:(.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) \)(?: \( (\*|-?\d+) (\*|-?\d+) \))?")


def net_entries(text, names):
    """Entries of the named nets in a DEF's NETS section"""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    body = text[start.end():end.start()]
    entries = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.M | re.S):
        name = match.group(1).replace("\\", "")
        if name in names:
            entries[name] = match.group(0)
    return entries


def keepout_boxes(text):
    """Routing blockages of the base DEF, by layer"""
    boxes = []
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not section:
        return boxes
    for match in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1), re.S):
        layer = match.group(1)
        boxes.append((layer, *map(int, match.groups()[1:])))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--routed", required=True, help="DEF of the ECO routing session")
    parser.add_argument("--base", required=True, help="release 1.0 final DEF, for the keep-out")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    args = parser.parse_args()

    touched = {name for name in open(args.nets).read().split() if name}

    # Count violations that involve a touched net
    report = open(args.drc).read()
    blocks = report.count("violation type:")
    parsed = VIOLATION.findall(report)
    if len(parsed) != blocks:
        sys.exit(f"eco_route_check: parsed {len(parsed)} of {blocks} violations in {args.drc}")
    involved = []
    for kind, sources, *box in parsed:
        nets = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)}
        if nets & touched:
            involved.append(f"{kind} on {box[4]} at ({box[0]}, {box[1]}): {' '.join(sorted(nets))}")
    print(f"eco_route_check: {blocks} violations in the session, {len(involved)} on touched nets")
    for line in involved[:20]:
        print(f"  {line}")

    # Check the touched nets' wiring against the keep-out's routing blockages
    routed = open(args.routed).read()
    entries = net_entries(routed, touched)
    missing = touched - set(entries)
    if missing:
        sys.exit(f"eco_route_check: no wiring for {sorted(missing)}")
    boxes = keepout_boxes(open(args.base).read())
    if not boxes:
        sys.exit("eco_route_check: the base DEF has no routing blockages, so the keep-out can't be checked")
    entering = []
    for name, entry in entries.items():
        for layer, x1, y1, x2, y2 in SEGMENT.findall(entry):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 in ("", "*") else int(x2)
            y2 = y1 if y2 in ("", "*") else int(y2)
            for block_layer, bx1, by1, bx2, by2 in boxes:
                if block_layer == layer and max(x1, x2) >= bx1 and min(x1, x2) <= bx2 \
                        and max(y1, y2) >= by1 and min(y1, y2) <= by2:
                    entering.append(f"{name} on {layer} at ({x1}, {y1})")
    print(f"eco_route_check: {len(entries)} touched nets routed, {len(entering)} wires in a routing blockage "
          f"({len(boxes)} blockage boxes checked)")
    for line in entering[:20]:
        print(f"  {line}")
    if involved or entering:
        sys.exit(1)


if __name__ == "__main__":
    main()
