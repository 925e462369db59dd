# Streams a routed DEF to GDS with KLayout: wires and vias from the DEF, cells from the kit's GDS as instances.
# Run as: klayout -zz -r flow/def2gds.py -rd def=D -rd gds=G -rd tech=LYT -rd lefs="L ..." -rd cells="C ..."
#         -rd allow_empty=REGEX
import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # The platform's technology file names its LEFs relative to the DEF's folder, so they are given in full here.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    placeholders = [cell.name for cell in layout.each_cell()
                    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
    for name in placeholders:
        layout.cell(name).clear()

    for path in cells.split():
        layout.read(path)

    empty = re.compile(allow_empty) if allow_empty else None
    missing = [name for name in placeholders
               if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0
               and not (empty and empty.match(name))]
    if missing:
        print(f"def2gds: no layout for {len(missing)} cells, for example {', '.join(sorted(missing)[:5])}")
        sys.exit(1)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(gds_file)
    print(f"def2gds: wrote {gds_file}, top cell {top.name}, {len(placeholders)} cell masters")


def_file = globals().get("def")
gds_file = globals().get("gds")
for needed in ("def", "gds", "tech", "lefs", "cells"):
    if not globals().get(needed):
        print(f"def2gds: -rd {needed}=... is missing")
        sys.exit(1)
allow_empty = globals().get("allow_empty", "")
main()
