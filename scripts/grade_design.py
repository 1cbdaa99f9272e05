#!/usr/bin/env python3
# Design description of a speed grade
#
# Writes design.json with the clock periods of one grade from constraints/grades.tcl, the file that
# the mode constraints read, so that sign-off runs the bench, its busy window, power and the netlist
# runs at that grade's clocks. Everything else is design.json's. It also fails when design.json's
# own clocks are not those of the specification's grade (900mhz), so that the two cannot drift.

import argparse
import json
import re
import sys

GRADES_FILE = "constraints/grades.tcl"
PORTS = {"core": "core_clk", "ctrl": "ctrl_clk", "tck": "tck"}
BASE_GRADE = "900mhz"


def read_grades(path):
    text = open(path).read()
    block = re.search(r"set ::vrd_grades \{\n(.*?)\n\}", text, re.S)
    if not block:
        sys.exit(f"grade_design: no 'set ::vrd_grades {{...}}' block in {path}")
    grades = {}
    for line in block.group(1).splitlines():
        m = re.fullmatch(r"\s*(\w+) \{core (\d+) ctrl (\d+) tck (\d+)\}\s*", line)
        if not m:
            sys.exit(f"grade_design: can't read the line '{line}' of {path}")
        grades[m.group(1)] = {"core": int(m.group(2)), "ctrl": int(m.group(3)), "tck": int(m.group(4))}
    return grades


def clocks_ns(design):
    return {c["port"]: (c["period_ns"], c.get("target_ns")) for c in design["clocks"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--grades", default=GRADES_FILE)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    grades = read_grades(args.grades)
    for name in (BASE_GRADE, args.grade):
        if name not in grades:
            sys.exit(f"grade_design: {args.grades} has no grade {name}; it has {', '.join(grades)}")
    design = json.load(open(args.design))
    have = clocks_ns(design)

    # design.json must hold the base grade's periods, as period and target
    for key, port in PORTS.items():
        want = grades[BASE_GRADE][key] / 1000
        if port not in have:
            sys.exit(f"grade_design: {args.design} has no clock on {port}")
        if have[port] != (want, want):
            sys.exit(f"grade_design: {args.design} gives {port} {have[port]} ns, "
                     f"not the {BASE_GRADE} grade's {want} ns of {args.grades}")
    if len(have) != len(PORTS):
        sys.exit(f"grade_design: {args.design} has clocks {sorted(have)}, not {sorted(PORTS.values())}")

    for clock in design["clocks"]:
        key = next(k for k, p in PORTS.items() if p == clock["port"])
        ns = grades[args.grade][key] / 1000
        clock["period_ns"] = ns
        clock["target_ns"] = ns

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"grade_design: {args.out} at the {args.grade} grade: "
          + ", ".join(f"{c['port']} {c['period_ns']:.3f} ns" for c in design["clocks"]))


if __name__ == "__main__":
    main()
