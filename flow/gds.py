import fnmatch
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["LEVEL"]
lefs = [os.path.abspath(path) for path in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
macro_gds = os.environ.get("MACRO_GDS", "").split()
# The kit ships no layout for its SRAMs, so they stay empty in the stream as black boxes.
allowed_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()

# The platform's layer map, with the LEF files given by absolute path. The .lyt names its LEF
# relative to the DEF's folder, and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# The DEF gives every standard cell as an empty abstract. They are emptied and read again
# from the kit's GDS, so that each stays an instance of its own cell.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# A hardened block's stream brings its own copies of the kit's cells and of the vias, which are
# the same, so each cell it holds replaces the one of that name rather than adding to it.
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in macro_gds:
    layout.read(path, macro_options)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
        print(f"gds: cell {cell.name} is a black box")
    elif cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
stream.write(gds_file)
print(f"gds: {gds_file} with {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
