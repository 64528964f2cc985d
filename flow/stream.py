import os
import re
import sys

import klayout.db as kdb

design = os.environ["DESIGN_NAME"]
results = os.environ["RESULTS_DIR"]

tech = kdb.Technology()
tech.load(os.environ["FINAL_STREAM_TECH"])
options = tech.load_layout_options
# the technology file names its LEF relative to the DEF, so every LEF is
# given here with its full path
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], *os.environ["STD_LEFS"].split(), os.environ["MACRO_LEF"]]

layout = kdb.Layout()
layout.read(os.path.join(results, "6_final.def"), options)
top = layout.cell(design)

# cell views from the kit's streams, vias kept from the DEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in os.environ["FINAL_CELL_GDS"].split():
    layout.read(stream)

final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

allowed = re.compile("|".join(os.environ["FINAL_EMPTY_CELLS"].split()))
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {design}")
        errors += 1

final.write(os.path.join(results, "6_final.gds"))
sys.exit(1 if errors else 0)
