#!/usr/bin/env python3
import argparse
import re
import sys

# DEF PARSING
def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"{path}: no rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")
    declared = int(section.group(1))
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != declared:
        sys.exit(f"{path}: {declared} pins declared, {len(entries)} read")

    pins = []
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and layer and place):
            sys.exit(f"{path}: pin {name} has no direction, layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > units:
            sys.exit(f"{path}: pin {name} lies {distances[edge] / units:.3f} um inside the die")
        along = (x - x0 if edge in ("north", "south") else y - y0) / units
        pins.append((edge, along, name, layer.group(1), direction.group(1)))
    return pins


# ORDER
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins = read_pins(arguments.def_file)
    if not pins:
        sys.exit(f"{arguments.def_file}: no signal pins")
    edges = ["north", "east", "south", "west"]
    pins.sort(key=lambda pin: (edges.index(pin[0]), pin[1], pin[2]))
    with open(arguments.out, "w") as out:
        out.write("pin,edge,position_um,layer,direction\n")
        for edge, along, name, layer, direction in pins:
            out.write(f"{name},{edge},{along:.3f},{layer},{direction}\n")
    counts = {edge: sum(1 for pin in pins if pin[0] == edge) for edge in edges}
    print("pins: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))


if __name__ == "__main__":
    main()
