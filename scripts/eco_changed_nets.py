#!/usr/bin/env python3
# Nets whose wiring differs between two DEFs

import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+) .*?;\s*$", re.M | re.S)
LAYER = re.compile(r"(?:ROUTED|NEW) (\w+) ")


def net_entries(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"eco_changed_nets: no NETS section in {path}")
    return {match.group(1): match.group(0).rstrip() for match in ENTRY.finditer(text, start.end(), end.start())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layers on which a changed net may have wiring")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Compare the entries net by net
    before = net_entries(args.before)
    after = net_entries(args.after)
    if set(before) != set(after):
        sys.exit(f"eco_changed_nets: the DEFs hold different nets: {sorted(set(before) ^ set(after))[:5]}")
    changed = sorted(name for name in before if before[name] != after[name])

    # Fail on a changed net with wiring beyond the allowed layers, before or after
    beyond = []
    for name in changed:
        layers = set(LAYER.findall(before[name])) | set(LAYER.findall(after[name]))
        outside = sorted(layers - set(args.layers))
        if outside:
            beyond.append(f"{name} ({' '.join(outside)})")
    with open(args.out, "w") as out:
        out.write("".join(name.replace("\\", "") + "\n" for name in changed))
    print(f"eco_changed_nets: {len(changed)} of {len(before)} nets changed: {' '.join(changed)}")
    if beyond:
        print(f"eco_changed_nets: FAIL: changed nets with wiring beyond {' '.join(args.layers)}: {', '.join(beyond)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
