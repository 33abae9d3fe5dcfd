#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EDGES = ("west", "east", "south", "north")

# Two copies meeting at an edge. A copy mirrored about the meeting line (MY for an
# east or west edge, MX for a north or south edge) shows the other copy the same edge.
ABUTMENTS = (
    ("east", "east", "MY"),
    ("west", "west", "MY"),
    ("north", "north", "MX"),
    ("south", "south", "MX"),
    ("east", "west", "R0"),
    ("north", "south", "R0"),
)

ROUTING_OR_CUT = re.compile(r"^[MV]\d+$")


# LEF

def lef_tokens(path):
    if not os.path.isfile(path):
        sys.exit(f"no LEF {path}")
    with open(path) as file:
        text = file.read()
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"]+', text) if not token.startswith("#")]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"{where}: expected a number, found '{text}'")


def block_end(tokens, start, name, where):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    sys.exit(f"{where}: no END {name}")


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


LAYER_WITHOUT_SPACING = {
    "TYPE", "DIRECTION", "PITCH", "OFFSET", "WIDTH", "AREA", "MINSIZE", "MINIMUMCUT", "MAXWIDTH",
    "MINSTEP", "MINIMUMDENSITY", "MAXIMUMDENSITY", "DENSITYCHECKWINDOW", "DENSITYCHECKSTEP",
    "RESISTANCE", "CAPACITANCE", "EDGECAPACITANCE", "THICKNESS",
}
PROPERTIES_WITHOUT_SPACING = {
    "LEF58_TYPE", "LEF58_PITCH", "LEF58_WIDTHTABLE", "LEF58_RIGHTWAYONGRIDONLY", "LEF58_RECTONLY",
    "LEF58_CUTCLASS", "LEF58_ENCLOSURE",
}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
UNNAMED_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
SIMPLE_STATEMENTS = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE",
    "NAMESCASESENSITIVE",
}


def table_spacings(words, where):
    if words[:1] != ["PARALLELRUNLENGTH"]:
        sys.exit(f"{where}: SPACINGTABLE {' '.join(words[:1])} is not read")
    lengths = 0
    while 1 + lengths < len(words) and words[1 + lengths] != "WIDTH":
        lengths += 1
    rows = words[1 + lengths:]
    if not rows or len(rows) % (lengths + 2):
        sys.exit(f"{where}: SPACINGTABLE rows do not match {lengths} run lengths")
    values = []
    for start in range(0, len(rows), lengths + 2):
        if rows[start] != "WIDTH":
            sys.exit(f"{where}: SPACINGTABLE row starts with '{rows[start]}'")
        values += [number(value, where) for value in rows[start + 2:start + 2 + lengths]]
    return values


def property_spacings(name, value, where):
    found = []
    for rule in statements(re.findall(r";|[^\s;]+", value.strip('"'))):
        if name == "LEF58_SPACING":
            if rule[0] != "SPACING":
                sys.exit(f"{where}: {name} rule '{rule[0]}' is not read")
            found.append((number(rule[1], where), "LEF58_SPACING"))
            found += [(number(rule[i + 1], where), "LEF58_SPACING ENDTOEND")
                      for i, word in enumerate(rule[:-1]) if word == "ENDTOEND"]
        elif name == "LEF58_SPACINGTABLE":
            if rule[0] != "SPACINGTABLE":
                sys.exit(f"{where}: {name} rule '{rule[0]}' is not read")
            rest = rule[1:]
            if rest[:1] == ["DEFAULT"]:
                found.append((number(rest[1], where), "LEF58_SPACINGTABLE DEFAULT"))
                rest = rest[2:]
            if rest[:1] != ["CUTCLASS"]:
                sys.exit(f"{where}: {name} without a CUTCLASS table is not read")
            found += [(float(word), "LEF58_SPACINGTABLE") for word in rest[1:] if re.fullmatch(r"[\d.]+", word)]
        elif name == "LEF58_CORNERSPACING":
            if rule[0] != "CORNERSPACING":
                sys.exit(f"{where}: {name} rule '{rule[0]}' is not read")
            found += [(number(rule[i + 1], where), "LEF58_CORNERSPACING")
                      for i, word in enumerate(rule[:-1]) if word == "SPACING"]
        elif name == "LEF58_EOLKEEPOUT":
            if rule[0] != "EOLKEEPOUT" or "EXTENSION" not in rule:
                sys.exit(f"{where}: {name} rule is not read")
            start = rule.index("EXTENSION")
            backward, side, forward = (number(word, where) for word in rule[start + 1:start + 4])
            found.append((max(side, forward), "LEF58_EOLKEEPOUT"))
        else:
            sys.exit(f"{where}: property {name} is not read")
    return found


