import os
import re
import sys

import klayout.db as db


# STREAM
# The DEF takes the routing and the cell placements, and the kit's cell layouts are merged in
# by name. Macros with no layout stay empty cells, as their LEF abstracts.
def main():
    tech_file, def_file, top, out_file = sys.argv[1:5]
    # The reader takes relative LEF paths from the DEF's folder and makes an empty dummy of a
    # macro that it does not find, so every path is made absolute and must exist.
    lef_files = [os.path.abspath(path) for path in os.environ["FLOW_GDS_LEFS"].split()]
    cell_gds = [os.path.abspath(path) for path in os.environ["FLOW_GDS_CELLS"].split()]
    missing = [path for path in lef_files + cell_gds if not os.path.isfile(path)]
    if missing:
        print(f"gds: missing input {' '.join(missing)}")
        return 1
    allow_empty = re.compile(os.environ.get("FLOW_GDS_ALLOW_EMPTY", "^$"))

    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in cell_gds:
        layout.read(gds)

    # COPY OF THE DESIGN ALONE
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not allow_empty.match(cell.name):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed in {top}")
            errors += 1
    merged.write(out_file)
    print(f"gds: wrote {out_file} with {merged.cells()} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
