#!/usr/bin/env python3
# Failing endpoints by unit and interface
#
# Reads the endpoint slack table (sta.tsv) that sign-off leaves for each mode and corner, and groups
# the setup or hold endpoints under a threshold by the unit of their start and end point and by the
# register that they end at, with the count, worst slack and total.

import argparse
import os
import re
import sys
from collections import defaultdict


def unit_of(pin):
    """Unit path and register of a pin name, or ('port', name) for a port."""
    if "/" not in pin:
        return "port", re.sub(r"\[\d+\]$", "[*]", pin)
    cell = pin.rsplit("/", 1)[0]
    cell = re.sub(r"\$_\w+$", "", cell)
    parts = re.split(r"\.(?![^\[]*\])", cell)
    register = re.sub(r"\[\d+\]", "[*]", parts[-1])
    unit = ".".join(parts[:-1]) or "top"
    return unit, register


def read_table(path, kind):
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"endpoint_groups: unparsed line in {path}: {line.strip()}")
            if fields[1] != ("max" if kind == "setup" else "min"):
                continue
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6], fields[2]))
    if not rows:
        sys.exit(f"endpoint_groups: no {kind} slack rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder (build/signoff/NAME/timing)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--kind", choices=("setup", "hold"), default="setup")
    parser.add_argument("--below", type=float, default=0.0, help="slack threshold in ps")
    parser.add_argument("--by", choices=("unit", "register"), default="register")
    args = parser.parse_args()

    path = os.path.join(args.timing, args.mode, args.corner, "sta.tsv")
    rows = read_table(path, args.kind)
    groups = defaultdict(list)
    for slack, end, start, check in rows:
        if slack >= args.below:
            continue
        start_unit, _ = unit_of(start)
        end_unit, register = unit_of(end)
        key = (start_unit, end_unit) if args.by == "unit" else (start_unit, end_unit, register)
        groups[key].append(slack)

    total = sum(len(v) for v in groups.values())
    print(f"{args.kind} endpoints under {args.below:+.1f} ps in {args.mode} at {args.corner}: "
          f"{total} of {len(rows)}, in {len(groups)} groups ({path})")
    header = ["from", "to"] + (["register"] if args.by == "register" else []) + ["count", "worst ps", "total ps"]
    print("\t".join(header))
    for key, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print("\t".join(list(key) + [str(len(slacks)), f"{min(slacks):+.1f}", f"{sum(slacks):+.1f}"]))


if __name__ == "__main__":
    main()
