"""Final layout stream."""

import os
import re
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
TECH_FILE = PLATFORM / "KLayout" / "asap7.lyt"
LEF_FILES = [
    PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "fakeram_256x128.lef",
]
CELL_GDS = [PLATFORM / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("L", "SL", "R")]

# The SRAM has no layout in the kit, so it stays an empty cell that the checks take as a black box.
BLACK_BOXES = re.compile(r"fakeram_\w+")


def main():
    def_path, gds_path, top_name = sys.argv[1:4]

    # Read the DEF with the platform's layer map
    # The LEF paths are given whole, since the reader takes relative ones from the DEF's folder and
    # then drops the signal vias with only a warning.
    technology = db.Technology()
    technology.load(str(TECH_FILE))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in LEF_FILES]
    layout = db.Layout()
    print(f"gds: reading {def_path}")
    layout.read(def_path, options)
    if not layout.has_cell(top_name):
        sys.exit(f"gds: {def_path} has no cell {top_name}")
    top_index = layout.cell(top_name).cell_index()

    # Clear the cells that the LEF drew, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill them from the kit's cell layout
    for path in CELL_GDS:
        print(f"gds: merging {path}")
        layout.read(str(path))

    # Copy the design alone into the stream
    stream = db.Layout()
    stream.dbu = layout.dbu
    top = stream.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    # Check that every placed cell has a layout and nothing is left over
    empty = sorted({cell.name for cell in stream.each_cell()
                    if cell.is_empty() and not BLACK_BOXES.fullmatch(cell.name)})
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout, first: {empty[0]}")
    orphans = [cell.name for cell in stream.each_cell()
               if cell.name != top_name and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"gds: {len(orphans)} cells outside {top_name}, first: {orphans[0]}")
    boxes = sorted({cell.name for cell in stream.each_cell() if cell.is_empty()})
    print(f"gds: black boxes without layout: {', '.join(boxes) or 'none'}")

    stream.write(gds_path)
    print(f"gds: wrote {gds_path} with {stream.cells()} cells")


if __name__ == "__main__":
    main()