def layer_spacing(name, body, where):
    # We take the largest of: SPACING, every SPACINGTABLE PARALLELRUNLENGTH entry, and
    # from LEF58 the SPACING and ENDTOEND values, the cut class table and its DEFAULT,
    # CORNERSPACING and the side or forward EOLKEEPOUT extension.
    found = []
    for statement in statements(body):
        keyword = statement[0]
        if keyword == "SPACING":
            found.append((number(statement[1], where), "SPACING"))
        elif keyword == "SPACINGTABLE":
            found += [(value, "SPACINGTABLE") for value in table_spacings(statement[1:], where)]
        elif keyword == "PROPERTY":
            if len(statement) != 3:
                sys.exit(f"{where}: PROPERTY of layer {name} is not read")
            if statement[1] not in PROPERTIES_WITHOUT_SPACING:
                found += property_spacings(statement[1], statement[2], where)
        elif keyword not in LAYER_WITHOUT_SPACING:
            sys.exit(f"{where}: layer {name} statement '{keyword}' is not read")
    return max(found) if found else None


def blocks(path):
    tokens = lef_tokens(path)
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word in NAMED_BLOCKS:
            name = tokens[position + 1]
            end = block_end(tokens, position + 2, name, path)
            yield word, name, tokens[position + 2:end]
            position = end + 2
        elif word in UNNAMED_BLOCKS:
            position = block_end(tokens, position + 1, word, path) + 2
        elif word == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
            return
        elif word in SIMPLE_STATEMENTS:
            position = tokens.index(";", position) + 1
        else:
            sys.exit(f"{path}: statement '{word}' is not read")


def read_spacings(path):
    spacings = {name: layer_spacing(name, body, f"{path}: layer {name}")
                for keyword, name, body in blocks(path) if keyword == "LAYER"}
    if not spacings:
        sys.exit(f"{path}: no layers")
    return spacings


def read_macros(paths):
    """Outline and shapes per layer of every macro, in microns, from the outline's corner."""
    macros = {}
    for path in paths:
        for keyword, name, tokens in blocks(path):
            if keyword != "MACRO":
                continue
            size = None
            origin = (0.0, 0.0)
            layer = None
            shapes = {}
            index = 0
            while index < len(tokens):
                word = tokens[index]
                if word == "SIZE":
                    size = (number(tokens[index + 1], path), number(tokens[index + 3], path))
                elif word == "ORIGIN":
                    origin = (number(tokens[index + 1], path), number(tokens[index + 2], path))
                elif word == "LAYER":
                    layer = tokens[index + 1]
                elif word in ("RECT", "POLYGON"):
                    values = tokens[index + 1:tokens.index(";", index)]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    points = [number(value, f"{path}: {name}") for value in values]
                    if layer is None or len(points) < 4 or len(points) % 2:
                        sys.exit(f"{path}: {name} has a {word} that is not read")
                    box = db.DBox(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                    shapes.setdefault(layer, []).append(box.moved(*origin))
                elif word in ("VIA", "ITERATE"):
                    sys.exit(f"{path}: {name} uses {word}, which is not read")
                index += 1
            if size is None:
                sys.exit(f"{path}: {name} has no SIZE")
            macros[name] = (db.DBox(0, 0, *size), shapes)
    return macros


# LAYER NAMES

def read_layer_names(technology):
    """Name of every GDS layer and datatype, from the layer properties for the kit's
    cells and from the LEF/DEF reader's map for what the GDS writer took from the DEF."""
    if not os.path.isfile(technology):
        sys.exit(f"no technology file {technology}")
    root = ElementTree.parse(technology).getroot()
    properties = os.path.join(os.path.dirname(technology), root.findtext("layer-properties_file") or "")
    if not os.path.isfile(properties):
        sys.exit(f"{technology}: no layer properties file {properties}")

    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source") or "")
        label = re.fullmatch(r"\d+\s*/\s*\d+\s+(\S+).*", entry.findtext("name") or "")
        if not source:
            sys.exit(f"{properties}: layer source '{entry.findtext('source')}' is not read")
        if label:
            names[(int(source.group(1)), int(source.group(2)))] = label.group(1)

    layer_map = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'([^']*)'", layer_map)
    if not entries:
        sys.exit(f"{technology}: no LEF/DEF layer map")
    for entry in entries:
        match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            sys.exit(f"{technology}: layer map entry '{entry}' is not read")
        names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1).split(".")[0])
    return names


