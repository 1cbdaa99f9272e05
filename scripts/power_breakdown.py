#!/usr/bin/env python3
# Standard-cell power by unit, kind of cell and register bank

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

KINDS = ["clock tree", "clock gates", "flip-flops", "hold buffers", "repair buffers", "scan buffers", "spares",
         "other logic"]
GROUPS = ["clock", "sequential", "combinational", "macro"]

# Output pins of the kit's cells; every other pin is an input
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# Named instances belong to the unit of their first one or two name levels
TWO_LEVEL_UNITS = re.compile(r"^(g_engine\[\d\])\.u_engine\.(u_acs|u_traceback)\.")
ENGINE_UNIT = re.compile(r"^(g_engine\[\d\])\.u_engine\.")
RS_UNIT = re.compile(r"^u_rs\.(u_\w+)\.")

REPAIR_PREFIXES = ("rebuffer", "split", "wire", "input", "output", "load_slew", "max_cap", "max_length", "fanout")
CLOCK_PREFIXES = ("clkbuf", "clkload", "ctrl_clk_delay", "tck_delay", "cts_")
SCAN_PREFIXES = ("scan_enable_", "scan_out_buffer_", "scan_en_port", "test_mode_port", "scan_lockup_")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error.strerror}")


def unit_of(name):
    match = TWO_LEVEL_UNITS.match(name)
    if match:
        return f"{match.group(1)}.{match.group(2)}"
    match = ENGINE_UNIT.match(name)
    if match:
        return f"{match.group(1)}.rest"
    match = RS_UNIT.match(name)
    if match:
        return f"u_rs.{match.group(1)}"
    if name.startswith("u_rs."):
        return "u_rs.rest"
    if "." in name:
        return name.split(".", 1)[0]
    if name.startswith("_"):
        return "top"
    return None


def kind_of(name, cell):
    if not re.search(r"_ASAP7_\d+t_", cell):
        return "macro"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    if name.startswith("spare"):
        return "spares"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DLL", "DHL", "ASYNC")):
        return "flip-flops"
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if name.startswith(SCAN_PREFIXES):
        return "scan buffers"
    return "other logic"


