import argparse
import gzip
import itertools
import json
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPAIR = re.compile(r"(place|input|output|wire|load_slew|fanout|rebuffer|split)\d+$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
ORDER = ["macro clock", "macro other", "macro leakage", "macro constant", "blocks", "register clock", "register data",
         "clock", "data", "hold", "repair", "fillers", "leakage RVT", "leakage LVT", "leakage SLVT", "leakage"]
LABELS = {"clock": "clock buffers and clock gates", "htree": "clock tree: H-tree", "hold": "hold buffers",
          "repair": "repair buffers", "logic": "data logic", "fill": "fillers and taps"}
ICG = "ICGx1_ASAP7_75t_R"

# The clock pins' internal-power tables are read at one slew. Sign-off's clock slews at TT
# run from about 8 to 26 ps. At 12 ps the estimate of an idle flop matches its sign-off power.
CLOCK_SLEW_PS = 12.0


def fail(message):
    print(f"power table: FAIL {message}")
    sys.exit(1)


def opened(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# INSTANCE POWER
def read_instances(path):
    rows = []
    with opened(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell, *watts = [fields[i] for i in index]
                rows.append((name, cell, *(float(value) for value in watts)))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line")
    return rows


# ACTIVITY
def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with opened(path) as lines:
        for number, line in enumerate(lines, start=1):
            if line.startswith("foreach"):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


# NETLIST
def read_netlist(path):
    with opened(path) as source:
        text = re.sub(r"//.*|/\*.*?\*/", "", source.read(), flags=re.S)
    cells, ports, module = {}, {}, None
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s()]*)\s*\)")
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        words = statement.split()
        if not words or words[0] == "wire":
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
        elif words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", statement)
            if not match:
                fail(f"{path}: unparsed declaration '{statement[:60]}'")
            direction, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    ports[f"{name}[{bit}]"] = direction
        else:
            match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
            if not match or connection.sub("", match.group(3)).replace(",", "").strip():
                fail(f"{path}: unparsed statement '{statement[:60]}'")
            pins = {}
            for pin, net in connection.findall(match.group(3)):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                if net.startswith("{"):
                    pins.update({f"{pin}[{len(bits) - 1 - k}]": bit for k, bit in enumerate(bits)})
                elif net:
                    pins[pin] = bits[0]
            cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return module, cells, ports


# LIBERTY
def parse_group(tokens, at):
    group = {"kind": tokens[at], "args": [], "attrs": {}, "groups": []}
    at += 2
    while tokens[at] != ")":
        if tokens[at] != ",":
            group["args"].append(tokens[at].strip('"'))
        at += 1
    at += 2
    while tokens[at] != "}":
        name = tokens[at]
        if tokens[at + 1] == ":":
            group["attrs"][name] = tokens[at + 2].strip('"')
            at += 4 if tokens[at + 3] == ";" else 3
        elif tokens[at + 1] == "(":
            end = tokens.index(")", at)
            if tokens[end + 1] == "{":
                child, at = parse_group(tokens, at)
                group["groups"].append(child)
            else:
                group["attrs"][name] = [token.strip('"') for token in tokens[at + 2:end] if token != ","]
                at = end + 2 if tokens[end + 1] == ";" else end + 1
        else:
            raise ValueError(name)
    return group, at + 1


