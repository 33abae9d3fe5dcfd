#!/usr/bin/env python3
import argparse
import copy
import re
import sys

# Row snapping moves the tile about 0.1 point off its target at most, and the taps and the
# error of tile_growth take the rest of the point.
UTILIZATION_TOLERANCE = 1.0     # percentage points either side of the target
WHITESPACE_DENSITY = 0.25       # most cell area under a soft blockage
ASPECT_TOLERANCE = 0.1
SCAN_FLOP = re.compile(r"^SDF[HL]x")
ANY_FLOP = re.compile(r"^(SDF[HL]|DFF[HL]Q|DFFASR)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


# READERS

def read_settings(path):
    """Scalar settings of a flow settings file, as strings."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|[^\s;{]+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_cell_sizes(paths):
    """Width and height in microns of every macro of the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    """The statements of one DEF section, each joined onto one line."""
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in box]

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))

        self.components = {}
        for statement in def_statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None
            self.components[words[1]] = (words[2], location)

        self.pins = {}
        for statement in def_statements(text, "PINS"):
            words = statement.split()
            if "+ SPECIAL" in statement:
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if not layer or not place:
                self.pins[words[1]] = None
                continue
            x, y = int(place.group(2)), int(place.group(3))
            box = [int(v) for v in layer.groups()[1:]]
            self.pins[words[1]] = (layer.group(1), (x + box[0]) / self.dbu, (y + box[1]) / self.dbu,
                                   (x + box[2]) / self.dbu, (y + box[3]) / self.dbu)

        self.nets = {}
        for statement in def_statements(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text[text.find("SPECIALNETS"):]))
        self.blockages = []
        self.soft_blockages = []
        section = text[text.find("\nBLOCKAGES"):text.find("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
        for match in re.finditer(r"- PLACEMENT ([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            box = [int(v) / self.dbu for v in match.groups()[1:]]
            if "SOFT" in match.group(1):
                self.soft_blockages.append(box)
            elif "PARTIAL" not in match.group(1):
                self.blockages.append(box)

        self.net_of = {}
        for net, terms in self.nets.items():
            for component, pin in terms:
                self.net_of[(component, pin)] = net


# CHECKS

class Checks:
    def __init__(self):
        self.misses = []
        self.waivers = []
        self.count = 0

    def hold(self, condition, message):
        self.count += 1
        if not condition:
            self.misses.append(message)

    def waive(self, message):
        self.waivers.append(message)


def layer_number(name):
    return int(re.match(r"M(\d+)$", name).group(1))


def check_utilization(checks, design, sizes, target, fixed_core=None):
    core = sum((right - left) * 0.27 for left, _, right in design.rows)
    unknown = sorted({master for master, _ in design.components.values() if master not in sizes})
    checks.hold(not unknown, "no LEF size for %s" % ", ".join(unknown[:5]))
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in design.components.values() if master in sizes)
    percent = 100 * used / core
    if fixed_core is None:
        checks.hold(abs(percent - target) <= UTILIZATION_TOLERANCE,
                    "utilization %.1f%% is off the target %.1f%% by more than %.1f points" % (percent, target, UTILIZATION_TOLERANCE))
        return percent

    # A fixed core must be the one that the settings give, and must not be
    # fuller than the target. A netlist that leaves it emptier is reported as a
    # waiver, since the core is kept for the outline's sake.
    left = min(row[0] for row in design.rows)
    right = max(row[2] for row in design.rows)
    width, height = right - left, 0.27 * len({row[1] for row in design.rows})
    checks.hold(abs(width - fixed_core[0]) < 0.001 and abs(height - fixed_core[1]) < 0.001,
                "core %.3f x %.3f um, the settings fix %.3f x %.3f um" % (width, height, fixed_core[0], fixed_core[1]))
    checks.hold(percent <= target + UTILIZATION_TOLERANCE,
                "utilization %.1f%% is over the target %.1f%% by more than %.1f points" % (percent, target, UTILIZATION_TOLERANCE))
    if percent < target - UTILIZATION_TOLERANCE:
        checks.waive("utilization %.1f%% is under the target %.1f%% by more than %.1f points, in the fixed core"
                     % (percent, target, UTILIZATION_TOLERANCE))
    return percent


def check_aspect(checks, design, target):
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    checks.hold(abs(width / height - target) <= ASPECT_TOLERANCE,
                "die %.2f x %.2f um has aspect %.2f, target %.2f" % (width, height, width / height, target))


def check_keepouts(checks, design, sizes):
    """Every cell lies on the rows, none under a hard placement blockage, and the
    whitespace under each soft blockage stays mostly free."""
    bottom = min(y for _, y, _ in design.rows)
    top = max(y for _, y, _ in design.rows) + 0.27
    left = min(x for x, _, _ in design.rows)
    right = max(x for _, _, x in design.rows)
    outside = []
    blocked = []
    soft_area = [0.0] * len(design.soft_blockages)
    for name, (master, location) in design.components.items():
        if location is None or master not in sizes:
            outside.append(name)
            continue
        x, y = location
        width, height = sizes[master]
        if x < left - 1e-6 or y < bottom - 1e-6 or x + width > right + 1e-6 or y + height > top + 1e-6:
            outside.append(name)
        for x1, y1, x2, y2 in design.blockages:
            if x < x2 and x + width > x1 and y < y2 and y + height > y1:
                blocked.append(name)
        for index, (x1, y1, x2, y2) in enumerate(design.soft_blockages):
            overlap = max(0.0, min(x + width, x2) - max(x, x1)) * max(0.0, min(y + height, y2) - max(y, y1))
            soft_area[index] += overlap
    checks.hold(not outside, "%d cells unplaced or off the rows, such as %s" % (len(outside), outside[:3]))
    checks.hold(not blocked, "%d cells under a placement blockage, such as %s" % (len(blocked), blocked[:3]))
    for (x1, y1, x2, y2), area in zip(design.soft_blockages, soft_area):
        density = area / ((x2 - x1) * (y2 - y1))
        checks.hold(density <= WHITESPACE_DENSITY, "whitespace %.2f to %.2f um is %.0f%% full" % (y1, y2, 100 * density))


def check_pin_edge(checks, design, edge, layer):
    """Every signal pin touches the given edge of the die, on the given layer."""
    misplaced = []
    for name, shape in design.pins.items():
        if shape is None:
            misplaced.append(name + " (unplaced)")
            continue
        pin_layer, x1, y1, x2, y2 = shape
        touches = {"north": abs(y2 - design.die[3]) < 1e-3, "south": abs(y1 - design.die[1]) < 1e-3,
                   "west": abs(x1 - design.die[0]) < 1e-3, "east": abs(x2 - design.die[2]) < 1e-3}[edge]
        if not touches or pin_layer != layer:
            misplaced.append("%s (%s at %.2f, %.2f)" % (name, pin_layer, (x1 + x2) / 2, (y1 + y2) / 2))
    checks.hold(not misplaced, "%d pins off the %s edge or off %s, such as %s" % (len(misplaced), edge, layer, misplaced[:3]))


def check_pin_order(checks, design, groups):
    """The pin groups follow each other along the edge in the given order."""
    spans = []
    for label, names in groups:
        xs = [(design.pins[name][1] + design.pins[name][3]) / 2 for name in names if design.pins.get(name)]
        checks.hold(len(xs) == len(names), "pins of group %s missing or unplaced" % label)
        if xs:
            spans.append((label, min(xs), max(xs)))
    for (first, _, first_end), (second, second_start, _) in zip(spans, spans[1:]):
        checks.hold(first_end < second_start, "pins of %s run into those of %s" % (first, second))


def bus(name, high, low=0):
    return ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]


def check_layers(checks, design, settings, top_layer):
    used = set(design.special_layers)
    used.update(shape[0] for shape in design.pins.values() if shape)
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        used.update((low, high))
    over = sorted(layer for layer in used if layer_number(layer) > layer_number(top_layer))
    checks.hold(not over, "layers above %s in use or allowed: %s" % (top_layer, ", ".join(over)))


def trace_next(design, net, masters):
    """The scan inputs and ports that a net reaches, through buffers."""
    found = []
    seen = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        for component, pin in design.nets.get(current, []):
            if component == "PIN":
                found.append(("PIN", pin))
                continue
            master = masters.get(component, "")
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append((component, "SI"))
            elif pin == "A" and PASS_THROUGH.match(master):
                output = design.net_of.get((component, "Y"))
                if output:
                    todo.append(output)
    return found


def check_scan(checks, design, chains, allowed_off):
    """Each chain runs from scan_in[c] to scan_out[c] through scan flops, and every
    flop but the allowed ones is a scan flop on exactly one chain."""
    masters = {name: master for name, (master, _) in design.components.items()}
    flops = {name for name, master in masters.items() if ANY_FLOP.match(master)}
    plain = sorted(name for name in flops if not SCAN_FLOP.match(masters[name]) and not re.search(allowed_off, name))
    checks.hold(not plain, "%d flops without scan, such as %s" % (len(plain), plain[:3]))

    stitched = {}
    for chain in range(chains):
        start = design.net_of.get(("PIN", "scan_in[%d]" % chain))
        checks.hold(start is not None, "scan_in[%d] drives nothing" % chain)
        if start is None:
            continue
        current, length, end = start, 0, None
        while current is not None:
            targets = [target for target in trace_next(design, current, masters) if target != ("PIN", "scan_in[%d]" % chain)]
            inputs = [component for component, pin in targets if pin == "SI"]
            ports = [pin for component, pin in targets if component == "PIN" and pin.startswith("scan_out")]
            if len(inputs) == 1 and not ports:
                flop = inputs[0]
                if flop in stitched:
                    checks.hold(False, "chain %d loops back through %s" % (chain, flop))
                    break
                stitched[flop] = chain
                length += 1
                current = design.net_of.get((flop, "QN"))
            else:
                end = ports[0] if len(ports) == 1 and not inputs else None
                checks.hold(end == "scan_out[%d]" % chain,
                            "chain %d ends after %d flops at %s" % (chain, length, targets or "nothing"))
                break
        print("scan chain %d: %d flops" % (chain, length))
    extra = [pin for pin in design.pins if re.fullmatch(r"scan_in\[\d+\]", pin) and int(pin[8:-1]) >= chains]
    checks.hold(not extra, "more scan inputs than the %d chains: %s" % (chains, extra))
    missing = sorted(name for name in flops if SCAN_FLOP.match(masters[name]) and name not in stitched)
    checks.hold(not missing, "%d scan flops on no chain, such as %s" % (len(missing), missing[:3]))


# LEVELS

def check_tile(arguments):
    settings = read_settings(arguments.settings)
    sizes = read_cell_sizes(arguments.lef)
    design = Design(arguments.def_file)
    checks = Checks()

    fixed_core = None
    if "tile_core_size" in settings:
        fixed_core = [float(size) for size in settings["tile_core_size"].strip("{}").split()]
    utilization = check_utilization(checks, design, sizes, 100 * float(settings["tile_utilization"]), fixed_core)
    check_aspect(checks, design, float(settings["tile_aspect"]))
    check_keepouts(checks, design, sizes)
    checks.hold(len(design.soft_blockages) == (1 if float(settings["band_gap"]) > 0 else 0),
                "%d whitespace strips, the settings ask for one below the weight band" % len(design.soft_blockages))
    check_pin_edge(checks, design, "north", settings["tile_pin_layer"])
    lanes = len([name for name in design.pins if name.startswith("iss_valid[")])
    groups = []
    for lane in range(lanes):
        groups.append(("lane %d" % lane, ["iss_valid[%d]" % lane, "iss_bank[%d]" % lane]
                       + bus("iss_row", 4 * lane + 3, 4 * lane) + bus("iss_blk", 3 * lane + 2, 3 * lane)
                       + bus("iss_act", 32 * lane + 31, 32 * lane)))
    groups.append(("weight load", ["wld_valid", "wld_bank"] + bus("wld_pair", 3) + bus("wld_data", 31)))
    groups.append(("drain", ["drn_valid"] + bus("drn_row", 3) + bus("drn_data", 63)))
    groups.append(("clock, reset and scan", ["clk", "rst_n", "scan_en", "test_mode"] + bus("scan_in", 1) + bus("scan_out", 1)))
    check_pin_order(checks, design, groups)
    check_layers(checks, design, settings, "M6")
    check_scan(checks, design, int(settings["scan_chains"]), r"^$")

    print("tile: die %.2f x %.2f um, utilization %.1f%%, %d pins" % (
        design.die[2] - design.die[0], design.die[3] - design.die[1], utilization, len(design.pins)))
    return checks


# TOP

UPRIGHT = {"N", "S", "FN", "FS"}            # R0, R180, MY, MX
TILE_ROWS = {"south": "N", "north": "FS"}
PIN_SIDES = [
    ("streams, command, clock, reset and test", r"(act_|wgt_|cmd_|scan_)|(clk|rst_n|test_mode)$", "south"),
    ("results", r"res_", "north"),
    ("APB", r"(paddr|pwdata|prdata)\[|(pclk|presetn|psel|penable|pwrite|pready|pslverr)$", "west"),
]
INVERTER = re.compile(r"^(CK)?INV")


def read_orientations(path):
    orientations = {}
    for statement in def_statements(open(path).read(), "COMPONENTS"):
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) (\S+)", statement)
        if place:
            orientations[statement.split()[1]] = place.group(2)
    return orientations


