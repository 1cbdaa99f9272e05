#!/usr/bin/env python3
# Feed points of a layout against the committed ones

import argparse
import sys
import tomllib
from decimal import Decimal, InvalidOperation


class InputError(Exception):
    pass


def say(text):
    print(f"feed-points: {text}", flush=True)


def read_points(path):
    """Feed points of [power.sources] as a set of (net, layer, x, y), x and y in nm."""
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except FileNotFoundError:
        raise InputError(f"{path} is missing") from None
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path} is not TOML: {error}") from None
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise InputError(f"{path} has no [power.sources] table")
    points = set()
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise InputError(f"{path}: {net} has no feed points")
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise InputError(f"{path}: unparsed feed point of {net}: {entry}")
            try:
                x, y = (Decimal(repr(value)) * 1000 for value in entry[1:])
            except InvalidOperation:
                raise InputError(f"{path}: unparsed feed point of {net}: {entry}") from None
            if x != x.to_integral_value() or y != y.to_integral_value():
                raise InputError(f"{path}: feed point of {net} off the 0.001 um grid: {entry}")
            point = (net, entry[0], int(x), int(y))
            if point in points:
                raise InputError(f"{path}: {net} lists {entry} twice")
            points.add(point)
    return points


def text(point):
    net, layer, x, y = point
    return f"{net} {layer} ({x / 1000:.3f}, {y / 1000:.3f})"


def main():
    parser = argparse.ArgumentParser(description="Compare a layout's feed points with the committed ones")
    parser.add_argument("--layout", required=True, help="the flow's power_sources.toml")
    parser.add_argument("--committed", required=True, help="committed feed points that sign-off reads")
    args = parser.parse_args()

    try:
        say(f"reading {args.committed}")
        committed = read_points(args.committed)
        say(f"reading {args.layout}")
        layout = read_points(args.layout)
    except InputError as error:
        say(f"FAIL: {error}")
        return 1

    missing = sorted(committed - layout)
    extra = sorted(layout - committed)
    for point in missing:
        say(f"FAIL: {text(point)} is committed, but the layout has no such point")
    for point in extra:
        say(f"FAIL: {text(point)} is in the layout, but not committed")
    nets = sorted({point[0] for point in committed})
    if missing or extra:
        say(f"FAIL: {args.layout} lacks {len(missing)} of the {len(committed)} committed points and adds {len(extra)}")
        return 1
    say(f"PASS: {len(committed)} feed points of {' and '.join(nets)} in {args.layout} equal {args.committed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
