# ----------------------------------------------------------------------------
# merge_gds.py    GDS of the final DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

# Run by KLayout in batch mode, with -rd for each of def_file, tech_file,
# lef_files, gds_files, abstract_cells and out_file (lists separated by spaces).

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF paths count from the
# folder of the DEF, so the full paths replace them; otherwise the vias are
# dropped with no more than a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files.split()
config.macro_layout_files = gds_files.split()
config.macro_resolution_mode = 0

# ----------------------------------------------------------------------------
# Cells with a layout and cells left abstract
# ----------------------------------------------------------------------------

drawn = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

macros = set()
for path in lef_files.split():
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

used = {layout.cell(index).name for index in top.each_child_cell()}
abstract = sorted(name for name in used & macros if name not in drawn)
unexpected = [name for name in abstract if name not in abstract_cells.split()]
if unexpected:
    print("merge_gds: no layout for " + " ".join(unexpected))
    sys.exit(1)

layout.write(out_file)
print(f"merge_gds: {top.name}, {len(used & drawn)} cells from the kit's layouts, abstract: {' '.join(abstract)}")
