#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import sys

import klayout.db as db


# A window is known by what the sign-off clipped into it: the box of each layer's
# shapes. The same window drawn by two runs gives the same boxes.
def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes.append(f"{layout.get_info(index)} {box}")
    if not boxes:
        sys.exit(f"{path} holds no shapes")
    return hashlib.sha1("\n".join(sorted(boxes)).encode()).hexdigest()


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
    arguments = parser.parse_args()
    arguments.total = die_windows(arguments.runs[0])

    seen = set()
    for run in arguments.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"{run} has no DRC windows")
        keys = {window_key(path) for path in files}
        new = len(keys - seen)
        seen |= keys
        print(f"{os.path.basename(run.rstrip('/'))}: {len(files)} windows, {new} not seen before, "
              f"{len(seen)} of {arguments.total} so far")
    if len(seen) > arguments.total:
        sys.exit(f"{len(seen)} distinct windows, more than the die's {arguments.total}")
    print(f"figure: drc_windows_seen {len(seen)} of {arguments.total} ({100 * len(seen) / arguments.total:.0f}%)")


if __name__ == "__main__":
    main()
