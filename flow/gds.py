import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()
empty_cells = os.environ.get("GDS_EMPTY_CELLS", "").split()

# layer map and LEF/DEF reading from the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = {cell.name for cell in layout.each_cell() if cell.name in macros}

# cell layouts
# Each placed cell drawn from its LEF is cleared and filled from the library
# GDS. Macros without a layout (the SRAMs) are kept as empty black boxes.
found = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in placed:
            found.add(cell.name)
for name in placed & (found | set(empty_cells)):
    layout.cell(name).clear()
for path in gds_files:
    layout.read(path)

missing = sorted(placed - found - set(empty_cells))
if missing:
    print("cells without a layout: " + " ".join(missing))
    sys.exit(1)

# drop cells that only the libraries brought in
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

# no timestamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"wrote {out_file}: {len(placed)} cells placed, {len(found)} from libraries, "
      f"{len(placed & set(empty_cells))} empty")