# DIE

def read_die(path):
    if not os.path.isfile(path):
        sys.exit(f"no DEF {path}")
    units = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = number(words[3], path)
            elif words[:1] == ["DIEAREA"]:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
                if units is None or len(xs) != 2 or len(ys) != 2 or len(points) not in (2, 4):
                    sys.exit(f"{path}: DIEAREA is not a rectangle or comes before UNITS: {line.strip()}")
                return db.DBox(xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    sys.exit(f"{path}: no DIEAREA")


# LAYOUT

def layer_order(name):
    if ROUTING_OR_CUT.match(name):
        return (0, 2 * int(name[1:]) + (name[0] == "V"), name)
    return (1, 0, name)


def macro_placements(layout, top, cell_index):
    if cell_index == top.cell_index():
        return [db.ICplxTrans()]
    found = []
    for parent in layout.cell(cell_index).each_parent_inst():
        outer = macro_placements(layout, top, parent.parent_cell_index())
        for inner in parent.child_inst().cell_inst.each_cplx_trans():
            found += [above * inner for above in outer]
    return found


def outside_shapes(top, layer_index, die, extent):
    strips = []
    if extent.left < die.left:
        strips.append(db.Box(extent.left, extent.bottom, die.left, extent.top))
    if extent.right > die.right:
        strips.append(db.Box(die.right, extent.bottom, extent.right, extent.top))
    if extent.bottom < die.bottom:
        strips.append(db.Box(extent.left, extent.bottom, extent.right, die.bottom))
    if extent.top > die.top:
        strips.append(db.Box(extent.left, die.top, extent.right, extent.top))
    found = set()
    for strip in strips:
        iterator = top.begin_shapes_rec_touching(layer_index, strip)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            if not die.contains(box.p1) or not die.contains(box.p2):
                found.add((box.left, box.bottom, box.right, box.top))
            iterator.next()
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(
        description="Clearance of every layer to the die edges, and the keep-out between abutted copies")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA is the die")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--technology", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro that has no layout in the GDS")
    args = parser.parse_args()
    started = time.time()

    # INPUTS
    names = read_layer_names(args.technology)
    spacings = read_spacings(args.lef)
    macros = read_macros(args.macro_lef)
    die_microns = read_die(args.def_file)
    if not os.path.isfile(args.gds):
        sys.exit(f"no GDS {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"{args.gds}: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"{args.gds}: {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    dbu = layout.dbu
    die = die_microns.to_itype(dbu)
    used = [top.cell_index()] + list(top.called_cells())

    # LAYERS BY NAME
    groups = {}
    unknown = []
    for layer_index in layout.layer_indexes():
        if top.bbox(layer_index).empty():
            continue
        info = layout.get_info(layer_index)
        name = names.get((info.layer, info.datatype))
        if name is None:
            unknown.append(f"{info.layer}/{info.datatype}")
        else:
            groups.setdefault(name, []).append(layer_index)
    if unknown:
        sys.exit(f"{args.gds}: no name for layer {', '.join(unknown)} in {args.technology}")
    missing = sorted(name for name in groups if ROUTING_OR_CUT.match(name) and spacings.get(name) is None)
    if missing:
        sys.exit(f"{args.lef}: no spacing for {', '.join(missing)}")

    # The die outline written from the DEF must be the DEF's own, or the GDS was
    # written from another DEF.
    outline = [top.bbox(layer_index) for layer_index in groups.pop("DIEAREA", [])]
    if len(outline) != 1 or outline[0] != die:
        sys.exit(f"{args.gds}: die outline {[box.to_dtype(dbu) for box in outline]} is not the DEF's {die_microns}")

    # SHAPE EXTENTS
    # Cell bounding boxes also hold texts, so a layer with texts beside its shapes
    # is measured again as a deep region, which leaves the texts out.
    store = db.DeepShapeStore()
    extents = {}
    labels_only = []
    for name, layer_indexes in sorted(groups.items()):
        extent = db.Box()
        for layer_index in layer_indexes:
            texts = any(next(iter(layout.cell(index).shapes(layer_index).each(db.Shapes.STexts)), None)
                        for index in used)
            if texts:
                extent += db.Region(top.begin_shapes_rec(layer_index), store).bbox()
            else:
                extent += top.bbox(layer_index)
        if extent.empty():
            labels_only.append(name)
        else:
            extents[name] = extent

    # MACROS WITHOUT LAYOUT
    outlines_outside = []
    for index in used:
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if cell.name not in macros:
            sys.exit(f"{args.gds}: {cell.name} has no layout and no --macro-lef")
        boundary, shapes = macros[cell.name]
        for placement in macro_placements(layout, top, index):
            placed = boundary.to_itype(dbu).transformed(placement)
            if not (die.contains(placed.p1) and die.contains(placed.p2)):
                outlines_outside.append(f"{cell.name} at {placed.to_dtype(dbu)}")
            for layer, boxes in shapes.items():
                if layer not in spacings:
                    sys.exit(f"{cell.name}: layer {layer} is not in {args.lef}")
                for box in boxes:
                    extents[layer] = extents.get(layer, db.Box()) + box.to_itype(dbu).transformed(placement)

    # SHAPES OUTSIDE THE DIE
    outside = []
    for name, layer_indexes in sorted(groups.items()):
        for layer_index in layer_indexes:
            extent = top.bbox(layer_index)
            if die.contains(extent.p1) and die.contains(extent.p2):
                continue
            info = layout.get_info(layer_index)
            boxes = outside_shapes(top, layer_index, die, extent)
            outside.append(f"{name} ({info.layer}/{info.datatype}): {len(boxes)} shapes, such as "
                           + ", ".join(str(db.Box(*box).to_dtype(dbu)) for box in boxes[:3]))

    # CLEARANCE TABLE
    clearances = {}
    print(f"die {die_microns} um from {args.def_file}")
    print(f"{'layer':10s}" + "".join(f"{edge:>10s}" for edge in EDGES) + f"{'spacing':>10s}  rule")
    for name in sorted(extents, key=layer_order):
        extent = extents[name]
        clearance = {
            "west": (extent.left - die.left) * dbu,
            "east": (die.right - extent.right) * dbu,
            "south": (extent.bottom - die.bottom) * dbu,
            "north": (die.top - extent.top) * dbu,
        }
        clearances[name] = clearance
        rule = spacings.get(name)
        spacing_text = f"{rule[0]:10.4f}  {rule[1]}" if rule else f"{'-':>10s}  none in the LEF"
        print(f"{name:10s}" + "".join(f"{clearance[edge]:10.4f}" for edge in EDGES) + spacing_text)
    if labels_only:
        print(f"labels only, not measured: {', '.join(labels_only)}")

    # ABUTMENT
    print()
    print(f"{'abutment':24s}{'layer':>8s}{'spacing':>10s}{'clearance':>12s}{'margin':>10s}{'keep-out':>10s}")
    keepouts = {}
    for first, second, orientation in ABUTMENTS:
        worst = None
        for name, clearance in clearances.items():
            rule = spacings.get(name)
            if rule is None:
                continue
            margin = clearance[first] + clearance[second] - rule[0]
            if worst is None or margin < worst[0]:
                worst = (margin, name, rule[0], clearance[first] + clearance[second])
        if worst is None:
            sys.exit(f"{args.lef}: no spacing for any layer of {args.gds}")
        margin, name, spacing, clearance = worst
        keepouts[(first, second)] = max(0.0, -margin)
        label = f"{first} to {second} ({orientation})"
        print(f"{label:24s}{name:>8s}{spacing:10.4f}{clearance:12.4f}{margin:10.4f}{keepouts[(first, second)]:10.4f}")

    # FIGURES
    print()
    for name in sorted(clearances):
        for edge in EDGES:
            print(f"figure: edge_clearance_{edge}_{name}_um {clearances[name][edge]:.4f}")
    for (first, second), keepout in keepouts.items():
        print(f"figure: keepout_{first}_{second}_um {keepout:.4f}")
    print(f"measured {len(clearances)} layers in {time.time() - started:.1f} s")

    if outside or outlines_outside:
        for line in outside + outlines_outside:
            print(f"outside the die: {line}", file=sys.stderr)
        sys.exit(f"{args.gds}: {len(outside) + len(outlines_outside)} layers or macros reach outside the die")


if __name__ == "__main__":
    main()
