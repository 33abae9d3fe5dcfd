import argparse
import os
import sys

import klayout.db as db

FLAVOURS = ("L", "SL", "R")
PIN_DATATYPE, DRAWN_DATATYPE = 251, 0


def read_routed_design(def_file, platform, macro_lefs):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, so every LEF
    # is given here by its full path.
    lefdef.lef_files = (
        [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
        + [os.path.abspath(lef) for lef in macro_lefs]
    )
    for lef in lefdef.lef_files:
        if not os.path.isfile(lef):
            sys.exit(f"no LEF {lef}")
    lefdef.macro_resolution_mode = 1
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="A routed DEF as GDS, with the layouts of its cells and blocks")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro that the DEF places")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="hardened block whose own GDS is copied in")
    parser.add_argument("--no-layout", action="append", default=[], metavar="NAME",
                        help="macro that the kit ships without a layout")
    args = parser.parse_args()
    platform = os.environ["PLATFORM_DIR"]

    layout = read_routed_design(args.def_file, platform, args.macro_lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # CELL LAYOUTS
    # The abstracts that the DEF reader made are emptied and filled from the kit's
    # GDS, whose cells of the same name add to them. Via cells stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for flavour in FLAVOURS:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

    # HARDENED BLOCKS
    # A block's own file is read apart and copied under the block's cell. Its cells
    # and vias of the same names as the top's become copies with a suffix, so that
    # no two definitions mix.
    for entry in args.block:
        name, _, gds = entry.partition("=")
        block = layout.cell(name)
        if block is None:
            sys.exit(f"{args.def_file} places no {name}")
        block_layout = db.Layout()
        block_layout.read(gds)
        block_top = block_layout.cell(name)
        if block_top is None:
            sys.exit(f"{gds} has no cell {name}")
        if block_layout.dbu != layout.dbu:
            sys.exit(f"{gds} has a unit of {block_layout.dbu} um, the top {layout.dbu} um")
        block.copy_tree(block_top)

    used = set(top.called_cells())
    empty = sorted(
        layout.cell(index).name
        for index in used
        if layout.cell(index).is_empty() and layout.cell(index).name not in args.no_layout
    )
    if empty:
        sys.exit(f"no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    # PINS
    # The DEF reader puts pin shapes on their own datatype only. They are drawn on
    # the metal too, so that the deck and the level above see the whole pin.
    for info in [layout.get_info(index) for index in layout.layer_indexes()]:
        if info.datatype == PIN_DATATYPE:
            pins = top.shapes(layout.layer(info.layer, PIN_DATATYPE))
            top.shapes(layout.layer(info.layer, DRAWN_DATATYPE)).insert(pins)

    # TOP CELL ALONE
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(args.top).copy_tree(top)
    # No time stamps, so that a rebuild from the same DEF gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    stream.write(args.out, options)
    print(f"{args.out}: {args.top} with {len(used)} cells")


if __name__ == "__main__":
    main()
