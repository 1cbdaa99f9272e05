#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="root of the patched copy, relative to the project")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the copy's own description, which the patch may change (the bench runs, for example)
    design = json.load(open(os.path.join(args.copy, "design.json")))

    # Point the RTL, the bench and its cases at the copy, and fail on a path it lacks
    def moved(name):
        path = os.path.join(args.copy, name)
        if not os.path.exists(path):
            sys.exit(f"patched_design: {path} is missing from the copy")
        return path

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench.get(key, [])]

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"patched_design: {args.out} names {len(design['files'])} RTL files, "
          f"{len(bench['files'])} bench files and {len(bench.get('plusargs', []))} bench runs under {args.copy}")


if __name__ == "__main__":
    main()
