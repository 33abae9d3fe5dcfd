import argparse
import os
import sys

import klayout.db as db

FLAVOURS = ("L", "SL", "R")
SRAMS = ("fakeram_256x128", "fakeram_256x64")
PIN_DATATYPE, DRAWN_DATATYPE = 251, 0


def read_routed_design(def_file, platform, tile_lef):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, so every LEF
    # is given here by its full path.
    lefdef.lef_files = (
        [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
        + [os.path.join(platform, "lef", f"{sram}.lef") for sram in SRAMS]
        + [os.path.abspath(tile_lef)]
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
    parser = argparse.ArgumentParser(description="The routed top as GDS, with the kit's cells and the tile's layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-gds", required=True)
    parser.add_argument("--tile", default="smu_tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = os.environ["PLATFORM_DIR"]

    layout = read_routed_design(args.def_file, platform, args.tile_lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # CELL LAYOUTS
    # The abstracts that the DEF reader made are emptied and filled from the kit's
    # GDS, whose cells of the same name add to them. Via cells stay as read. The
    # kit has no layout of its SRAMs, which stay empty as in its own flow.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for flavour in FLAVOURS:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

    # TILE
    # The tile's own file is read apart and copied under the tile's cell. Its cells
    # and vias of the same names as the top's become copies with a suffix, so that
    # no two definitions mix.
    tile = layout.cell(args.tile)
    if tile is None:
        sys.exit(f"{args.def_file} places no {args.tile}")
    tile_layout = db.Layout()
    tile_layout.read(args.tile_gds)
    tile_top = tile_layout.cell(args.tile)
    if tile_top is None:
        sys.exit(f"{args.tile_gds} has no cell {args.tile}")
    if tile_layout.dbu != layout.dbu:
        sys.exit(f"{args.tile_gds} has a unit of {tile_layout.dbu} um, the top {layout.dbu} um")
    tile.copy_tree(tile_top)

    used = set(top.called_cells())
    empty = sorted(
        layout.cell(index).name
        for index in used
        if layout.cell(index).is_empty() and layout.cell(index).name not in SRAMS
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
    stream.write(args.out)
    print(f"{args.out}: {args.top} with {len(used)} cells")


if __name__ == "__main__":
    main()
