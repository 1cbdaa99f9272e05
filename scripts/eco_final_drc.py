#!/usr/bin/env python3
# Router rule check count of the changed layout

import argparse
import re
import sys

VIOLATION = re.compile(r"violation type: (.*?)\n\s*srcs:(.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
COUNT = re.compile(r"Number of violations = (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's violation report")
    parser.add_argument("--log", required=True, help="the router's log")
    args = parser.parse_args()

    # Read the count from the log, and every violation from the report
    try:
        log = open(args.log).read()
        report = open(args.report).read()
    except OSError as error:
        print(f"eco_final_drc: FAIL: {error}")
        return 2
    counts = COUNT.findall(log)
    if len(counts) != 1:
        print(f"eco_final_drc: FAIL: {len(counts)} violation counts in {args.log}, expected one")
        return 2
    blocks = report.count("violation type:")
    parsed = VIOLATION.findall(report)
    if len(parsed) != blocks or blocks != int(counts[0]):
        print(f"eco_final_drc: FAIL: the log counts {counts[0]} violations, the report holds {blocks}, "
              f"{len(parsed)} of them parsed")
        return 2

    # Any violation fails
    print(f"eco_final_drc: {blocks} violations in {args.report}")
    for kind, sources, x1, y1, x2, y2, layer in parsed[:20]:
        nets = " ".join(re.findall(r"net:(\S+)", sources))
        print(f"  {kind} on {layer} at ({x1}, {y1}): {nets}")
    return 1 if blocks else 0


if __name__ == "__main__":
    sys.exit(main())
