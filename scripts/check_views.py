#!/usr/bin/env python3
import argparse
import csv
import gzip
import re
import sys


class ViewError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def add_pin(pins, name, direction, path):
    if name in pins:
        raise ViewError(f"{path}: pin {name} is declared twice")
    pins[name] = direction


# LEF
def read_lef(path, top):
    signals = {}
    supplies = {}
    size = None
    macro = None
    pin = None
    direction = None
    use = "SIGNAL"
    with open_text(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif pin is None and words[0] == "SIZE":
                if len(words) < 5 or words[2] != "BY":
                    raise ViewError(f"{path}:{number}: unparsed SIZE")
                size = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin is not None and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin is not None and words[0] == "USE":
                use = words[1]
            elif pin is not None and words[:2] == ["END", pin]:
                if direction not in ("input", "output", "inout"):
                    raise ViewError(f"{path}: pin {pin} has no direction")
                add_pin(supplies if use in ("POWER", "GROUND") else signals, pin, direction, path)
                pin = None
            elif pin is None and words[:2] == ["END", top]:
                break
    if size is None:
        raise ViewError(f"{path}: no MACRO {top} with a SIZE")
    if not signals:
        raise ViewError(f"{path}: MACRO {top} has no signal pins")
    return signals, supplies, size


# LIBERTY
# Groups and attributes are read into nested lists, then the cell's pin, bus and
# pg_pin groups are taken. Anything that does not parse stops the check.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group_body(tokens, position, path):
    statements = []
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return statements, position + 1
        if position + 1 >= len(tokens):
            break
        mark = tokens[position + 1]
        if mark == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "{", "}", ":"):
                end += 1
            if end >= len(tokens) or tokens[end] != ";":
                raise ViewError(f"{path}: unparsed attribute {name}")
            statements.append(("attribute", name, " ".join(tokens[position + 2:end]).strip('"'), None))
            position = end + 1
        elif mark == "(":
            if ")" not in tokens[position + 2:position + 200]:
                raise ViewError(f"{path}: unparsed arguments of {name}")
            end = tokens.index(")", position + 2)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = parse_group_body(tokens, position + 1, path)
                statements.append(("group", name, arguments, body))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                statements.append(("complex", name, arguments, None))
        else:
            raise ViewError(f"{path}: unparsed statement at {name} {mark}")
    raise ViewError(f"{path}: group not closed")


def attribute(body, name):
    for kind, key, value, _ in body:
        if kind == "attribute" and key == name:
            return value
    return None


