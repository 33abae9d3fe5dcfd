#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import sys

import klayout.db as db


# The box of each layer's shapes in a window's file, read once for both uses below
def layer_boxes(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = {}
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes[layout.get_info(index)] = box
    if not boxes:
        sys.exit(f"{path} holds no shapes")
    return boxes


# A window is known by what the sign-off clipped into it: the box of each layer's
# shapes. The same window drawn by two runs gives the same boxes.
def window_key(boxes):
    return hashlib.sha1("\n".join(sorted(f"{info} {box}" for info, box in boxes.items())).encode()).hexdigest()


# The cut vias' layers of the kit's stream, V1 to V7. The sign-off clips every shape
# that touches a window grown by its margin, so long wires reach far beyond it,
# but the vias that it keeps lie within the grown window.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75)
MARGIN_UM = 0.6
# A via that touches the grown window is kept whole, so it may stand out by its size
SLACK_UM = 0.3


def via_box(path, boxes):
    box = db.DBox()
    for info, layer_box in boxes.items():
        if info.layer in VIA_LAYERS:
            box += layer_box
    if box.empty():
        sys.exit(f"{path} holds no vias to place it by")
    return box


# The grid index along one axis of the window whose grown span holds the span of the
# vias; where two would, the one that holds their middle
def grid_index(low, high, start, pitch, count):
    fits = [index for index in range(count)
            if start + index * pitch - MARGIN_UM - SLACK_UM <= low and high <= start + (index + 1) * pitch + MARGIN_UM + SLACK_UM]
    if len(fits) > 1:
        fits = [index for index in fits if start + index * pitch <= (low + high) / 2 < start + (index + 1) * pitch]
    return fits[0] if len(fits) == 1 else None


# The die's outline and the macros' boxes from a DEF, the macros' sizes from LEFs
def read_floorplan(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    if not sizes:
        sys.exit("no macro size in the LEFs given")
    units = die = None
    boxes = []
    in_components = False
    with open(def_path) as def_file:
        for line in def_file:
            if units is None and (found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(found.group(1))
            elif die is None and (found := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
                die = [int(value) for value in found.groups()]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and (found := re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)):
                name, master, x, y, orient = found.groups()
                if master in sizes:
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(x) / units, int(y) / units
                    boxes.append((master, db.DBox(x, y, x + width, y + height)))
    if units is None or die is None:
        sys.exit(f"{def_path}: no units or die area")
    if not boxes:
        sys.exit(f"{def_path}: no instance of the macros {', '.join(sorted(sizes))}")
    return db.DBox(*(value / units for value in die)), boxes


# Each window of the die's grid by what lies under its centre: a macro's name, or
# the level's own cells
def classify(outline, boxes, total):
    columns, lines = (int(-(-size // 10)) for size in (outline.width(), outline.height()))
    if columns * lines != total:
        sys.exit(f"a {outline.width()} by {outline.height()} um die gives {columns * lines} windows, "
                 f"the run's note {total}")
    width, height = outline.width() / columns, outline.height() / lines
    kinds = {}
    for column in range(columns):
        for line in range(lines):
            centre = db.DPoint(outline.left + (column + 0.5) * width, outline.bottom + (line + 0.5) * height)
            kind = next((master for master, box in boxes if box.contains(centre)), "own cells")
            kinds[column, line] = kind
    return kinds, (columns, lines, width, height)


# The die's window count, from the note of the run's DRC check
def die_windows(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"{run} has no report.json")
    with open(path) as report:
        notes = json.load(report)["checks"]["drc"]["notes"]
    for note in notes:
        found = re.search(r"of the die's (\d+) windows", note)
        if found:
            return int(found.group(1))
    sys.exit(f"{path}: no note gives the die's windows")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of signoff runs")
    parser.add_argument("--def", dest="def_path", help="the level's DEF: count the windows by what lies under them")
    parser.add_argument("--lef", action="append", default=[], help="a macro's LEF, for its size (repeat)")
    arguments = parser.parse_args()
    arguments.total = die_windows(arguments.runs[0])
    if arguments.def_path:
        outline, boxes = read_floorplan(arguments.def_path, arguments.lef)
        kinds, (columns, lines, width, height) = classify(outline, boxes, arguments.total)
    places = set()

    seen = set()
    for run in arguments.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"{run} has no DRC windows")
        keys = set()
        for path in files:
            shapes = layer_boxes(path)
            keys.add(window_key(shapes))
            if arguments.def_path:
                box = via_box(path, shapes)
                place = (grid_index(box.left, box.right, outline.left, width, columns),
                         grid_index(box.bottom, box.top, outline.bottom, height, lines))
                if None in place:
                    sys.exit(f"{path}: its vias {box} fit no one window of the die's grid")
                places.add(place)
        new = len(keys - seen)
        seen |= keys
        print(f"{os.path.basename(run.rstrip('/'))}: {len(files)} windows, {new} not seen before, "
              f"{len(seen)} of {arguments.total} so far")
    if len(seen) > arguments.total:
        sys.exit(f"{len(seen)} distinct windows, more than the die's {arguments.total}")
    if arguments.def_path:
        if len(places) != len(seen):
            sys.exit(f"{len(seen)} distinct windows fall on {len(places)} places of the grid")
        for kind in sorted(set(kinds.values())):
            under = [place for place, found in kinds.items() if found == kind]
            looked = sum(place in places for place in under)
            print(f"over {kind}: {looked} of {len(under)} windows seen, {len(under) - looked} not")
    print(f"figure: drc_windows_seen {len(seen)} of {arguments.total} ({100 * len(seen) / arguments.total:.0f}%)")


if __name__ == "__main__":
    main()