def read_instances(path):
    text = read_text(path).splitlines()
    if not text or text[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path} has no instance table header")
    rows = {}
    for number, line in enumerate(text[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        try:
            rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            raise InputError(f"{path}:{number}: a power field is not a number")
    return rows


def read_netlist(path):
    text = read_text(path)
    drivers = {}
    loads = defaultdict(list)
    pins = {}
    count = 0
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        count += 1
        connections = {}
        for pin, net in CONNECTION.findall(body):
            if not net:
                continue
            net = net.strip().lstrip("\\")
            connections[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
        pins[name] = connections
    if count == 0:
        raise InputError(f"{path} holds no cell instances")
    return pins, drivers, loads


def read_activity(path):
    rates = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        # The table ends where the script that applies it begins
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line")
        pin = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
        rates[pin] = float(match.group(2))
    return rates


def sink_units(name, pins, loads, instances, memo, stack):
    if name in memo:
        return memo[name]
    if name in stack:
        return {}
    stack.add(name)
    counts = defaultdict(float)
    for pin, net in pins.get(name, {}).items():
        if pin not in OUTPUT_PINS:
            continue
        for load, _ in loads.get(net, []):
            unit = unit_of(load)
            if unit is not None:
                counts[unit] += 1.0
            elif load in instances and kind_of(load, instances[load][0]) != "fill":
                for key, value in sink_units(load, pins, loads, instances, memo, stack).items():
                    counts[key] += value
    if not any(pin in OUTPUT_PINS and net in loads for pin, net in pins.get(name, {}).items()) and not counts:
        counts["ports"] = 1.0
    stack.discard(name)
    memo[name] = dict(counts)
    return memo[name]


def hold_class(name, pins, drivers, loads, instances):
    # A hold buffer serves a port path if its chain starts at a port, else a scan shift path if
    # it ends at a scan input, else an internal path
    source = name
    for _ in range(1000):
        net = next((net for pin, net in pins[source].items() if pin not in OUTPUT_PINS), None)
        driver = drivers.get(net)
        if driver is None:
            return "port"
        if kind_of(driver, instances[driver][0]) not in ("hold buffers", "repair buffers"):
            break
        source = driver
    sink = name
    for _ in range(1000):
        net = next((net for pin, net in pins[sink].items() if pin in OUTPUT_PINS), None)
        ends = loads.get(net, [])
        if not ends:
            return "internal"
        load, pin = ends[0]
        if load in instances and kind_of(load, instances[load][0]) in ("hold buffers", "repair buffers"):
            sink = load
            continue
        return "shift" if pin == "SI" else "internal"
    return "internal"


def fit_clock_share(flops):
    # Fit internal power as a * clock rate + b * output rate for each flop cell, so that the
    # clock pin's part can be told from the data's
    by_cell = defaultdict(list)
    for row in flops:
        by_cell[row["cell"]].append(row)
    fits = {}
    for cell, rows in by_cell.items():
        sxx = sum(r["clk"] ** 2 for r in rows)
        sqq = sum(r["q"] ** 2 for r in rows)
        sxq = sum(r["clk"] * r["q"] for r in rows)
        sxy = sum(r["clk"] * r["internal"] for r in rows)
        sqy = sum(r["q"] * r["internal"] for r in rows)
        determinant = sxx * sqq - sxq * sxq
        if len(rows) < 20 or sxx * sqq == 0 or abs(determinant) < 1e-9 * sxx * sqq:
            clocked = [r for r in rows if r["clk"] > 0]
            a = (sum(r["internal"] / r["clk"] for r in clocked) / len(clocked)) if clocked else 0.0
            fits[cell] = (a, 0.0)
        else:
            fits[cell] = ((sxy * sqq - sqy * sxq) / determinant, (sqy * sxx - sxy * sxq) / determinant)
    return fits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off output folder with power, activity and layout")
    parser.add_argument("--name", help="configuration name for the report")
    parser.add_argument("--out", required=True, help="JSON summary")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("--banks", type=int, default=40, help="register banks listed")
    args = parser.parse_args()

    try:
        report = json.loads(read_text(os.path.join(args.signoff, "report.json")))
        figures = report.get("figures", {})
        missing = [key for key in ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                                   "combinational_power_mw", "internal_power_mw", "switching_power_mw",
                                   "leakage_power_mw", "workload_ns"] if key not in figures]
        if missing:
            raise InputError(f"{args.signoff}/report.json lacks {', '.join(missing)}")
        say(f"reading {args.signoff}/power/instances.tsv")
        instances = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
        say(f"{len(instances)} instances; reading the netlist")
        pins, drivers, loads = read_netlist(os.path.join(args.signoff, "layout", "final.v"))
        say(f"{len(pins)} cells in the netlist; reading the activity")
        rates = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    except InputError as error:
        sys.exit(f"power_breakdown: {error}")

    clock_rate = rates.get("core_clk")
    if not clock_rate:
        sys.exit("power_breakdown: the activity has no rate for core_clk")
    frequency = clock_rate / 2.0
    unknown = [name for name in instances if name not in pins and kind_of(name, instances[name][0]) != "fill"]
    if unknown:
        sys.exit(f"power_breakdown: {len(unknown)} instances of the power table are not in the netlist, first {unknown[0]}")

    # Allocate every cell's power to units, flat cells by the units of their sinks
    memo = {}
    by_unit_kind = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    totals = defaultdict(float)
    flops = []
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = kind_of(name, cell)
        if kind in ("fill", "macro"):
            totals[kind] += total
            continue
        totals["cells"] += total
        totals["internal"] += internal
        totals["switching"] += switching
        totals["leakage"] += leakage
        unit = unit_of(name)
        if unit is None:
            share = sink_units(name, pins, loads, instances, memo, set())
            weight = sum(share.values())
            if weight == 0:
                share, weight = {"unassigned": 1.0}, 1.0
        else:
            share, weight = {unit: 1.0}, 1.0
        for key, value in share.items():
            by_unit_kind[key][kind] += total * value / weight
            counts[key][kind] += 1 if unit is not None or value == max(share.values()) else 0
        if kind == "flip-flops":
            output = "QN" if "QN" in pins[name] else "Q"
            flops.append({"name": name, "cell": cell, "unit": unit or "top", "internal": internal,
                          "switching": switching, "leakage": leakage, "total": total,
                          "clk": rates.get(f"{name}.CLK", 0.0), "q": rates.get(f"{name}.{output}", 0.0),
                          "known": f"{name}.CLK" in rates and f"{name}.{output}" in rates})
    unread = [row["name"] for row in flops if not row["known"]]
    if unread:
        sys.exit(f"power_breakdown: {len(unread)} flip-flops have no clock or output activity, first {unread[0]}")

    # Count the hold buffers by the class of path that each serves
    hold_counts = defaultdict(int)
    hold_power = defaultdict(float)
    for name, (cell, *_, total) in instances.items():
        if kind_of(name, cell) == "hold buffers":
            kind = hold_class(name, pins, drivers, loads, instances)
            hold_counts[kind] += 1
            hold_power[kind] += total

    # Split the flip-flops' power into the clock pin's and the data's
    fits = fit_clock_share(flops)
    units = defaultdict(lambda: {"flops": 0, "clocked": 0.0, "loads": 0.0, "clock_pin": 0.0, "data": 0.0})
    banks = defaultdict(lambda: {"flops": 0, "clocked": 0.0, "loads": 0.0, "power": 0.0, "clock_pin": 0.0,
                                 "unit": ""})
    for row in flops:
        a, _ = fits[row["cell"]]
        clock_pin = min(max(a * row["clk"], 0.0), row["internal"])
        entry = units[row["unit"]]
        entry["flops"] += 1
        entry["clocked"] += row["clk"] / clock_rate
        entry["loads"] += row["q"] / frequency
        entry["clock_pin"] += clock_pin
        entry["data"] += row["total"] - clock_pin
        bank = re.sub(r"(\[\d+\])*\$.*$", "", row["name"])
        entry = banks[bank]
        entry["unit"] = row["unit"]
        entry["flops"] += 1
        entry["clocked"] += row["clk"] / clock_rate
        entry["loads"] += row["q"] / frequency
        entry["power"] += row["total"]
        entry["clock_pin"] += clock_pin

    cell_mw = figures["power_mw"] - figures["macro_power_mw"]
    summary = {
        "name": args.name or os.path.basename(os.path.normpath(args.signoff)),
        "signoff": args.signoff,
        "frequency_mhz": frequency / 1e6,
        "figures": {key: figures[key] for key in figures if key.endswith("_mw") or key == "workload_ns"},
        "standard_cell_mw": cell_mw,
        "table_cells_mw": totals["cells"] * 1e3,
        "by_kind_mw": {kind: sum(by_unit_kind[u][kind] for u in by_unit_kind) * 1e3 for kind in KINDS},
        "by_unit_mw": {u: {kind: by_unit_kind[u][kind] * 1e3 for kind in KINDS} for u in sorted(by_unit_kind)},
        "cell_counts": {u: dict(counts[u]) for u in sorted(counts)},
        "hold_buffers": {kind: {"count": hold_counts[kind], "power_mw": hold_power[kind] * 1e3}
                         for kind in ("port", "shift", "internal")},
        "flip_flops": {u: {"count": e["flops"], "clocked_share": e["clocked"] / e["flops"],
                           "load_share": e["loads"] / e["flops"], "clock_pin_mw": e["clock_pin"] * 1e3,
                           "data_mw": e["data"] * 1e3} for u, e in sorted(units.items())},
        "clock_pin_fit": {cell: {"per_toggle_w_s": a, "per_output_toggle_w_s": b} for cell, (a, b) in fits.items()},
        "banks": sorted(({"bank": b, "unit": e["unit"], "flops": e["flops"], "clocked_share": e["clocked"] / e["flops"],
                          "load_share": e["loads"] / e["flops"], "power_mw": e["power"] * 1e3,
                          "clock_pin_mw": e["clock_pin"] * 1e3,
                          "idle_clock_mw": e["clock_pin"] * 1e3 * max(0.0, 1.0 - e["loads"] / max(e["clocked"], 1e-9))}
                         for b, e in banks.items()), key=lambda item: -item["idle_clock_mw"]),
    }
    with open(args.out, "w") as handle:
        json.dump(summary, handle, indent=1)

    # Text report
    lines = [f"Standard-cell power of {summary['name']} ({args.signoff}), busy window {figures['workload_ns']:.0f} ns "
             f"at {frequency / 1e6:.0f} MHz", ""]
    lines.append(f"power_mw {figures['power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}, standard cells "
                 f"{cell_mw:.3f} (instance table {totals['cells'] * 1e3:.3f})")
    lines.append("groups (mW): " + ", ".join(f"{g} {figures[g + '_power_mw']:.3f}" for g in GROUPS + ["internal", "switching", "leakage"]))
    lines.append("")
    header = f"{'unit':26s}" + "".join(f"{kind:>15s}" for kind in KINDS) + f"{'total':>10s}"
    lines.append("Power by unit and kind of cell (mW; flat cells shared by the units of their sinks)")
    lines.append(header)
    order = sorted(by_unit_kind, key=lambda u: -sum(by_unit_kind[u].values()))
    for unit in order:
        values = by_unit_kind[unit]
        lines.append(f"{unit:26s}" + "".join(f"{values[k] * 1e3:15.3f}" for k in KINDS) + f"{sum(values.values()) * 1e3:10.3f}")
    lines.append(f"{'all':26s}" + "".join(f"{summary['by_kind_mw'][k]:15.3f}" for k in KINDS) + f"{totals['cells'] * 1e3:10.3f}")
    lines.append("")
    lines.append("Hold buffers by the class of path that each serves: " + ", ".join(
        f"{kind} {hold_counts[kind]} ({hold_power[kind] * 1e3:.3f} mW)" for kind in ("port", "shift", "internal")))
    lines.append("")
    lines.append("Flip-flops by unit: clocked share = clock edges per core cycle; load share = output changes per cycle")
    lines.append(f"{'unit':26s}{'flops':>7s}{'clocked':>9s}{'loads':>8s}{'clock pin mW':>14s}{'data mW':>9s}")
    for unit, entry in sorted(summary["flip_flops"].items(), key=lambda item: -item[1]["clock_pin_mw"]):
        lines.append(f"{unit:26s}{entry['count']:7d}{entry['clocked_share']:9.3f}{entry['load_share']:8.3f}"
                     f"{entry['clock_pin_mw']:14.3f}{entry['data_mw']:9.3f}")
    lines.append("")
    lines.append(f"Register banks by clock-pin power spent in cycles without a new value (first {args.banks})")
    lines.append(f"{'bank':60s}{'flops':>6s}{'clocked':>9s}{'loads':>8s}{'power mW':>10s}{'idle clock mW':>15s}")
    for entry in summary["banks"][:args.banks]:
        lines.append(f"{entry['bank'][:60]:60s}{entry['flops']:6d}{entry['clocked_share']:9.3f}{entry['load_share']:8.3f}"
                     f"{entry['power_mw']:10.4f}{entry['idle_clock_mw']:15.4f}")
    lines.append("")
    lines.append("Clock-pin fit per flip-flop cell (internal W = a x clock rate + b x output rate)")
    for cell, (a, b) in sorted(fits.items()):
        count = sum(1 for row in flops if row["cell"] == cell)
        lines.append(f"{cell:28s}{count:7d}  a {a:.3e}  b {b:.3e}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"standard cells {cell_mw:.3f} mW; wrote {args.out} and {args.report}")


if __name__ == "__main__":
    main()