def read_liberty(path, top):
    with open_text(path) as liberty:
        statements, _ = parse_group_body(tokens_of(liberty.read()) + ["}"], 0, path)
    libraries = [body for kind, name, _, body in statements if kind == "group" and name == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {}
    for kind, name, arguments, body in library:
        if kind == "group" and name == "type":
            bit_from, bit_to = attribute(body, "bit_from"), attribute(body, "bit_to")
            if bit_from is None or bit_to is None:
                raise ViewError(f"{path}: type {arguments[0]} has no bit range")
            types[arguments[0]] = (int(bit_from), int(bit_to))
    cells = [body for kind, name, arguments, body in library if kind == "group" and name == "cell" and arguments == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")

    signals = {}
    supplies = {}
    for kind, name, arguments, body in cells[0]:
        if kind != "group":
            continue
        if name == "pin":
            direction = attribute(body, "direction")
            for pin in arguments:
                add_pin(signals, pin, direction, path)
        elif name == "bus":
            bus_type = attribute(body, "bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {arguments[0]} has an unknown bus_type {bus_type}")
            bits = expand(arguments[0], *types[bus_type])
            direction = attribute(body, "direction")
            for pin in bits:
                add_pin(signals, pin, direction, path)
            for inner_kind, inner_name, inner_arguments, inner_body in body:
                if inner_kind == "group" and inner_name == "pin":
                    for pin in inner_arguments:
                        inner_direction = attribute(inner_body, "direction") or direction
                        if pin not in bits or inner_direction != direction:
                            raise ViewError(f"{path}: bus {arguments[0]} holds pin {pin} ({inner_direction})")
        elif name == "pg_pin":
            add_pin(supplies, arguments[0], attribute(body, "pg_type"), path)
        elif name == "bundle":
            raise ViewError(f"{path}: bundle {arguments[0]} is not read")
    for pin, direction in signals.items():
        if direction not in ("input", "output", "inout"):
            raise ViewError(f"{path}: pin {pin} has direction {direction}")
    if not signals:
        raise ViewError(f"{path}: cell {top} has no pins")
    return signals, supplies


# VERILOG
# Declarations are split at commas. An item without a direction continues the
# declaration before it, as in "input [3:0] a, b".
ITEM = re.compile(r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?\\?([A-Za-z_][\w$]*)")


def read_verilog(path, top):
    with open_text(path) as verilog:
        text = verilog.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewError(f"{path}: no module {top}")
    header, body = module.groups()
    ansi = re.search(r"\b(input|output|inout)\b", header) is not None
    declarations = [header] if ansi else re.findall(r"\b((?:input|output|inout)\b[^;]*);", body)

    signals = {}
    declared = []
    for declaration in declarations:
        direction = None
        for item in declaration.split(","):
            match = ITEM.fullmatch(item.strip())
            if not match or (match.group(1) is None and direction is None):
                raise ViewError(f"{path}: unparsed port declaration '{item.strip()}'")
            if match.group(1):
                direction = match.group(1)
                msb = None if match.group(2) is None else int(match.group(2))
                lsb = None if match.group(3) is None else int(match.group(3))
            name = match.group(4)
            declared.append(name)
            for pin in expand(name, msb, lsb):
                add_pin(signals, pin, direction, path)

    if not ansi:
        listed = [name.strip().lstrip("\\") for name in header.split(",")]
        if sorted(listed) != sorted(declared):
            raise ViewError(f"{path}: ports {sorted(set(listed) ^ set(declared))} are not both listed and declared")
    if not signals:
        raise ViewError(f"{path}: module {top} has no ports")
    return signals


# PIN ORDER
def read_pin_order(path):
    signals = {}
    with open_text(path) as table:
        rows = csv.DictReader(table)
        if rows.fieldnames != ["pin", "edge", "position_um", "layer", "direction"]:
            raise ViewError(f"{path}: unexpected columns {rows.fieldnames}")
        for row in rows:
            if None in row.values() or not row["pin"]:
                raise ViewError(f"{path}: unparsed row {row}")
            add_pin(signals, row["pin"], row["direction"].lower(), path)
    if not signals:
        raise ViewError(f"{path}: no pins")
    return signals


# DIE
def read_die(path, top):
    units = None
    with open_text(path) as layout:
        for line in layout:
            words = line.split()
            if words[:1] == ["DESIGN"] and words[1] != top:
                raise ViewError(f"{path}: design {words[1]}, not {top}")
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if units is None or len(points) != 2:
                    raise ViewError(f"{path}: DIEAREA is no rectangle after UNITS: {line.strip()}")
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                return (x1 - x0) / units, (y1 - y0) / units, units
            if words[:1] == ["COMPONENTS"]:
                break
    raise ViewError(f"{path}: no DIEAREA")


# COMPARISON
# Supply pins (LEF USE POWER or GROUND, Liberty pg_pin) are matched by name between LEF and Liberty only, and count as a difference in any other view.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    arguments = parser.parse_args()

    try:
        lef_signals, lef_supplies, size = read_lef(arguments.lef, arguments.top)
        views = {"lef": lef_signals}
        supplies = {"lef": lef_supplies}
        for path in arguments.lib:
            views[path], supplies[path] = read_liberty(path, arguments.top)
        views["verilog"] = read_verilog(arguments.verilog, arguments.top)
        views["pins"] = read_pin_order(arguments.pins)
        width, height, units = read_die(arguments.layout, arguments.top)
    except (ViewError, OSError) as error:
        sys.exit(f"check_views: {error}")

    differences = []
    names = sorted(set().union(*views.values()))
    for name in names:
        found = {view: pins.get(name, "missing") for view, pins in views.items()}
        if len(set(found.values())) > 1:
            differences.append(f"pin {name}: " + ", ".join(f"{view} {value}" for view, value in found.items()))
    supply_names = sorted(set().union(*supplies.values()))
    for name in supply_names:
        missing = [view for view, pins in supplies.items() if name not in pins]
        if missing:
            differences.append(f"supply {name}: missing in {', '.join(missing)}")
    if abs(size[0] - width) * units > 0.5 or abs(size[1] - height) * units > 0.5:
        differences.append(f"size: LEF {size[0]:.3f} x {size[1]:.3f} um, DEF die {width:.3f} x {height:.3f} um")

    if differences:
        print(f"check_views: {arguments.top}: the views differ in {len(differences)} places", file=sys.stderr)
        for line in differences:
            print(f"  {line}", file=sys.stderr)
        sys.exit(1)
    print(f"check_views: {arguments.top}: {len(names)} signal pins and supplies {', '.join(supply_names)} agree "
          f"in {len(views)} views, size {width:.3f} x {height:.3f} um")


if __name__ == "__main__":
    main()