def check_macros(checks, design, sizes, orientations, channel_limit):
    """Macros stand upright, tiles sit in two rows with narrow channels, and every
    SRAM turns its pin edge toward the die's centre line."""
    macros = {name: master for name, (master, _) in design.components.items()
              if master == "smu_tile" or master.startswith("fakeram")}
    turned = sorted("%s %s" % (name, orientations.get(name)) for name in macros if orientations.get(name) not in UPRIGHT)
    checks.hold(not turned, "%d macros turned off upright, such as %s" % (len(turned), turned[:3]))

    tiles = sorted((name for name, master in macros.items() if master == "smu_tile"), key=lambda name: int(name.split("_")[-1]))
    checks.hold(len(tiles) == 8, "%d tiles instead of 8" % len(tiles))
    centre_y = (design.die[1] + design.die[3]) / 2
    for row, wanted in TILE_ROWS.items():
        members = tiles[:4] if row == "south" else tiles[4:]
        for name in members:
            _, (x, y) = design.components[name]
            height = sizes["smu_tile"][1]
            in_row = y + height <= centre_y if row == "south" else y >= centre_y
            checks.hold(in_row and orientations.get(name) == wanted,
                        "%s is %s at y %.2f, not %s in the %s row" % (name, orientations.get(name), y, wanted, row))
        xs = sorted(design.components[name][1][0] for name in members)
        width = sizes["smu_tile"][0]
        for left, right in zip(xs, xs[1:]):
            channel = right - left - width
            checks.hold(0 <= channel <= channel_limit,
                        "%s row channel of %.2f um at x %.2f, limit %.1f um" % (row, channel, left + width, channel_limit))

    centre_x = (design.die[0] + design.die[2]) / 2
    for name, master in macros.items():
        if master == "smu_tile":
            continue
        x = design.components[name][1][0]
        pins_east = orientations.get(name) in {"FN", "S"}
        west_of_centre = x + sizes[master][0] / 2 < centre_x
        checks.hold(pins_east == west_of_centre, "%s (%s) turns its pins away from the centre" % (name, orientations.get(name)))


