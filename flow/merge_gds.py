"""Stream a routed DEF to GDS, with the cells' and macros' own layouts."""

import argparse
import re

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with LEF abstracts
options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
top_index = top.cell_index()
used = {layout.cell(index).name for index in top.called_cells()}

# Cell and macro layouts
# Each library overwrites the LEF abstract of the same name, so nothing of the abstract stays behind. A
# subcell that two macro libraries share is taken once.
gds_options = kdb.LoadLayoutOptions()
gds_options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
defined = set()
for path in args.gds:
    library = kdb.Layout()
    library.read(path)
    defined.update(cell.name for cell in library.each_cell())
    layout.read(path, gds_options)

# Library cells that the design does not use
keep = set(layout.cell(top_index).called_cells()) | {top_index}
layout.delete_cells([index for index in range(layout.cells()) if layout.is_valid_cell_index(index) and index not in keep])

# Ports
# The map puts port shapes on each metal's pin datatype (2) and their names on its text datatype (25),
# which is where the decks look.
top = layout.cell(top_index)
labels = 0
shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 25:
        labels += sum(1 for shape in top.shapes(index).each() if shape.is_text())
    if info.datatype == 2:
        shapes += top.shapes(index).size()

# Without timestamps the same DEF gives the same GDS byte for byte, so that its digest names the layout.
save_options = kdb.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
missing = sorted(name for name in used if name in masters and name not in defined)
print(f"merge: top {top.name}, {len(used & defined)} cells from GDS, {shapes} port shapes, {labels} port labels")
if missing:
    print(f"merge: no GDS for {len(missing)} cells: {' '.join(missing)}")
    raise SystemExit(1)
