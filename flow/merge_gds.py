# ============================================================================
# merge_gds.py
# Final DEF merged with the cell layouts into GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Layout from the DEF, layers by the kit's map
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# Cell layouts
# The DEF brings each cell as its LEF view. Those views are emptied, and the
# kit's GDS fills them under the same names. Vias keep the DEF's shapes.
macros = set()
for lef in arguments.lef:
    with open(lef) as text:
        macros.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
masters = {layout.cell(index).name for index in top.called_cells()} & macros
for name in masters:
    layout.cell(name).clear()
for gds in arguments.gds:
    layout.read(gds)

empty_allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
missing = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell.is_empty() and cell.child_instances() == 0:
        if empty_allowed and empty_allowed.fullmatch(name):
            print(f"merge_gds: {name} has no layout and stays a black box")
        else:
            missing.append(name)
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(missing)}")

# Cells of the kit's files that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Pins
# The DEF reader puts the block's pins on the pin datatype only. The same
# shapes are drawn on the metal datatype too, so that the decks see them as
# metal.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    target = layout.layer(info.layer, 0)
    top.shapes(target).insert(top.shapes(index))

layout.write(arguments.out)
print(f"merge_gds: wrote {arguments.out} with {len(masters)} cells")