def check_pin_sides(checks, design):
    edges = {"north": lambda s: abs(s[4] - design.die[3]) < 1e-3, "south": lambda s: abs(s[2] - design.die[1]) < 1e-3,
             "west": lambda s: abs(s[1] - design.die[0]) < 1e-3, "east": lambda s: abs(s[3] - design.die[2]) < 1e-3}
    placed = set()
    for label, pattern, edge in PIN_SIDES:
        names = [name for name in design.pins if re.match(pattern, name)]
        placed.update(names)
        wrong = ["%s (%s)" % (name, "unplaced" if design.pins[name] is None else "%.2f, %.2f" % (
                 (design.pins[name][1] + design.pins[name][3]) / 2, (design.pins[name][2] + design.pins[name][4]) / 2))
                 for name in names if design.pins[name] is None or not edges[edge](design.pins[name])]
        checks.hold(names and not wrong, "%s: %d of %d pins off the %s edge, such as %s" % (label, len(wrong), len(names), edge, wrong[:3]))
    other = sorted(set(design.pins) - placed)
    checks.hold(not other, "pins of no interface: %s" % other[:5])


def trace_chain_net(design, net, masters):
    """The pins that a net reaches through buffers and inverters, each with 1 where
    an odd number of inverters lies on the way."""
    found = []
    seen = set()
    todo = [(net, 0)]
    while todo:
        current, inversions = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        for component, pin in design.nets.get(current, []):
            master = masters.get(component, "")
            if pin == "A" and (PASS_THROUGH.match(master) or INVERTER.match(master)):
                output = design.net_of.get((component, "Y"))
                if output:
                    todo.append((output, inversions ^ (1 if INVERTER.match(master) else 0)))
            else:
                found.append((component, pin, inversions))
    return found


