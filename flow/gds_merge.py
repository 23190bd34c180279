"""Stream a routed DEF to GDS with the kit's cell layouts merged in.

Usage: gds_merge.py DEF GDS
The memories have no layout in the kit, so their cells stay empty; any other
cell without a layout is an error.
"""

import os
import re
import sys

import klayout.db as kdb

EMPTY_ALLOWED = re.compile(r"fakeram.*")


def main(def_file, gds_file):
    platform = os.environ["PLATFORM_DIR"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]

    technology = kdb.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    # LEF paths are given whole, since the technology's own count from the
    # DEF's folder and would lose the vias without an error.
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"read {def_file}: top cell {top.name}")

    # cells from the LEF abstracts are emptied and filled from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in cell_gds:
        layout.read(gds)

    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if EMPTY_ALLOWED.match(cell.name):
                print(f"note: {cell.name} has no layout in the kit and stays empty")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        elif cell.name != top.name and cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"{errors} cells are missing or loose; no GDS written")

    result.write(gds_file)
    print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
