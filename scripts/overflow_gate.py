#!/usr/bin/env python3
# Global-route overflow gate before detailed routing

import argparse
import os
import re
import sys

# Release 2.0's full outline routes with 19 tracks of overflow
MAX_TRACKS = 19

# Overflowing gcells that straddle a memory's pin edge reach 0.144 um (compact) and 0.186 um (full)
# past it on the 0.57 um gcell grid, and release 3.0 routed both without violations. A gcell that
# lies wholly inside a channel reaches at least 0.57 um.
REACH = 0.2

# DEF orientations that keep the pins on a vertical edge: pins on the master's west edge face east
# when mirrored about the y axis or rotated by 180 degrees
FACING_EAST = {"FN", "S"}
FACING_WEST = {"N", "FS"}

ENTRY = re.compile(r"^violation type:", re.M)
BOX = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)")
CONGESTION = re.compile(r"\bcongestion:(\d+)")


class InputError(Exception):
    pass


def say(text):
    print(f"overflow-gate: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except FileNotFoundError:
        raise InputError(f"{path} is missing") from None
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error.strerror}") from None


def read_macros(lef_files):
    """Size in um and pin side ('west' or 'east' of the unrotated master) of every CLASS BLOCK macro."""
    macros = {}
    for path in lef_files:
        macro = pin = None
        use = ""
        sides = set()
        size = kind = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, size, kind, sides = words[1], None, None, set()
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed SIZE of {macro}") from None
            elif words[0] == "CLASS" and pin is None:
                kind = words[1]
            elif words[0] == "PIN":
                pin, use = words[1], ""
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "RECT" and pin is not None and use not in ("POWER", "GROUND"):
                if size is None:
                    raise InputError(f"{path}:{number}: pin {pin} of {macro} before its SIZE")
                try:
                    x1, x2 = float(words[-4]), float(words[-2])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed RECT of pin {pin}") from None
                if min(x1, x2) <= 1e-6:
                    sides.add("west")
                elif max(x1, x2) >= size[0] - 1e-6:
                    sides.add("east")
                else:
                    sides.add("inside")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if kind == "BLOCK":
                    if size is None or len(sides) != 1 or "inside" in sides:
                        raise InputError(f"{path}: {macro} has no size or no single pin edge "
                                         f"({', '.join(sorted(sides)) or 'no signal pins'})")
                    macros[macro] = (size, sides.pop())
                macro = None
    if not macros:
        raise InputError(f"no CLASS BLOCK macro in {', '.join(lef_files)}")
    return macros