def clock_root(design, masters, component):
    """The port that clocks a flop, traced back through clock gates and buffers."""
    net = design.net_of.get((component, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        terms = design.nets.get(net, [])
        ports = [pin for name, pin in terms if name == "PIN"]
        if ports:
            return ports[0]
        drivers = [(name, pin) for name, pin in terms if pin in ("GCLK", "Y")]
        if not drivers:
            return None
        name, pin = drivers[0]
        net = design.net_of.get((name, "CLK" if pin == "GCLK" else "A"))
    return None


def check_top_scan(checks, design, settings):
    """Tile chains pass straight through their tile, the top's own flops form the
    remaining chains, and every flop but those of the reset synchronizers is on one."""
    masters = {name: master for name, (master, _) in design.components.items()}
    flops = {name for name, master in masters.items() if ANY_FLOP.match(master)}
    plain = sorted(name for name in flops if not SCAN_FLOP.match(masters[name]) and not name.startswith("u_rst_sync_"))
    checks.hold(not plain, "%d flops without scan, such as %s" % (len(plain), plain[:3]))
    checks.hold(len(flops) - len([name for name in flops if SCAN_FLOP.match(masters[name])]) <= 4,
                "more than the four reset synchronizer flops stay off the chains")

    tile_chains = int(settings["tile_chains"])
    pclk_chain = int(settings["pclk_chain"])
    chains = pclk_chain + 1
    stitched = {}
    lengths = {}
    for chain in range(chains):
        start = design.net_of.get(("PIN", "scan_in[%d]" % chain))
        end_pin = "scan_out[%d]" % chain
        if start is None:
            checks.hold(False, "scan_in[%d] drives nothing" % chain)
            continue
        if chain < tile_chains:
            tile, pin = "u_tile_%d" % (chain // 2), chain % 2
            reached = trace_chain_net(design, start, masters)
            checks.hold((tile, "scan_in[%d]" % pin, 0) in reached, "scan_in[%d] does not reach %s scan_in[%d]" % (chain, tile, pin))
            out = design.net_of.get((tile, "scan_out[%d]" % pin))
            reached = trace_chain_net(design, out, masters) if out else []
            checks.hold(("PIN", end_pin, 0) in reached, "%s scan_out[%d] does not reach %s" % (tile, pin, end_pin))
            continue
        current, length = start, 0
        while True:
            targets = [target for target in trace_chain_net(design, current, masters) if target[:2] != ("PIN", "scan_in[%d]" % chain)]
            inputs = [component for component, pin, _ in targets if pin == "SI" and SCAN_FLOP.match(masters.get(component, ""))]
            ports = [pin for component, pin, _ in targets if component == "PIN" and pin.startswith("scan_out")]
            if len(inputs) == 1 and not ports and inputs[0] not in stitched:
                stitched[inputs[0]] = chain
                length += 1
                current = design.net_of.get((inputs[0], "QN"))
                if current is None:
                    checks.hold(False, "chain %d stops at %s" % (chain, inputs[0]))
                    break
                continue
            checks.hold(ports == [end_pin] and not inputs, "chain %d ends after %d flops at %s" % (chain, length, targets[:3] or "nothing"))
            break
        lengths[chain] = length
        print("scan chain %d: %d flops" % (chain, length))
    missing = sorted(name for name in flops if SCAN_FLOP.match(masters[name]) and name not in stitched)
    checks.hold(not missing, "%d scan flops on no chain, such as %s" % (len(missing), missing[:3]))
    crossed = sorted("%s (%s on chain %d)" % (name, clock_root(design, masters, name), chain) for name, chain in stitched.items()
                     if clock_root(design, masters, name) != ("pclk" if chain == pclk_chain else "clk"))
    checks.hold(not crossed, "%d flops on the chain of another clock, such as %s" % (len(crossed), crossed[:3]))
    clk_chains = [lengths.get(chain, 0) for chain in range(tile_chains, chains - 1)]
    checks.hold(clk_chains and min(clk_chains) >= 0.9 * max(clk_chains), "clk chains of uneven length: %s" % clk_chains)


def check_top(arguments):
    settings = read_settings(arguments.settings)
    sizes = read_cell_sizes(arguments.lef)
    design = Design(arguments.def_file)
    orientations = read_orientations(arguments.def_file)
    checks = Checks()

    check_macros(checks, design, sizes, orientations, float(settings["channel_limit"]))
    cells = copy.copy(design)
    cells.components = {name: entry for name, entry in design.components.items()
                        if entry[0] != "smu_tile" and not entry[0].startswith("fakeram")}
    check_keepouts(checks, cells, sizes)
    check_pin_sides(checks, design)
    check_layers(checks, design, settings, "M9")
    signal_top = max(layer_number(settings[key].split("-")[1]) for key in ("signal_layers", "clock_layers"))
    pin_top = max(layer_number(shape[0]) for shape in design.pins.values() if shape)
    checks.hold(max(signal_top, pin_top) <= 7, "signal routing or pins above M7")
    checks.hold({"M8", "M9"} <= design.special_layers, "no supply straps on M8 and M9")
    check_top_scan(checks, design, settings)

    print("top: die %.2f x %.2f um, %d pins" % (design.die[2] - design.die[0], design.die[3] - design.die[1], len(design.pins)))
    return checks


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    try:
        checks = {"tile": check_tile, "top": check_top}[arguments.level](arguments)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, ZeroDivisionError) as error:
        print("check_layout: cannot check %s: %s" % (arguments.level, error))
        return 1
    for miss in checks.misses:
        print("MISS " + miss)
    for waiver in checks.waivers:
        print("WAIVED " + waiver)
    print("%d passed, %d failed, %d waived" % (checks.count - len(checks.misses), len(checks.misses), len(checks.waivers)))
    return 1 if checks.misses else 0


if __name__ == "__main__":
    sys.exit(main())
