import os
import re
import sys

import pya

# SETTINGS
# The caller passes these with -rd: the routed DEF, its top cell, the technology file, the LEFs, the cell
# layouts, the layouts of hardened blocks, the pattern of cells that may stay empty, and the GDS to write.
optional = ("blocks", "allow_empty")
settings = {name: globals().get(name, "") for name in ("def_file", "top", "tech", "lefs", "layouts", "blocks", "allow_empty", "out")}
missing = [name for name, value in settings.items() if not value and name not in optional]
if missing:
    print(f"merge_gds: missing settings {', '.join(missing)}")
    sys.exit(1)

# DEF WITH ITS WIRES
# LEF paths are given whole, because KLayout would take relative ones from the DEF's folder.
tech = pya.Technology()
tech.load(settings["tech"])
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in settings["lefs"].split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.cell(settings["top"])
if top is None:
    print(f"merge_gds: {settings['def_file']} has no cell {settings['top']}")
    sys.exit(1)

# CELL LAYOUTS
# The LEF abstracts of the cells are emptied and filled again from the kit's layouts. Vias that the DEF
# places stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in settings["layouts"].split():
    layout.read(path)

# HARDENED BLOCKS
# A block's GDS holds its own copies of the kit's cells and of the vias, which have the same names and
# content as those above. Its cells replace the ones of the same name, so that no shape is drawn twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in settings["blocks"].split():
    layout.read(path, block_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(settings["top"]).copy_tree(top)

# CHECKS
errors = 0
allowed = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"merge_gds: {cell.name} has no layout")
            errors += 1
    if cell.name != settings["top"] and cell.parent_cells() == 0:
        print(f"merge_gds: {cell.name} is placed nowhere")
        errors += 1

# The GDS is written without the dates of its library and cells, so that a rebuild gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(settings["out"])
save_options.gds2_write_timestamps = False
merged.write(settings["out"], save_options)
print(f"merge_gds: wrote {settings['out']} with {merged.cells()} cells")
sys.exit(1 if errors else 0)