def read_placements(path, masters):
    """Placed macros of the DEF as (name, master, box in um, pin edge 'west' or 'east')."""
    units = None
    section = False
    statement = ""
    placed = []
    with open(path, errors="replace") as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS"):
                section = True
            elif text.startswith("END COMPONENTS"):
                break
            elif section and text:
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}: unparsed component: {' '.join(words)[:80]}")
                name, master = words[1].replace("\\", ""), words[2]
                if master not in masters:
                    continue
                match = re.search(r"\+\s*(?:FIXED|PLACED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                  " ".join(words))
                if match is None:
                    raise InputError(f"{path}: macro {name} is not placed")
                if units is None:
                    raise InputError(f"{path} has no UNITS before its COMPONENTS")
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                orient = match.group(3)
                (width, height), side = masters[master]
                if orient in FACING_EAST:
                    edge = "east" if side == "west" else "west"
                elif orient in FACING_WEST:
                    edge = side
                else:
                    raise InputError(f"{path}: macro {name} is rotated ({orient}), so its pins face no vertical edge")
                placed.append((name, master, (x, y, x + width, y + height), edge))
    if not section:
        raise InputError(f"{path} has no COMPONENTS")
    if not placed:
        raise InputError(f"{path} places no macro of the LEF files")
    return placed


def role(name):
    if re.search(r"sym_store|bank", name):
        return "bank"
    if re.search(r"mask_store|dec_store", name):
        return "store"
    return None


def find_channels(macros):
    """Channels between two pin edges that face each other with no macro between them."""
    channels = []
    for west_name, _, west, west_edge in macros:
        for east_name, _, east, east_edge in macros:
            if west_edge != "east" or east_edge != "west" or west[2] > east[0]:
                continue
            low, high = max(west[1], east[1]), min(west[3], east[3])
            if high <= low:
                continue
            box = (west[2], low, east[0], high)
            if any(other[0] < box[2] and other[2] > box[0] and other[1] < box[3] and other[3] > box[1]
                   for _, _, other, _ in macros):
                continue
            kinds = {role(west_name), role(east_name)}
            label = f"{kinds.pop()} channel" if len(kinds) == 1 and None not in kinds else "channel"
            channels.append((f"{label} between {west_name} and {east_name}", box))
    return channels


def read_report(path):
    """Overflowing gcells of a congestion report as (box in um, tracks)."""
    text = read_text(path)
    entries = ENTRY.split(text)[1:]
    gcells = []
    for index, entry in enumerate(entries, 1):
        box = BOX.search(entry)
        tracks = CONGESTION.search(entry)
        if box is None or tracks is None:
            raise InputError(f"{path}: entry {index} has no {'bbox' if box is None else 'congestion'}")
        gcells.append((tuple(float(value) for value in box.groups()), int(tracks.group(1))))
    if not entries and text.strip():
        raise InputError(f"{path}: unparsed report, no 'violation type:' entry")
    return gcells


def log_tables(path):
    """Total overflow of each final congestion table of a global route log, in order."""
    lines = read_text(path).splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise InputError(f"{path} has no final congestion report")
    totals = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(lines)
        for line in lines[start:end]:
            if line.startswith("Total"):
                numbers = re.findall(r"\d+", line)
                if numbers:
                    totals.append(int(numbers[-1]))
                    break
        else:
            raise InputError(f"{path}: final congestion report {number + 1} has no Total row")
    return totals


def fmt(box):
    return f"({box[0]:.3f} {box[1]:.3f}) to ({box[2]:.3f} {box[3]:.3f})"


def judge(path, gcells, channels, max_tracks, reach):
    """Failures of one report, printing every gcell in a channel as it goes."""
    failures = []
    name = os.path.basename(path)
    tracks = sum(count for _, count in gcells)
    if tracks > max_tracks:
        failures.append(f"{name}: {tracks} tracks of overflow on {len(gcells)} gcells, more than {max_tracks}")
    else:
        say(f"{name}: {tracks} tracks of overflow on {len(gcells)} gcells, at most {max_tracks}")
    for box, _ in gcells:
        for label, channel in channels:
            if not (box[0] < channel[2] and box[2] > channel[0] and box[1] < channel[3] and box[3] > channel[1]):
                continue
            depth = min(box[2] - channel[0], channel[2] - box[0])
            text = f"{name}: gcell {fmt(box)} reaches {depth:.3f} um into the {label}"
            if depth > reach + 1e-9:
                failures.append(f"{text}, more than {reach:.3f} um past its pin edge")
            else:
                say(f"{text}, at most {reach:.3f} um past its pin edge")
    return failures, tracks


def main():
    parser = argparse.ArgumentParser(description="Stop detailed routing on too much global-route overflow, "
                                                 "or on overflow inside a macro channel")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after global routing")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--incremental", nargs="*", default=[],
                        help="congestion reports of the incremental routes after repair")
    parser.add_argument("--rerouted",
                        help="congestion report of a second complete global route after the repairs, "
                             "whose routes detailed routing takes")
    parser.add_argument("--log", help="global route log, whose first final congestion table must match --report, "
                                      "and whose second and last one --rerouted")
    parser.add_argument("--max-tracks", type=int, default=MAX_TRACKS, help=f"default {MAX_TRACKS}")
    parser.add_argument("--reach", type=float, default=REACH,
                        help=f"how far in um a gcell may reach past a pin edge into a channel (default {REACH})")
    args = parser.parse_args()

    failures = []
    try:
        say(f"reading {', '.join(args.lef)}")
        masters = read_macros(args.lef)
        say(f"reading {args.def_file}")
        macros = read_placements(args.def_file, masters)
        channels = find_channels(macros)
        if not channels:
            raise InputError(f"{args.def_file}: no two macro pin edges face each other, so no channel is known")
        say(f"{len(macros)} macros, {len(channels)} channels between facing pin edges")
        for label, box in channels:
            say(f"  {label}: {fmt(box)}")

        tables = None
        if args.log:
            say(f"reading {args.log}")
            tables = log_tables(args.log)
            expected = 2 if args.rerouted else 1
            if len(tables) != expected:
                raise InputError(f"{os.path.basename(args.log)} has {len(tables)} final congestion tables, "
                                 f"expected {expected}: {'the first route and the second' if args.rerouted else 'the first route'}")
        for path in [args.report] + args.incremental + ([args.rerouted] if args.rerouted else []):
            say(f"reading {path}")
            found, tracks = judge(path, read_report(path), channels, args.max_tracks, args.reach)
            failures += found
            if tables is not None and path in (args.report, args.rerouted):
                logged = tables[0] if path == args.report else tables[-1]
                which = "first" if path == args.report else "second"
                if logged != tracks:
                    failures.append(f"{os.path.basename(args.log)} gives {logged} tracks of overflow in its {which} "
                                    f"final congestion table, {os.path.basename(path)} {tracks}")
                else:
                    say(f"{os.path.basename(args.log)} gives the same {logged} tracks in its {which} final congestion table")
    except InputError as error:
        failures.append(str(error))

    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        say(f"FAIL: {len(failures)} {'failure' if len(failures) == 1 else 'failures'}, detailed routing must not start")
        return 1
    say("PASS: detailed routing may start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
