#!/usr/bin/env python3
# Macro views for the power run

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["fakeram_256x128", "fakeregfile_128x64"]


def group_end(text, start):
    """Index just past the closing brace of the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def strip_power(text):
    """The text without its internal_power and leakage_power groups and cell_leakage_power, and the count removed."""
    removed = 0
    pattern = re.compile(r"[ \t]*\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{")
    while match := pattern.search(text):
        end = group_end(text, match.end() - 1)
        if text[end:end + 1] == "\n":
            end += 1
        text = text[:match.start()] + text[end:]
        removed += 1
    text, leakage = re.subn(r"[ \t]*\bcell_leakage_power\s*:[^;]*;[ \t]*\n?", "", text)
    return text, removed + leakage


def pins(text):
    return sorted(re.findall(r"\b(?:pin|bus)\s*\(\s*([^)\s]+)\s*\)", text))


def main():
    parser = argparse.ArgumentParser(description="Write copies of the macros' Liberty views without their power data.")
    parser.add_argument("--from", dest="source", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", default="build/power_views")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name in MACROS:
        source = Path(options.source) / f"{name}.lib"
        print(f"power views: reading {source}")
        try:
            text = source.read_text()
            stripped, removed = strip_power(text)
        except (OSError, ValueError) as error:
            print(f"power views: {name}: {error}", file=sys.stderr)
            failed += 1
            continue

        # Refuse a view that had no power data, or lost a pin
        left = re.findall(r"\b(internal_power|leakage_power)\s*\(|\bcell_leakage_power\s*:", stripped)
        if removed == 0 or left or pins(stripped) != pins(text):
            print(f"power views: {name}: {removed} power entries removed, {len(left)} left, "
                  f"pins {'kept' if pins(stripped) == pins(text) else 'changed'}", file=sys.stderr)
            failed += 1
            continue

        target = out / f"{name}.lib"
        header = f"/* Written by scripts/macro_power_views.py from {source}, without power data */\n"
        target.write_text(header + stripped)
        print(f"power views: wrote {target}, {removed} power entries removed, {len(pins(text))} pins kept")

    if failed:
        print(f"power views: {failed} of {len(MACROS)} views failed", file=sys.stderr)
        return 1
    print(f"power views: {len(MACROS)} views written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
