#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "drn_data", "scan_out"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
LINK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
TILE_CHAINS = 2
TOP_TILES = 8
TOP_CLOCK_CHAINS = {"clk": [16, 17], "pclk": [18]}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # port name -> (direction, [bit names, most significant first])
        self.widths = {}          # declared bus -> [bit names, most significant first]
        self.instances = []       # (cell, name, {pin: [nets, most significant first]})
        self.aliases = {}         # net -> net, from assign statements

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(name, first, second):
    step = -1 if first >= second else 1
    return [f"{name}[{index}]" for index in range(first, second + step, step)]


def parse_expression(tokens, position, module):
    """One connection expression: a net, a bit, a part select, a constant or a concatenation."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            nets.extend(part)
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    name = strip_name(token)
    position += 1
    if tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            second = int(tokens[position + 3])
            return bits_of(name, first, second), position + 5
        return [f"{name}[{first}]"], position + 3
    if name in module.widths:
        return list(module.widths[name]), position
    return [name], position


def parse_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(strip_name(tokens[position + 1]))
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise NetlistError(f"{path}: text outside a module near token {position}: {token}")
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            bus = None
            if statement and statement[0] == "[":
                bus = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in (strip_name(word) for word in statement if word != ","):
                bits = bits_of(name, *bus) if bus else [name]
                if bus:
                    module.widths[name] = bits
                if token != "wire":
                    module.ports[name] = (token, bits)
            position = end + 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            if tokens[position] != "=":
                raise NetlistError(f"{path}: unparsed assign near token {position}")
            right, position = parse_expression(tokens, position + 1, module)
            if tokens[position] != ";" or len(left) != len(right):
                raise NetlistError(f"{path}: unparsed assign near token {position}")
            for target, source in zip(left, right):
                if target != source:
                    module.aliases[target] = source
            position += 1
        else:
            cell = strip_name(token)
            name = strip_name(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise NetlistError(f"{path}: unparsed statement at {cell} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError(f"{path}: unparsed connection in {name}")
                pin = strip_name(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise NetlistError(f"{path}: unparsed connection {pin} in {name}")
                nets, position = parse_expression(tokens, position + 3, module)
                if tokens[position] != ")":
                    raise NetlistError(f"{path}: unparsed connection {pin} in {name}")
                pins[pin] = nets
                position += 1
            if tokens[position + 1] != ";":
                raise NetlistError(f"{path}: unparsed statement after {name}")
            module.instances.append((cell, name, pins))
            position += 2
    return modules


# CONNECTIVITY
class Graph:
    """Loads and drivers of every net of one module, with the assigns resolved."""

    def __init__(self, module, block_ports):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                self.ports.setdefault(module.find(bit), []).append((direction, bit))
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    net = module.find(net)
                    bus = cell in block_ports and len(block_ports[cell].get(pin, ("", []))[1]) > 1
                    pin_bit = f"{pin}[{len(nets) - 1 - index}]" if bus else pin
                    if pin in OUTPUT_PINS:
                        self.drivers.setdefault(net, []).append((cell, name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((cell, name, pin_bit))
        self.pins = {name: (cell, pins) for cell, name, pins in module.instances}

    def net(self, instance, pin):
        cell, pins = self.pins[instance]
        return self.module.find(pins[pin][0]) if pin in pins and pins[pin] else None

    def bit_net(self, instance, pin, bit):
        cell, pins = self.pins[instance]
        nets = pins.get(pin, [])
        if len(nets) <= bit:
            return None
        return self.module.find(nets[len(nets) - 1 - bit])

    def follow(self, net, is_end):
        """Endpoints reached from a net through buffers and inverters, with their inversion."""
        reached = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, parity = queue.pop()
            for direction, bit in self.ports.get(current, []):
                if direction == "output":
                    reached.append((("port", bit), parity))
            for cell, name, pin in self.loads.get(current, []):
                if LINK_CELL.match(cell) and pin == "A":
                    after = self.net(name, "Y")
                    if after is not None and after not in seen:
                        seen.add(after)
                        queue.append((after, parity ^ ("INV" in cell)))
                elif is_end(cell, name, pin):
                    reached.append(((cell, name, pin), parity))
        return reached

    def clock_source(self, instance):
        """The port behind a cell's clock pin, through clock gates, buffers and inverters."""
        net = self.net(instance, "CLK")
        for _ in range(32):
            if net is None:
                return ""
            for direction, bit in self.ports.get(net, []):
                if direction == "input":
                    return bit
            drivers = self.drivers.get(net, [])
            if not drivers:
                return ""
            cell, name, pin = drivers[0]
            after = self.net(name, "CLK")
            net = after if after is not None else self.net(name, "A")
        return ""


