# GDS merge
#
# Run as: klayout -zz -r flow/gds_merge.py -rd def=DEF -rd gds=OUT -rd lyt=LYT
#   -rd lefs="LEF ..." -rd cells="GDS ..." -rd allow_empty=REGEX

import re
import sys

import pya


def main():
    lefs = lefs_text.split()
    cell_files = cells.split()
    empty_ok = re.compile(allow_empty) if allow_empty else None

    # read the layout with the cells as empty ghosts
    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    layout = pya.Layout()
    layout.dbu = technology.dbu
    layout.read(design_def, options)
    top = layout.top_cell()
    print(f"gds: read {design_def}, top cell {top.name}")

    # fill the ghosts from the cell libraries
    for path in cell_files:
        layout.read(path)
        print(f"gds: merged {path}")

    # stop on a used cell that is still empty
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            if empty_ok and empty_ok.fullmatch(name):
                print(f"gds: {name} has no layout and stays empty")
            else:
                missing.append(name)
    if missing:
        print(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")
        sys.exit(1)

    # drop cells that nothing uses
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(gds)
    print(f"gds: wrote {gds} with {len(used)} cell types")


design_def = globals()["def"]
lefs_text = lefs
main()