def read_liberty(paths, wanted):
    files = []
    for path in paths:
        if os.path.isdir(path):
            names = [name for name in sorted(os.listdir(path)) if "_TT_" in name and ".lib" in name]
            files += [os.path.join(path, name) for name in names]
        else:
            files.append(path)
    library = {}
    token = re.compile(r'"[^"]*"|[^\s{}();:,"]+|[{}();:,]')
    for path in files:
        with opened(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S).replace("\\\n", " ")
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)", text, flags=re.I)
        if not unit:
            fail(f"{path}: no capacitive_load_unit")
        energy = float(unit.group(1)) * {"ff": 1e-15, "pf": 1e-12}[unit.group(2).lower()]
        time_unit = 1e-3 if re.search(r'time_unit\s*:\s*"1ps"', text) else 1.0
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            if match.group(1) not in wanted or match.group(1) in library:
                continue
            depth, end = 0, match.end() - 1
            for end in range(match.end() - 1, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if not depth:
                    break
            try:
                cell, _ = parse_group(token.findall(text[match.start():end + 1]), 0)
            except (ValueError, IndexError):
                fail(f"{path}: unparsed cell {match.group(1)}")
            library[match.group(1)] = summarize(cell, energy, time_unit)
    return library


def table_value(table, slew):
    values = [float(value) for value in ",".join(table["attrs"]["values"]).split(",")]
    if len(values) == 1:
        return values[0]
    steps = [float(value) for value in table["attrs"]["index_1"][0].split(",")]
    at = next((k for k in range(len(steps) - 2) if slew <= steps[k + 1]), len(steps) - 2)
    return values[at] + (slew - steps[at]) / (steps[at + 1] - steps[at]) * (values[at + 1] - values[at])


def summarize(cell, energy, time_unit):
    pins, clocks = {}, {}
    for bus in [group for group in cell["groups"] if group["kind"] == "bus"]:
        pins[bus["args"][0]] = bus["attrs"].get("direction")
    for pin in [group for group in cell["groups"] if group["kind"] == "pin"]:
        pins[pin["args"][0]] = pin["attrs"].get("direction")
        if pin["attrs"].get("clock") == "true" or pin["attrs"].get("clock_gate_clock_pin") == "true":
            terms = []
            for power in [group for group in pin["groups"] if group["kind"] == "internal_power"]:
                edges = [table_value(table, CLOCK_SLEW_PS * 1e-3 / time_unit)
                         for table in power["groups"] if table["kind"] in ("rise_power", "fall_power")]
                if edges:
                    terms.append((power["attrs"].get("when"), sum(edges) / len(edges) * energy))
            clocks[pin["args"][0]] = state_energies(terms)
    kinds = {group["kind"] for group in cell["groups"]}
    icg = "clock_gating_integrated_cell" in cell["attrs"]
    return {"pins": pins, "clocks": clocks, "icg": icg, "sequential": bool(kinds & {"ff", "latch"}) and not icg}


# Energy per clock transition for every state of the pins named in 'when', as OpenSTA weighs them.
def state_energies(terms):
    names = sorted({name for when, _ in terms if when for name in re.findall(r"[A-Za-z_]\w*", when)})
    python = {when: when.replace("!", " not ").replace("*", " and ").replace("+", " or ") for when, _ in terms if when}
    states = {}
    for values in itertools.product((False, True), repeat=len(names)):
        scope = dict(zip(names, values))
        states[values] = sum(joules for when, joules in terms if not when or eval(python[when], {}, scope))
    return names, states


def clock_pin_power(energies, density, duty_of):
    names, states = energies
    total = 0.0
    for values, joules in states.items():
        weight = 1.0
        for name, value in zip(names, values):
            weight *= duty_of(name) if value else 1.0 - duty_of(name)
        total += weight * joules
    return total * density


# RESTRUCTUREDTEXT
def table(title, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(value).ljust(width) if k == 0 else str(value).rjust(width)
                                 for k, (value, width) in enumerate(zip(row, widths))).rstrip()
    print(f"{title}\n{'-' * len(title)}\n\n{rule}\n{line(header)}\n{rule}")
    for row in rows:
        print(line(row))
    print(f"{rule}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("activity")
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--limits", help="the level's limits file, for power.macro_mw")
    parser.add_argument("--block", action="append", default=[], help="CELL=REPORT of a hardened block")
    parser.add_argument("--column", default="1.0")
    options = parser.parse_args()

    rows = read_instances(options.instances)
    activity = read_activity(options.activity)
    design, cells, ports = read_netlist(options.netlist)
    with opened(options.report) as report:
        signoff_mw = json.load(report)["figures"]["power_mw"]
    constant_mw = {}
    if options.limits:
        with opened(options.limits) as limits:
            constant_mw = tomllib.loads(limits.read()).get("power", {}).get("macro_mw", {})
    blocks = {}
    for block in options.block:
        cell, path = block.split("=", 1)
        with opened(path) as report:
            blocks[cell] = json.load(report)["figures"]["power_mw"]
    used = {row[1] for row in rows} | {ICG}
    library = read_liberty(options.liberty, used)
    for name, cell, *_ in rows:
        if name not in cells and not cell.startswith(PHYSICAL):
            fail(f"{name} is in the power table but not in the netlist")
        if cell not in library and cell not in blocks and not cell.startswith(PHYSICAL):
            fail(f"no Liberty for {cell}")

    def density(pin):
        return activity.get(pin, (0.0, 0.5))[0]

    def duty(pin):
        return activity.get(pin, (0.0, 0.5))[1]

    # CONNECTIVITY
    drivers, loads = {}, {}
    for name, (cell, pins) in cells.items():
        directions = library.get(cell, {"pins": {}})["pins"]
        for pin, net in pins.items():
            if directions.get(pin.split("[")[0]) == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    main_clock = max(value[0] for key, value in activity.items() if key.endswith(".CLK"))

    def is_buffer(name):
        entry = library.get(cells[name][0])
        return entry and not entry["sequential"] and sorted(entry["pins"].values()) == ["input", "output"]

    def output(name):
        return next((net for pin, net in cells[name][1].items() if drivers.get(net) == (name, pin)), None)

    # CLOCK TREE
    clock_tree, roots = set(), {}

    def clock_root(net):
        if net not in roots:
            roots[net] = net
            driver = drivers.get(net, (None, None))[0]
            if driver and library[cells[driver][0]]["icg"]:
                clock_tree.add(driver)
                roots[net] = driver
                clock_root(cells[driver][1][next(iter(library[cells[driver][0]]["clocks"]))])
            elif driver and is_buffer(driver):
                clock_tree.add(driver)
                roots[net] = clock_root(next(net for pin, net in cells[driver][1].items()
                                             if library[cells[driver][0]]["pins"].get(pin) == "input"))
        return roots[net]

    for name, (cell, pins) in cells.items():
        for pin in library.get(cell, {"clocks": {}})["clocks"]:
            if pin in pins:
                clock_root(pins[pin])
    clock_nets = set(roots)
    for name, (cell, pins) in cells.items():
        if name not in clock_tree and is_buffer(name) and any(net in clock_nets for net in pins.values()):
            clock_tree.add(name)

    # KINDS
    def kind_of(name, cell):
        if cell in blocks:
            return "block"
        if cell.startswith(PHYSICAL):
            return "fill"
        if "_ASAP7_" not in cell:
            return "macro"
        if name in clock_tree:
            return "htree" if name.startswith("htree") else "clock"
        if library[cell]["sequential"]:
            return "register"
        if re.match(r"hold\d+$", name):
            return "hold"
        return "repair" if REPAIR.match(name) else "logic"

    kinds = {name: kind_of(name, cell) for name, cell, *_ in rows}
    def first(name):
        if "." in name:
            return name.split(".")[0]
        return name if kinds.get(name) in ("macro", "block") else f"{design} (own)"

    # UNITS BY FORWARD TRACE
    endpoints = {}
    for name, (cell, _) in cells.items():
        if kinds.get(name) in ("register", "macro", "block") or library.get(cell, {}).get("icg"):
            endpoints[name] = f"{cell} pins" if kinds.get(name) == "block" else first(name)
    for port, direction in ports.items():
        if direction == "output":
            endpoints[f"port {port}"] = "outputs"
    bit = {name: 1 << k for k, name in enumerate(endpoints)}
    unit_masks = {}
    for name, unit in endpoints.items():
        unit_masks[unit] = unit_masks.get(unit, 0) | bit[name]
    reached = {}
    for start in cells:
        if start in endpoints or start in clock_tree or start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            successors = []
            for pin, net in cells[name][1].items():
                if drivers.get(net) == (name, pin):
                    successors += [load for load, _ in loads.get(net, [])]
                    successors += [f"port {net}"] if ports.get(net) == "output" else []
            if done:
                mask = 0
                for successor in successors:
                    mask |= bit.get(successor, 0) | reached.get(successor, 0)
                reached[name] = mask
                continue
            if name in reached:
                continue
            reached[name] = 0
            stack.append((name, True))
            stack += [(successor, False) for successor in successors if successor in cells
                      and successor not in endpoints and successor not in clock_tree and successor not in reached]
    shared = 0
    unit = {}
    for name, cell, *_ in rows:
        if kinds[name] in ("clock", "htree"):
            unit[name] = "clock tree"
        elif kinds[name] == "fill":
            unit[name] = "fillers and taps"
        elif kinds[name] == "block":
            unit[name] = f"{cell} blocks"
        elif name in endpoints:
            unit[name] = endpoints[name]
        else:
            mask = reached.get(name, 0)
            counts = {key: (mask & value).bit_count() for key, value in unit_masks.items()}
            best = max(counts, key=counts.get)
            if not mask:
                unit[name] = "unreached"
            elif 2 * counts[best] > mask.bit_count():
                unit[name] = best
            else:
                unit[name] = "shared"
                shared += 1

    # CLOCK PINS
    clock_pins = {}
    for name, cell, internal, *_ in rows:
        if kinds[name] in ("register", "macro"):
            clocks = library[cell]["clocks"]
            watts = sum(clock_pin_power(clocks[pin], density(f"{name}.{pin}"), lambda other: duty(f"{name}.{other}"))
                        for pin in clocks)
            clock_pins[name] = min(watts, internal) if kinds[name] == "macro" else watts

    # BY KIND
    totals = {}

    def add(key, watts):
        totals[key] = totals.get(key, 0.0) + watts * 1e3

    for name, cell, internal, switching, leakage, total in rows:
        kind = kinds[name]
        if kind == "macro":
            add("macro clock pins", clock_pins[name])
            add("macro other pins", internal + switching - clock_pins[name])
            add("macro leakage", leakage)
            add(f"macro constant ({cell})", constant_mw.get(cell, 0.0) * 1e-3)
            continue
        if kind == "block":
            add(f"{cell} blocks", blocks[cell] * 1e-3)
            continue
        if kind == "register":
            add("register clock pins (estimate)", clock_pins[name])
            add("register data (rest)", internal + switching - clock_pins[name])
        else:
            add(LABELS[kind], internal + switching)
        suffix = cell.rsplit("_", 1)[-1]
        add(f"leakage {dict(R='RVT', L='LVT', SL='SLVT').get(suffix, suffix)}", leakage)
    if "clock tree: H-tree" in totals:
        totals["clock tree: local trees"] = totals.pop("clock buffers and clock gates", 0.0)
    rank = lambda key: next((k for k, prefix in enumerate(ORDER) if key.startswith(prefix)), ORDER.index("blocks"))
    total_mw = sum(totals.values())
    difference = round(total_mw - signoff_mw, 6) + 0.0
    table(f"{design}: power by kind (mW)", ["kind", options.column],
          [[key, f"{totals[key]:.3f}"] for key in sorted(totals, key=lambda key: (rank(key), key))]
          + [["total", f"{total_mw:.3f}"], ["sign-off power_mw", f"{signoff_mw:.3f}"],
             ["difference", f"{difference:+.3f}"]])

    # BY UNIT
    by_unit = {}
    for name, cell, internal, switching, leakage, total in rows:
        extra = constant_mw.get(cell, 0.0) * 1e-3 + blocks.get(cell, 0.0) * 1e-3
        count, watts = by_unit.get(unit[name], (0, 0.0))
        by_unit[unit[name]] = (count + 1, watts + total + extra)
    ranked = sorted(by_unit.items(), key=lambda item: -item[1][1])
    table(f"{design}: power by unit (mW)", ["unit", "cells", options.column],
          [[key, count, f"{watts * 1e3:.3f}"] for key, (count, watts) in ranked])
    print(f"{shared} cells reach endpoints of several units with none in the majority (unit 'shared').\n")

    # IDLE FLOPS
    idle = [(row, clock_pins[row[0]]) for row in rows if kinds[row[0]] == "register"
            and density(f"{row[0]}.CLK") == main_clock
            and not any(density(f"{row[0]}.{pin}") for pin in cells[row[0]][1] if pin != "CLK")]
    if idle:
        signed = sum(row[2] for row, _ in idle) / len(idle) * 1e6
        estimated = sum(watts for _, watts in idle) / len(idle) * 1e6
        print(f"{len(idle)} registers toggle only their clock: sign-off internal {signed:.3f} uW each, "
              f"clock-pin estimate {estimated:.3f} uW each.\n")

    # BRANCH COST PER CLOCK PIN
    leaf_watts, leaf_pins = 0.0, 0
    power = {row[0]: row for row in rows}
    for name in clock_tree:
        if library[cells[name][0]]["icg"]:
            continue
        sinks = [load for load, pin in loads.get(output(name), []) if kinds.get(load) == "register" and pin == "CLK"]
        if sinks and density(f"{sinks[0]}.CLK") == main_clock:
            leaf_watts += power[name][2] + power[name][3]
            leaf_pins += len(sinks)
    branch = leaf_watts / leaf_pins if leaf_pins else 0.0

    # REGISTER GROUPS
    registers = [name for name, *_ in rows if kinds[name] == "register"]
    under = {name: clock_root(cells[name][1][next(iter(library[cells[name][0]]["clocks"]))]) for name in registers}
    groups = {}
    for name in registers:
        if under[name] not in clock_tree and density(f"{name}.CLK") == main_clock:
            key = re.sub(r"(\[\d+\])*(\$_\w+)?$", "", name)
            groups.setdefault(key, []).append(name)
    icg = library[ICG]["clocks"]["CLK"]
    icg_power = lambda rate: clock_pin_power(icg, main_clock, lambda pin: {"ENA": rate, "SE": 0.0}.get(pin, rate / 2))
    lines = []
    for key, members in groups.items():
        pins_w = sum(clock_pins[name] for name in members)
        now = pins_w + branch * len(members)
        outputs = [f"{name}.QN" if f"{name}.QN" in activity else f"{name}.Q" for name in members]
        busiest = max(density(pin) for pin in outputs) / main_clock
        lines.append([key, len(members), pins_w * 1e6, now * 1e6, busiest, 1.0 - icg_power(1.0) / now,
                      (icg_power(busiest) + busiest * now) * 1e6])
    lines.sort(key=lambda line: -line[3])
    shown = [line for line in lines if line[1] >= 8]
    rest = [line for line in lines if line[1] < 8]
    if rest:
        shown.append([f"{len(rest)} groups of under 8", sum(line[1] for line in rest), sum(line[2] for line in rest),
                      sum(line[3] for line in rest), None, None, None])
    table(f"{design}: ungated register groups (uW)",
          ["group", "flops", "clock pins", "pins and branch", "busiest bit", "break-even", "gated at busiest"],
          [line[:2] + [f"{line[2]:.1f}", f"{line[3]:.1f}"]
           + (["", "", ""] if line[4] is None else [f"{line[4]:.3f}", f"{line[5]:.3f}", f"{line[6]:.1f}"])
           for line in shown])
    print(f"Branch share {branch * 1e6:.3f} uW per clock pin, from {leaf_pins} pins of the ungated leaf buffers.\n")

    # EXISTING CLOCK GATES
    gates = sorted((name for name in clock_tree if library[cells[name][0]]["icg"]),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    lines = []
    for gate in gates + ["SDFHx1_ASAP7_75t_R"] if gates else []:
        if gate in cells:
            members = [name for name in registers if under[name] == gate]
            rate = density(f"{gate}.GCLK") / density(f"{gate}.CLK")
        else:
            members = [name for name in registers if cells[name][0] == gate and density(f"{name}.CLK") == main_clock]
            rate, gate = 1.0, f"ungated {gate}"
        branch_w = sum(power[name][5] for name in clock_tree if name == gate or roots.get(output(name)) == gate)
        if members:
            lines.append([gate, len(members), f"{rate:.4f}", f"{branch_w * 1e6:.2f}" if gate in cells else "",
                          f"{sum(density(name + '.CLK') for name in members) / len(members) / main_clock:.4f}",
                          f"{sum(clock_pins[name] for name in members) / len(members) * 1e6:.3f}",
                          f"{sum(power[name][2] for name in members) / len(members) * 1e6:.3f}"])
        else:
            lines.append([gate, 0, f"{rate:.4f}", f"{branch_w * 1e6:.2f}", "", "", ""])
    if lines:
        table(f"{design}: existing clock gates", ["gate", "flops", "gated net rate", "gate and branch uW",
                                                  "flop clock rate", "clock pin uW", "sign-off internal uW"], lines)

    if abs(difference) > 0.005 * signoff_mw:
        fail(f"the kinds add up to {total_mw:.3f} mW, sign-off's power_mw is {signoff_mw:.3f} mW")
    print(f"power table: PASS {total_mw:.3f} mW against sign-off's {signoff_mw:.3f} mW "
          f"({100 * difference / signoff_mw:+.4f}%)")


main()
