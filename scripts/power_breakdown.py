#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")
SEQUENTIAL_CELLS = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER_CELLS = re.compile(r"(BUF|INV|HB|CKINV|CKBUF)")

# Names that the placer, repair and scan stitching give the cells they add.
ADDED_CELLS = [
    (re.compile(r"(rebuffer|split|load_slew|max_length|max_cap|wire|buf|eco_block)\d+"), "repair buffers"),
    (re.compile(r"(input|output)\d+|scan_out_buffer_\d+"), "port buffers"),
    (re.compile(r"hold\d+"), "hold cells"),
    (re.compile(r"remap\d+"), "logic remapped by repair"),
]

CORE_CLASSES = ["clock tree", "clock gates", "registers", "combinational logic"]
CLASS_ORDER = CORE_CLASSES + [pattern[1] for pattern in ADDED_CELLS] + ["SRAM, Liberty", "SRAM, fixed figure", "tiles"]
CLOCK_TREE = "clock tree"

# Activity coverage that the sign-off itself asks for.
MIN_ANNOTATED = 0.95


def fail(message):
    sys.exit(f"power breakdown: {message}")


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# NETLIST
# One flat module, as the router writes it. Escaped names lose their backslash,
# which gives the names that instances.tsv and the activity file use.
def clean(name):
    return name.strip().lstrip("\\").strip()


def connection_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            return None
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


def read_netlist(path, level):
    text = read_text(path)
    modules = re.findall(r"^module\s+(\S+)\s*\(", text, re.M)
    if modules != [level]:
        fail(f"{path}: expected the one flat module {level}, found {modules or 'none'}")
    body = text[text.index(";", text.index("module")) + 1:]
    if "endmodule" not in body:
        fail(f"{path}: no endmodule")
    body = body[:body.rindex("endmodule")]

    ports = {}
    cells = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
    instance_pattern = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
    declaration_pattern = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith(("input", "output", "inout", "wire")):
            match = declaration_pattern.fullmatch(statement)
            if not match:
                fail(f"{path}: cannot parse the declaration '{statement[:80]}'")
            kind, high, low, name = match.groups()
            if kind in ("input", "output"):
                name = clean(name)
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        match = instance_pattern.fullmatch(statement)
        if not match:
            fail(f"{path}: cannot parse the statement '{statement[:80]}'")
        master, name, connections = match.groups()
        name = clean(name)
        if master.startswith(PHYSICAL_CELLS) and not connections.strip():
            continue
        if pin_pattern.sub("", connections).replace(",", "").strip():
            fail(f"{path}: cannot parse the connections of {name}")
        pins = {}
        for pin, net_text in pin_pattern.findall(connections):
            nets = connection_nets(net_text)
            if nets is None:
                fail(f"{path}: cannot parse the connection {name}.{pin}")
            if len(nets) == 1 and not net_text.startswith("{"):
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        pins = {pin: net for pin, net in pins.items() if net and "'" not in net}
        cells[name] = (master, pins)
    if not cells:
        fail(f"{path}: no cells")
    return ports, cells


