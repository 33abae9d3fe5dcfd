#!/usr/bin/env python3

import argparse
import re
import sys

LABEL = "# SUPPLY POINTS"
PER_LINE = 4


def read_points(path):
    points = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 4 or not re.fullmatch(r"[A-Z][A-Za-z0-9_]*", fields[0]):
                sys.exit(f"{path}:{number}: not a supply point: {line.rstrip()}")
            try:
                x, y = float(fields[2]), float(fields[3])
            except ValueError:
                sys.exit(f"{path}:{number}: not a supply point: {line.rstrip()}")
            points.setdefault(fields[0], []).append((fields[1], x, y))
    if not points:
        sys.exit(f"{path}: no supply points")
    return points


def block(points, source):
    lines = [
        LABEL,
        "# The bumps' landing pads join the M9 straps at these points. This part is",
        f"# written by scripts/supply_points.py from {source}, which the grid stage",
        "# writes, and make signoff stops while the two differ.",
        "[power]",
    ]
    for net in sorted(points):
        entries = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net]]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), PER_LINE):
            lines.append("    " + ", ".join(entries[start:start + PER_LINE]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points")
    parser.add_argument("config")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    points = read_points(args.points)
    with open(args.config) as file:
        text = file.read()
    start = text.find("\n" + LABEL + "\n")
    if start < 0:
        sys.exit(f"{args.config}: no '{LABEL}' part")
    head, current = text[:start + 1], text[start + 1:]
    wanted = block(points, "2_2_supply_points.txt")

    if args.write:
        with open(args.config, "w") as file:
            file.write(head + wanted)
        print(f"{args.config}: " + ", ".join(f"{len(points[net])} {net} points" for net in sorted(points)))
    elif current != wanted:
        sys.exit(f"{args.config}: the supply points differ from {args.points}; run make supply-points")
    else:
        print(f"{args.config}: supply points match {args.points}")


if __name__ == "__main__":
    main()
