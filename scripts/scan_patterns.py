#!/usr/bin/env python3
# Scan patterns and capture prediction

import argparse
import glob
import gzip
import os
import random
import re
import sys

X = 2
NOT = (1, 0, X)


def fail(message):
    print(f"scan_patterns: FAIL: {message}")
    sys.exit(1)


def and3(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return X


def or3(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return X


def xor3(a, b):
    if a == X or b == X:
        return X
    return a ^ b


def merge(a, b):
    return a if a == b else X


# Compile a Liberty function into Python source over three-valued values
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"NOT[{primary()}]"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            result = inner
        elif token in ("0", "1"):
            result = token
        else:
            pins.add(token)
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"NOT[{result}]"
        return result

    def term():
        result = primary()
        while peek() in ("*", "&", "^") or (peek() not in (None, "+", "|", ")")):
            operator = peek()
            if operator in ("*", "&"):
                take()
                result = f"and3({result}, {primary()})"
            elif operator == "^":
                take()
                result = f"xor3({result}, {primary()})"
            else:
                result = f"and3({result}, {primary()})"
        return result

    def expression():
        result = term()
        while peek() in ("+", "|"):
            take()
            result = f"or3({result}, {term()})"
        return result

    source = expression()
    if position != len(tokens):
        raise ValueError(text)
    return source


def compile_lambda(text):
    used = set()
    source = compile_function(text, used)
    scope = {"NOT": NOT, "and3": and3, "or3": or3, "xor3": xor3}
    return eval(f"lambda v: {source}", scope), used


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = {}
        self.inputs = set()
        self.ff = None
        self.latch = None
        self.gate = False


# Read the cell functions from the kit's Liberty views
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = Cell(match.group(1))
            cell.gate = "clock_gating_integrated_cell" in body
            pins = list(re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"[\s;{]function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell.inputs.add(pin.group(1))
            ff = re.search(r"\n\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
            if ff:
                fields = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", ff.group(3)))
                cell.ff = (ff.group(1), fields, ff.group(2))
            latch = re.search(r"\n\s*latch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
            if latch:
                fields = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", latch.group(3)))
                cell.latch = (latch.group(1), fields)
            cells[cell.name] = cell
    return cells


# Read the flat netlist that the layout tool writes
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+vrd\s*\(", text)
    if not header:
        fail(f"no module vrd in {path}")
    body = text[header.end():text.index("endmodule", header.end())]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which this reader does not follow")
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;",
                           re.M | re.S)
    connection = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    bus = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*\{([^}]*)\}\s*\)")
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        nets = {}
        for pin, bits in bus.findall(pins):
            bits = [bit.strip() for bit in bits.split(",")]
            for index, bit in enumerate(reversed(bits)):
                nets[f"{pin}[{index}]"] = bit[1:] if bit.startswith("\\") else bit
        for pin, net in connection.findall(bus.sub("", pins)):
            if net:
                nets[pin] = net[1:] if net.startswith("\\") else net
        instances.append((master, name, nets))
    return ports, instances


# Read the chain order from the layout flow's chain file
def read_chains(path):
    chains = {}
    with open(path) as handle:
        columns = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            if not line.strip():
                continue
            row = dict(zip(columns, line.rstrip("\n").split("\t")))
            chains.setdefault(int(row["chain"]), []).append(
                (int(row["position"]), row["instance"], row["cell"], int(row["inverting"])))
    result = {}
    for chain, rows in chains.items():
        rows.sort()
        result[chain] = rows
    return result


def read_summary(path):
    summary = {}
    with open(path) as handle:
        columns = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            if line.strip():
                row = dict(zip(columns, line.rstrip("\n").split("\t")))
                summary[int(row["chain"])] = row
    return summary


# Evaluate the netlist in three values from the kit's Liberty functions, apart from the
# simulator's cell models, so that the capture is predicted by a second reading of the cells
class Model:
    def __init__(self, cells, ports, instances, inputs):
        self.inputs = inputs
        self.nodes = []
        self.flops = {}
        driver = {}
        unknown_masters = set()
        for master, name, nets in instances:
            cell = cells.get(master)
            if cell is None:
                if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
                    continue
                unknown_masters.add(master)
                # A macro's outputs stay unknown: test mode keeps them away from every register
                for pin, net in nets.items():
                    if re.match(r"(rd_out|rdata_out)\[", pin):
                        driver[net] = ("unknown", name)
                continue
            for pin in cell.outputs:
                if pin in nets:
                    driver[nets[pin]] = ("cell", name)
            node = {"name": name, "master": master, "cell": cell, "nets": nets}
            if cell.ff:
                self.flops[name] = node
            self.nodes.append(node)
        self.unknown_masters = unknown_masters
        self.driver = driver
        for net, direction in ports.items():
            if direction == "input":
                driver[net] = ("input", net)
        # Compile each cell's functions once per master
        self.code = {}
        for node in self.nodes:
            cell = node["cell"]
            if cell.name in self.code:
                continue
            compiled = {}
            for pin, function in cell.outputs.items():
                if function is None and cell.gate:
                    continue
                if function is None:
                    fail(f"{cell.name} has no function on {pin}")
                compiled[pin] = compile_lambda(function)
            if cell.ff:
                for key in ("next_state", "clocked_on", "clear", "preset"):
                    if key in cell.ff[1]:
                        compiled["ff:" + key] = compile_lambda(cell.ff[1][key])
            if cell.latch:
                for key in ("data_in", "enable"):
                    compiled["latch:" + key] = compile_lambda(cell.latch[1][key])
            self.code[cell.name] = compiled
        self.order = self.levelize()

    # Order the cells so that each is evaluated after its drivers, with registers as sources
    def levelize(self):
        by_name = {node["name"]: node for node in self.nodes}
        state = {}
        order = []
        for start in self.nodes:
            if start["name"] in state:
                continue
            stack = [(start, False)]
            while stack:
                node, done = stack.pop()
                name = node["name"]
                if done:
                    state[name] = 2
                    order.append(node)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    continue
                state[name] = 1
                stack.append((node, True))
                cell = node["cell"]
                if cell.ff and not (cell.ff[1].get("clear") or cell.ff[1].get("preset")):
                    continue
                for pin, net in node["nets"].items():
                    if pin not in cell.inputs:
                        continue
                    if cell.ff and pin in ("D", "SI", "SE", "CLK"):
                        continue
                    kind, source = self.driver.get(net, ("none", None))
                    if kind == "cell" and state.get(source) != 2:
                        if state.get(source) == 1:
                            fail(f"combinational loop through {source}")
                        stack.append((by_name[source], False))
        return order

    # Evaluate every net for one clock level, with registers and closed latches held
    def evaluate(self, clock, flop_state, latch_held):
        values = {}
        for net, (kind, source) in self.driver.items():
            if kind == "input":
                values[net] = clock if net in ("core_clk", "ctrl_clk", "tck") else self.inputs.get(net, 0)
            elif kind == "unknown":
                values[net] = X
        latch_values = {}
        for node in self.order:
            cell = node["cell"]
            code = self.code[cell.name]
            nets = node["nets"]
            pins = {pin: values.get(net, X) for pin, net in nets.items() if pin in cell.inputs}
            if cell.ff:
                state_name = cell.ff[0]
                stored = flop_state[node["name"]]
                if "ff:preset" in code or "ff:clear" in code:
                    preset = code["ff:preset"][0](pins) if "ff:preset" in code else 0
                    clear = code["ff:clear"][0](pins) if "ff:clear" in code else 0
                    if clear == 1:
                        stored = 0
                    elif preset == 1:
                        stored = 1
                    elif clear == X or preset == X:
                        stored = X
                pins[state_name] = stored
                pins[cell.ff[2]] = NOT[stored]
            elif cell.latch:
                state_name = cell.latch[0]
                enable = code["latch:enable"][0](pins)
                data = code["latch:data_in"][0](pins)
                held = latch_held.get(node["name"], X)
                stored = data if enable == 1 else held if enable == 0 else merge(data, held)
                latch_values[node["name"]] = stored
                pins[state_name] = stored
            elif cell.gate:
                # The clock gate's latch is open while CLK is low and holds ENA | SE
                data = or3(pins.get("ENA", X), pins.get("SE", X))
                clock_pin = pins.get("CLK", X)
                held = latch_held.get(node["name"], X)
                stored = data if clock_pin == 0 else held if clock_pin == 1 else merge(data, held)
                latch_values[node["name"]] = stored
                for pin in cell.outputs:
                    if pin in nets:
                        values[nets[pin]] = and3(clock_pin, stored)
                continue
            for pin, (function, used) in code.items():
                if ":" in pin:
                    continue
                if pin in nets:
                    values[nets[pin]] = function(pins)
        return values, latch_values

    # Apply one clock pulse on every clock: rising edges first, then falling ones
    def pulse(self, flop_state):
        low, latches = self.evaluate(0, flop_state, {})
        high, held = self.evaluate(1, flop_state, latches)
        after_rise = self.clock_edge(flop_state, low, high)
        high_again, _ = self.evaluate(1, after_rise, held)
        low_again, _ = self.evaluate(0, after_rise, held)
        after_fall = self.clock_edge(after_rise, high_again, low_again)
        return after_fall, low

    def clock_edge(self, flop_state, before, after):
        result = dict(flop_state)
        for name, node in self.flops.items():
            cell = node["cell"]
            code = self.code[cell.name]
            nets = node["nets"]
            pins_before = {pin: before.get(net, X) for pin, net in nets.items() if pin in cell.inputs}
            pins_after = {pin: after.get(net, X) for pin, net in nets.items() if pin in cell.inputs}
            clock_before = code["ff:clocked_on"][0](pins_before)
            clock_after = code["ff:clocked_on"][0](pins_after)
            if clock_before == 1 and clock_after == 1 or clock_before == 0 and clock_after == 0:
                continue
            if clock_before == 1 and clock_after == 0:
                continue
            next_value = code["ff:next_state"][0](pins_before)
            if clock_before == 0 and clock_after == 1:
                result[name] = next_value
            else:
                result[name] = merge(next_value, flop_state[name])
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trst-n", type=int, default=0)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    problems = 0

    # Take the chain lengths and parities from the chain file
    chains = read_chains(arguments.chains)
    summary = read_summary(arguments.summary)
    if sorted(chains) != list(range(16)):
        fail(f"{arguments.chains} holds chains {sorted(chains)}, not 0 to 15")
    flops = {}
    parity = {}
    links = {}
    for chain, rows in chains.items():
        flops[chain] = [row[1] for row in rows if row[2].startswith("SDF")]
        parity[chain] = sum(row[3] for row in rows) & 1
        # Parity of the non-register elements after each register (index 0: before the first)
        link = [0]
        for position, instance, cell, inverting in rows:
            if cell.startswith("SDF"):
                if inverting != 1:
                    fail(f"chain {chain} position {position}: {cell} is listed as not inverting")
                link.append(0)
            else:
                link[-1] ^= inverting
        links[chain] = link
        expected_polarity = "inverted" if parity[chain] else "true"
        listed = summary.get(chain, {})
        if listed.get("flops") != str(len(flops[chain])) or listed.get("scan_out_polarity") != expected_polarity:
            print(f"scan_patterns: FAIL: chain {chain} has {len(flops[chain])} flops, {expected_polarity}, in "
                  f"{arguments.chains} but {listed.get('flops')} flops, {listed.get('scan_out_polarity')} in "
                  f"{arguments.summary}")
            problems += 1
    lengths = [len(flops[chain]) for chain in range(16)]
    shifts = max(lengths)
    print(f"scan_patterns: 16 chains of {min(lengths)} to {shifts} flops, "
          f"{sum(lengths)} in all, from {arguments.chains}")
    with open(os.path.join(arguments.out, "chains.hex"), "w") as handle:
        for chain in range(16):
            handle.write(f"{parity[chain] << 16 | lengths[chain]:08x}\n")
        handle.write("ffffffff\n")

    # Draw the load pattern
    generator = random.Random(arguments.seed)
    load = [[generator.getrandbits(1) for _ in range(shifts)] for _ in range(16)]
    with open(os.path.join(arguments.out, "load.hex"), "w") as handle:
        for cycle in range(shifts):
            word = 0
            for chain in range(16):
                word |= load[chain][cycle] << chain
            handle.write(f"{word:05x}\n")
        handle.write("10000\n")

    # Build the netlist model from the kit's Liberty views
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libraries = []
    for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        for flavor in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib*")))
            if not found:
                fail(f"no {group} {flavor} Liberty view in {kit}")
            libraries.append(found[0])
    cells = read_liberty(libraries)
    ports, instances = read_netlist(arguments.netlist)
    # Hold the inputs as the bench holds them in capture
    inputs = {"test_mode": 1, "scan_en": 0, "trst_n": arguments.trst_n, "core_rst_n": 1, "ctrl_rst_n": 1, "tms": 1}
    model = Model(cells, ports, instances, inputs)
    print(f"scan_patterns: {len(model.nodes)} cells, {len(model.flops)} registers, "
          f"{len(model.unknown_masters)} masters without a function ({' '.join(sorted(model.unknown_masters))})")

    # Trace every chain back from its scan output and compare it with the chain file
    by_name = {node["name"]: node for node in model.nodes}
    traced_problems = 0
    for chain in range(16):
        traced = []
        inversions = 0
        net = f"scan_out[{chain}]"
        while net != f"scan_in[{chain}]":
            kind, source = model.driver.get(net, ("none", None))
            if kind != "cell":
                break
            node = by_name[source]
            master = node["master"]
            if master.startswith("SDF"):
                traced.append(source)
                inversions += 1
                net = node["nets"].get("SI")
            elif master.startswith("DLL"):
                traced.append(source)
                net = node["nets"].get("D")
            elif master.startswith(("BUF", "HB", "INV", "CKINV")):
                inversions += master.startswith(("INV", "CKINV"))
                net = node["nets"].get("A")
            else:
                break
        traced.reverse()
        listed_order = [row[1] for row in chains[chain]]
        if net != f"scan_in[{chain}]":
            print(f"scan_patterns: FAIL: chain {chain} does not lead back from scan_out[{chain}] to "
                  f"scan_in[{chain}] in the netlist, it stops at {net}")
            traced_problems += 1
        elif traced != listed_order:
            first = next(i for i in range(min(len(traced), len(listed_order)) + 1)
                         if i >= len(traced) or i >= len(listed_order) or traced[i] != listed_order[i])
            print(f"scan_patterns: FAIL: chain {chain} in the netlist ({len(traced)} elements) differs from "
                  f"{arguments.chains} ({len(listed_order)}) at position {first + 1}")
            traced_problems += 1
        elif inversions & 1 != parity[chain]:
            print(f"scan_patterns: FAIL: chain {chain} inverts {inversions} times in the netlist")
            traced_problems += 1
    if traced_problems:
        problems += traced_problems
    else:
        print("scan_patterns: every chain of the netlist follows the chain file, with the same parity")

    # Load the chains: register k of a chain holds the bit shifted in at cycle shifts - k,
    # inverted once by each register and listed element on the way
    state = {name: X for name in model.flops}
    loaded = {}
    for chain in range(16):
        polarity = links[chain][0]
        for index, name in enumerate(flops[chain]):
            if name not in model.flops:
                fail(f"chain {chain}: {name} is not a register of {arguments.netlist}")
            state[name] = load[chain][shifts - 1 - index] ^ polarity ^ 1
            loaded[name] = state[name]
            polarity ^= 1 ^ links[chain][index + 1]
    listed = set(loaded)
    others = sorted(name for name in model.flops if name not in listed)
    print(f"scan_patterns: {len(others)} registers outside the chains: {' '.join(others)}")
    # Spare flip-flops stay off the chains, with every input tied low (make final-check)
    spares = [name for name in others if re.match(r"spare_g\d+_", name)]
    if spares:
        print(f"scan_patterns: {len(spares)} of them are spare flip-flops, which no chain holds")
    unlisted = [name for name in others if model.flops[name]["master"].startswith("SDF") and name not in spares]
    if unlisted:
        print(f"scan_patterns: FAIL: {len(unlisted)} scan flops of the netlist are in no chain of "
              f"{arguments.chains}, such as {unlisted[0]}")
        problems += 1

    # Apply the capture pulse
    captured, before = model.pulse(state)
    scan_enable = {node["nets"].get("SE") for node in model.flops.values() if node["name"] in listed}
    high_enable = [net for net in scan_enable if before.get(net) != 0]
    if high_enable:
        fail(f"scan enable is not 0 in capture on {len(high_enable)} nets, such as {high_enable[0]}")

    # Predict the unload, with the scan inputs held at 0
    unknown = []
    changed = 0
    after = {}
    for chain in range(16):
        suffix = [0] * (lengths[chain] + 2)
        for index in range(lengths[chain], -1, -1):
            suffix[index] = suffix[index + 1] ^ links[chain][index]
        after[chain] = suffix
    with open(os.path.join(arguments.out, "unload.hex"), "w") as handle:
        for cycle in range(shifts):
            expected = 0
            known = 0
            held = 0
            for chain in range(16):
                length = lengths[chain]
                if cycle < length:
                    index = length - 1 - cycle
                    polarity = (cycle & 1) ^ after[chain][index + 1]
                    name = flops[chain][index]
                    value = captured[name]
                    hold = loaded[name] ^ polarity
                    if value == X:
                        unknown.append((chain, index + 1, name))
                    else:
                        value ^= polarity
                        changed += value != hold
                else:
                    value = parity[chain]
                    hold = value
                if value != X:
                    expected |= value << chain
                    known |= 1 << chain
                held |= hold << chain
            handle.write(f"{held:04x}{known:04x}{expected:04x}\n")
        handle.write("1" + "0" * 12 + "\n")
    print(f"scan_patterns: capture predicted to change {changed} of {sum(lengths)} chain registers, "
          f"{len(unknown)} unknown")
    with open(os.path.join(arguments.out, "unknown.txt"), "w") as handle:
        for chain, position, name in unknown:
            handle.write(f"{chain}\t{position}\t{name}\n")
    for chain, position, name in unknown[:20]:
        print(f"scan_patterns: unknown after capture: chain {chain} flop {position} {name}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