def is_scan_flop(cell):
    return cell.startswith("SDF")


def split_lengths(total, chains):
    return [(index + 1) * total // chains - index * total // chains for index in range(chains)]


def trace_flop_chain(graph, start, end_port):
    """Scan flops from a net to an output port, and the inverters on the links between them."""
    count = 0
    inverters = 0
    net = start
    for _ in range(200000):
        reached = [(place, parity) for place, parity in
                   graph.follow(net, lambda cell, name, pin: is_scan_flop(cell) and pin == "SI")
                   if place[0] != "port" or place[1].startswith("scan_out")]
        if len(reached) != 1:
            places = ", ".join(str(place) for place, _ in reached) or "nothing"
            return count, inverters, f"after {count} flops the chain reaches {places}"
        (place, parity), = reached
        inverters += parity
        if place[0] == "port":
            if place[1] != end_port:
                return count, inverters, f"chain ends on {place[1]}, not {end_port}"
            return count, inverters, ""
        count += 1
        net = graph.net(place[1], "QN")
        if net is None:
            return count, inverters, f"{place[1]} has no QN net"
    return count, inverters, "no end"


# LEVELS
def tile_chains(modules):
    tile = modules["smu_tile"]
    graph = Graph(tile, {})
    flops = [name for cell, name, _ in tile.instances if is_scan_flop(cell)]
    lengths = split_lengths(len(flops), TILE_CHAINS)
    chains = []
    for chain in range(TILE_CHAINS):
        start = tile.find(f"scan_in[{chain}]")
        count, inverters, problem = trace_flop_chain(graph, start, f"scan_out[{chain}]")
        if not problem and count != lengths[chain]:
            problem = f"{count} flops on the chain"
        chains.append({"chain": chain, "flops": lengths[chain], "inverters": inverters, "problem": problem})
    return chains


def top_chains(modules):
    top = modules["smu_top"]
    tile_ports = {"smu_tile": modules["smu_tile"].ports}
    graph = Graph(top, tile_ports)
    tiles = tile_chains(modules)
    chains = []

    # Tile chains, from the port to the tile and back
    for chain in range(2 * TOP_TILES):
        tile, pin = f"u_tile_{chain // 2}", chain % 2
        problem = ""
        inverters = 0
        reached = graph.follow(top.find(f"scan_in[{chain}]"),
                               lambda cell, name, p: cell == "smu_tile" and p.startswith("scan_in"))
        if [place for place, _ in reached] != [("smu_tile", tile, f"scan_in[{pin}]")]:
            problem = f"scan_in[{chain}] reaches {[place for place, _ in reached]}"
        else:
            inverters += reached[0][1]
            reached = [(place, parity) for place, parity in
                       graph.follow(graph.bit_net(tile, "scan_out", pin), lambda *_: False)
                       if place[1].startswith("scan_out")]
            if [place for place, _ in reached] != [("port", f"scan_out[{chain}]")]:
                problem = f"{tile} scan_out[{pin}] reaches {[place for place, _ in reached]}"
            else:
                inverters += reached[0][1]
        inner = tiles[pin]
        chains.append({"chain": chain, "flops": inner["flops"], "inverters": inverters + inner["inverters"],
                       "problem": problem or inner["problem"]})

    # The top's own flops, cut by clock
    by_clock = {clock: 0 for clock in TOP_CLOCK_CHAINS}
    for cell, name, _ in top.instances:
        if is_scan_flop(cell):
            clock = graph.clock_source(name)
            if clock not in by_clock:
                raise NetlistError(f"scan flop {name} is clocked from '{clock}'")
            by_clock[clock] += 1
    for clock, ports in TOP_CLOCK_CHAINS.items():
        for chain, length in zip(ports, split_lengths(by_clock[clock], len(ports))):
            count, inverters, problem = trace_flop_chain(graph, top.find(f"scan_in[{chain}]"), f"scan_out[{chain}]")
            if not problem and count != length:
                problem = f"{count} flops on the chain"
            chains.append({"chain": chain, "flops": length, "inverters": inverters, "problem": problem})
    return chains


# CELL MODELS
def write_models(netlists, kit_dir, skip, output):
    used = set()
    for modules in netlists:
        for module in modules.values():
            used.update(cell for cell, _, _ in module.instances if CELL_SUFFIX.search(cell))
    used -= set(skip)
    sources = sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")) + [Path(kit_dir) / "empty.v"]
    primitives = []
    bodies = {}
    for source in sources:
        text = source.read_text()
        primitives += re.findall(r"^primitive\b.*?^endprimitive", text, flags=re.S | re.M)
        for body in re.findall(r"^module\b.*?^endmodule", text, flags=re.S | re.M):
            name = re.match(r"module\s+(\w+)", body).group(1)
            bodies[CELL_SUFFIX.sub("", name)] = (name, body)
    lines = list(dict((re.match(r"primitive\s+(\w+)", text).group(1), text) for text in primitives).values())
    missing = []
    for cell in sorted(used):
        base = CELL_SUFFIX.sub("", cell)
        if base not in bodies:
            missing.append(cell)
            continue
        name, body = bodies[base]
        lines.append(re.sub(rf"\b{name}\b", cell, body, count=1))
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    Path(output).write_text("`timescale 1ns / 1ps\n\n" + "\n\n".join(lines) + "\n")
    return len(used)


def main():
    parser = argparse.ArgumentParser(description="Chain table and cell models for the scan shift simulation")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--tile", required=True, help="placed netlist of smu_tile")
    parser.add_argument("--top", help="placed netlist of smu_top")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--skip-model", action="append", default=[], help="cell modelled elsewhere")
    parser.add_argument("--models", required=True, help="cell models to write")
    parser.add_argument("--chains", required=True, help="chain table to write, one hex word a chain")
    args = parser.parse_args()

    try:
        netlists = [parse_netlist(args.tile)]
        modules = dict(netlists[0])
        if args.level == "top":
            if not args.top:
                raise NetlistError("the top level needs --top")
            netlists.append(parse_netlist(args.top))
            modules.update(netlists[1])
            chains = top_chains(modules)
        else:
            chains = tile_chains(modules)
        cells = write_models(netlists, args.kit_models, args.skip_model, args.models)
    except (NetlistError, KeyError, ValueError, IndexError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 1

    # Each scan flop gives only QN, so a chain inverts once for every flop and every inverter
    words = []
    for entry in sorted(chains, key=lambda item: item["chain"]):
        inverting = (entry["flops"] + entry["inverters"]) % 2
        words.append(f"{(inverting << 31) | entry['flops']:08x}")
        note = f"  trace: {entry['problem']}" if entry["problem"] else ""
        print(f"chain {entry['chain']:2d}: {entry['flops']:5d} flops, {entry['inverters']} inverters on links, "
              f"{'inverting' if inverting else 'not inverting'}{note}")
    Path(args.chains).write_text("\n".join(words) + "\n")
    print(f"{len(chains)} chains, cell models for {cells} cell types")
    return 0


if __name__ == "__main__":
    sys.exit(main())