# POWER TABLE
def read_instances(path):
    text = read_text(path)
    lines = text.splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: the header is not {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
        if abs(internal + switching + leakage - total) > 1e-6 * max(1.0, abs(total)):
            fail(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# ACTIVITY
def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = pattern.fullmatch(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line[:80]}'")
        elif line.startswith(("foreach ", " ", "}")) or not line.strip():
            continue
        else:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_power_figures(path, names):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or "figures" not in power:
        fail(f"{path}: no power check with figures")
    figures = {}
    for name in names:
        value = power["figures"].get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            fail(f"{path}: no power figure {name}")
        figures[name] = float(value)
    return report, power.get("notes", []), figures


def summary(values):
    return sum(values) / len(values), min(values), max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tile-report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    # INPUTS
    report, notes, figures = read_power_figures(f"{arguments.signoff}/report.json", ["power_mw", "workload_ns"])
    if report.get("top") != level:
        fail(f"{arguments.signoff}/report.json is the sign-off of {report.get('top')}, not {level}")
    try:
        limits = tomllib.loads(read_text(arguments.limits))
    except tomllib.TOMLDecodeError as error:
        fail(f"{arguments.limits}: {error}")
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
    if len(periods) != 1:
        fail(f"{arguments.limits}: no single functional period of clk")
    period_ns = periods[0]
    clock_ports = {clock["name"] for clock in limits["timing"]["clock"]}
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    ports, cells = read_netlist(arguments.netlist, level)
    rows = read_instances(f"{arguments.signoff}/power/instances.tsv")
    activity = read_activity(f"{arguments.signoff}/activity/activity.tcl")

    tile_master = None
    tile_figures = None
    macros = {master for master, pins in cells.values() if "_ASAP7_" not in master}
    if macros - set(macro_mw):
        if not arguments.tile_report:
            fail(f"{level} holds {', '.join(sorted(macros - set(macro_mw)))}, so --tile-report is needed")
        tile_report, _, tile_figures = read_power_figures(
            arguments.tile_report, ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"])
        tile_master = tile_report.get("top")
        unknown = macros - set(macro_mw) - {tile_master}
        if unknown:
            fail(f"{arguments.limits} gives no power.macro_mw for {', '.join(sorted(unknown))}")
        tile_parts = [0, tile_figures["internal_power_mw"], tile_figures["switching_power_mw"],
                      tile_figures["leakage_power_mw"], 0.0]
        if abs(sum(tile_parts) - tile_figures["power_mw"]) > 1e-3 * tile_figures["power_mw"]:
            fail(f"{arguments.tile_report}: internal, switching and leakage do not add up to power_mw")

    # NETS
    drivers = {}
    sinks = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                sinks[net].append((name, pin))
    # A macro's pin drives its net when no cell and no input port does.
    for name, (master, pins) in cells.items():
        if "_ASAP7_" in master:
            continue
        for pin, net in pins.items():
            if net not in drivers and ports.get(net) != "input":
                drivers[net] = name
                sinks[net].remove((name, pin))

    def kind(master):
        if "_ASAP7_" not in master:
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if SEQUENTIAL_CELLS.match(master):
            return "register"
        if BUFFER_CELLS.match(master):
            return "buffer"
        return "logic"

    # CLOCK NETS
    # From the clock ports through buffers, inverters and the gates' GCLK.
    clock_cells = set()
    pending = [port for port in clock_ports if port in ports]
    clock_nets = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in sinks.get(net, []):
            master, pins = cells[name]
            if kind(master) == "buffer":
                clock_cells.add(name)
                outputs = [pins[output] for output in pins if output in OUTPUT_PINS]
            elif kind(master) == "gate" and pin == "CLK":
                outputs = [pins["GCLK"]] if "GCLK" in pins else []
            else:
                continue
            for output in outputs:
                if output not in clock_nets:
                    clock_nets.add(output)
                    pending.append(output)

    # UNITS OF NAMED CELLS
    # Flat names keep the instance path with dots. Generate blocks are named g_*
    # in the RTL, so a unit under one is the module instance below it. A module
    # instance that holds nothing but a clock gate is the level's own logic.
    scope_cells = Counter()
    scope_gates = Counter()
    for name, (master, pins) in cells.items():
        parts = name.split(".")
        for depth in range(1, len(parts)):
            scope = ".".join(parts[:depth])
            scope_cells[scope] += 1
            scope_gates[scope] += kind(master) == "gate"
    level_unit = f"{level} level"

    def named_unit(name, master):
        parts = name.split(".")
        if kind(master) == "macro":
            return parts[0]
        if len(parts) == 1:
            return level_unit if kind(master) in ("register", "gate") else None
        scope = parts[0]
        if re.fullmatch(r"g_\w+\[\d+\]", scope):
            if len(parts) < 3 or parts[0] + "." + parts[1] not in scope_cells:
                return level_unit
            scope = parts[0] + "." + parts[1]
        if scope_cells[scope] == scope_gates[scope]:
            return level_unit
        return scope

    units = {}
    for name, (master, pins) in cells.items():
        unit = named_unit(name, master)
        if unit is None and name in clock_cells:
            unit = CLOCK_TREE
        if unit is not None:
            units[name] = unit

    # UNITS OF UNNAMED CELLS
    # A cell without a path takes the unit that most of the named cells reached
    # forward through unnamed cells belong to. Macro pins end the search, since
    # the wires to a tile or SRAM belong to the logic that drives them. Where the
    # search forward finds nothing (output ports, macro inputs), it goes back to
    # the drivers in the same way. Cells between a port and a macro alone (scan
    # chain ends) take the macro's unit.
    def search(start, forward, through_macros, decided):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in decided and not expanded:
                continue
            master, pins = cells[name]
            if forward:
                neighbours = [sink for pin, net in pins.items() if pin in OUTPUT_PINS
                              for sink, sink_pin in sinks.get(net, [])]
            else:
                neighbours = [drivers[net] for pin, net in pins.items()
                              if pin not in OUTPUT_PINS and net in drivers and net not in clock_nets]
            open_neighbours = [other for other in neighbours if other not in units and other not in decided]
            if not expanded and open_neighbours:
                decided[name] = None
                stack.append((name, True))
                stack.extend((other, False) for other in open_neighbours)
                continue
            votes = Counter()
            for other in neighbours:
                if other in units:
                    if units[other] != CLOCK_TREE and (kind(cells[other][0]) != "macro" or through_macros):
                        votes[units[other]] += 1
                elif decided.get(other):
                    votes[decided[other]] += 1
            decided[name] = min(votes, key=lambda unit: (-votes[unit], natural(unit))) if votes else None
        return decided[start]

    unnamed = sorted((name for name in cells if name not in units), key=natural)
    for forward, through_macros in [(True, False), (False, False), (True, True), (False, True)]:
        found = {}
        for name in unnamed:
            if name not in units:
                found[name] = search(name, forward, through_macros, found)
        units.update({name: unit for name, unit in found.items() if unit})
    left = [name for name in cells if name not in units]
    if left:
        fail(f"{len(left)} cells reach no named cell either way, first {left[0]}")

    # CLASSES
    def cell_class(name, master):
        if kind(master) == "macro":
            return "tiles" if master == tile_master else "SRAM, Liberty"
        if kind(master) == "gate":
            return "clock gates"
        if name in clock_cells:
            return CLOCK_TREE
        if kind(master) == "register":
            return "registers"
        if "." not in name:
            for pattern, added_class in ADDED_CELLS:
                if pattern.fullmatch(name):
                    return added_class
        return "combinational logic"

    # POWER BY UNIT AND CLASS
    # Columns: cells, internal, switching, leakage, fixed figure (mW).
    def empty():
        return [0, 0.0, 0.0, 0.0, 0.0]

    by_unit = defaultdict(empty)
    by_class = defaultdict(empty)
    rowless = []
    for name, (master, pins) in cells.items():
        if name not in rows:
            rowless.append(name)
            continue
        if rows[name][0] != master:
            fail(f"instances.tsv gives {name} the cell {rows[name][0]}, the netlist {master}")
        parts = [1, *rows[name][1:], 0.0]
        for table, key in ((by_unit, units[name]), (by_class, cell_class(name, master))):
            table[key] = [total + part for total, part in zip(table[key], parts)]
        if master == tile_master:
            by_unit[units[name]] = [total + part for total, part in zip(by_unit[units[name]], tile_parts)]
            by_class["tiles"] = [total + part for total, part in zip(by_class["tiles"], tile_parts)]
        elif kind(master) == "macro":
            by_unit[units[name]][4] += macro_mw[master]
            by_class["SRAM, fixed figure"][0] += 1
            by_class["SRAM, fixed figure"][4] += macro_mw[master]

    # EMPTY UNITS AND CLASSES
    # A unit counts as empty when none of the cells named under it has a row,
    # whatever unnamed cells it has taken by connectivity.
    named_cells = Counter(named_unit(name, master) for name, (master, pins) in cells.items())
    named_rows = Counter(named_unit(name, master) for name, (master, pins) in cells.items() if name in rows)
    for unit in sorted(set(units.values()), key=natural):
        if unit != CLOCK_TREE and named_rows[unit] == 0:
            fail(f"unit {unit} is empty: none of its {named_cells[unit]} named cells has a row in instances.tsv")
        if by_unit[unit][0] == 0 or sum(by_unit[unit][1:]) <= 0.0:
            fail(f"unit {unit} has no power")
    class_cells = Counter(cell_class(name, master) for name, (master, pins) in cells.items())
    for power_class in CORE_CLASSES + sorted(class_cells):
        if by_class[power_class][0] == 0 or sum(by_class[power_class][1:]) <= 0.0:
            fail(f"class '{power_class}' is empty: {class_cells[power_class]} netlist cells, "
                 f"{by_class[power_class][0]} with a row, {sum(by_class[power_class][1:]):.6f} mW")
    if rowless:
        fail(f"{len(rowless)} netlist cells have no row in instances.tsv, first {rowless[0]}")
    extra = [name for name, row in rows.items() if name not in cells and not row[0].startswith(PHYSICAL_CELLS)]
    if extra:
        fail(f"instances.tsv names {len(extra)} instances that the netlist lacks, first {extra[0]}")

    # TOTAL AGAINST THE SIGN-OFF
    total_mw = sum(sum(parts[1:]) for parts in by_unit.values())
    signoff_mw = figures["power_mw"]
    miss_pct = 100.0 * (total_mw - signoff_mw) / signoff_mw
    if abs(miss_pct) > 1.0:
        fail(f"the parts add up to {total_mw:.3f} mW, the sign-off's power_mw is {signoff_mw:.3f} mW "
             f"({miss_pct:+.2f}%)")
    if tile_figures:
        for note in notes:
            match = re.search(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
            if match and abs(float(match.group(2)) - tile_figures["power_mw"]) > 0.0015:
                fail(f"the sign-off counts {match.group(1)} with {match.group(2)} mW, "
                     f"{arguments.tile_report} gives {tile_figures['power_mw']:.3f} mW")

    # ACTIVITY AGAINST THE NETLIST
    # Every activity entry must name a port or a pin of a netlist cell, connected
    # or not (a spare carry output has an entry too). At least 95% of the
    # connected cell pins must have an entry, the floor of the sign-off's own
    # annotation check.
    strangers = []
    for key in activity:
        if key in ports:
            continue
        name, _, pin = key.rpartition(".")
        if name not in cells:
            strangers.append(key)
    if strangers:
        fail(f"the activity names {len(strangers)} ports or instance pins that the netlist lacks, "
             f"first {strangers[0]}, so it belongs to another netlist")
    pins_total = sum(len(pins) for master, pins in cells.values())
    pins_annotated = sum(f"{name}.{pin}" in activity for name, (master, pins) in cells.items() for pin in pins)
    if pins_annotated < MIN_ANNOTATED * pins_total:
        fail(f"only {pins_annotated} of {pins_total} netlist pins have activity")

    # GATE-OPEN SHARES
    shares = defaultdict(list)
    patterns = defaultdict(list)
    for name, (master, pins) in cells.items():
        if kind(master) != "gate":
            continue
        clock = activity.get(f"{name}.CLK")
        gated = activity.get(f"{name}.GCLK")
        if not clock or not gated or clock[0] <= 0.0:
            fail(f"no clock activity on the gate {name}")
        share = gated[0] / clock[0]
        shares[re.sub(r"\[\d+\]", "[*]", units[name])].append(share)
        patterns[re.sub(r"\[\d+\]", "[*]", name)].append(share)

    # BROADCAST PER ISSUED BLOCK
    cycles = figures["workload_ns"] / period_ns
    broadcast = []
    if tile_master:
        for name in sorted((name for name, (master, pins) in cells.items() if master == tile_master), key=natural):
            pins = cells[name][1]
            acts = [pin for pin in pins if pin.startswith("iss_act[")]
            valids = [pin for pin in pins if pin.startswith("iss_valid[")]
            if not acts or not valids:
                fail(f"{name} has no iss_act or iss_valid pins")
            missing = [pin for pin in acts + valids if f"{name}.{pin}" not in activity]
            if missing:
                fail(f"no activity on {name}.{missing[0]}")
            toggles = sum(activity[f"{name}.{pin}"][0] for pin in acts) * figures["workload_ns"] * 1e-9
            duties = [activity[f"{name}.{pin}"][1] for pin in valids]
            blocks = sum(duties) * cycles
            if blocks <= 0.0:
                fail(f"{name} issued no block")
            broadcast.append((name, toggles, blocks, duties))

    # REPORT
    lines = []
    lines.append(f"{level}: {len(cells)} cells, {pins_annotated} of {pins_total} pins with activity, "
                 f"workload {figures['workload_ns']:.1f} ns = {cycles:.0f} cycles of {period_ns} ns")

    def table(title, keys, data):
        lines.append("")
        lines.append(f"{title:<34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} "
                     f"{'fixed':>8} {'total':>9} {'share':>7}")
        for key in keys:
            count, internal, switching, leakage, fixed = data[key]
            total = internal + switching + leakage + fixed
            lines.append(f"{key:<34} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} "
                         f"{fixed:>8.3f} {total:>9.3f} {100 * total / total_mw:>6.2f}%")
        sums = [sum(data[key][index] for key in keys) for index in range(5)]
        lines.append(f"{'total (mW)':<34} {sums[0]:>7} {sums[1]:>9.3f} {sums[2]:>9.3f} {sums[3]:>8.3f} "
                     f"{sums[4]:>8.3f} {sum(sums[1:]):>9.3f} {100 * sum(sums[1:]) / total_mw:>6.2f}%")
        return sums

    unit_keys = sorted((unit for unit in by_unit if unit not in (CLOCK_TREE, level_unit)), key=natural)
    unit_keys += [unit for unit in (level_unit, CLOCK_TREE) if unit in by_unit]
    sums = table("unit", unit_keys, by_unit)
    class_keys = [power_class for power_class in CLASS_ORDER if power_class in by_class]
    table("class", class_keys, by_class)
    lines.append(f"sign-off power_mw {signoff_mw:.3f} mW, parts {total_mw:.3f} mW ({miss_pct:+.3f}%)")

    lines.append("")
    lines.append(f"{'gates by unit':<44} {'gates':>6} {'mean':>7} {'min':>7} {'max':>7}")
    for key in sorted(shares, key=natural):
        mean, low, high = summary(shares[key])
        lines.append(f"{key:<44} {len(shares[key]):>6} {mean:>7.3f} {low:>7.3f} {high:>7.3f}")
    lines.append(f"{'gates by name':<44} {'gates':>6} {'mean':>7} {'min':>7} {'max':>7}")
    for key in sorted(patterns, key=natural):
        mean, low, high = summary(patterns[key])
        lines.append(f"{key:<44} {len(patterns[key]):>6} {mean:>7.3f} {low:>7.3f} {high:>7.3f}")

    if broadcast:
        lines.append("")
        lines.append(f"{'tile':<10} {'iss_act toggles':>16} {'blocks':>9} {'toggles/block':>14} {'slot share':>11}")
        for name, toggles, blocks, duties in broadcast:
            lines.append(f"{name:<10} {toggles:>16.0f} {blocks:>9.0f} {toggles / blocks:>14.2f} "
                         f"{sum(duties) / len(duties):>11.3f}")
        all_toggles = sum(entry[1] for entry in broadcast)
        all_blocks = sum(entry[2] for entry in broadcast)
        all_duties = [duty for entry in broadcast for duty in entry[3]]
        lines.append(f"{'all':<10} {all_toggles:>16.0f} {all_blocks:>9.0f} {all_toggles / all_blocks:>14.2f} "
                     f"{sum(all_duties) / len(all_duties):>11.3f}")

    # FIGURES
    lines.append("")
    figure_values = [("power_mw", total_mw), ("signoff_power_mw", signoff_mw), ("miss_pct", miss_pct),
                     ("internal_mw", sums[1]), ("switching_mw", sums[2]), ("leakage_mw", sums[3]),
                     ("fixed_mw", sums[4])]
    for power_class in class_keys:
        figure_name = re.sub(r"\W+", "_", power_class).strip("_").lower() + "_mw"
        figure_values.append((figure_name, sum(by_class[power_class][1:])))
    figure_values.append(("register_internal_mw", by_class["registers"][1]))
    figure_values.append(("register_switching_mw", by_class["registers"][2]))
    for key in sorted(shares, key=natural):
        figure_values.append((f"gate_open_share {key}", summary(shares[key])[0]))
    if broadcast:
        figure_values.append(("broadcast_toggles_per_block", all_toggles / all_blocks))
        figure_values.append(("lane_slot_share", sum(all_duties) / len(all_duties)))
    for name, value in figure_values:
        lines.append(f"figure: {name} {value:.4f}")

    output = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as stream:
        stream.write(output)
    print(output, end="")


if __name__ == "__main__":
    main()
