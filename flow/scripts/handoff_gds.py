# =============================================================================
# handoff_gds.py   Block GDS with the macros' LEF views
# =============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="LEF of each macro")
parser.add_argument("--top", default="txe")
args = parser.parse_args()

failures = []

# =============================================================================
# Layout and macro views
# =============================================================================

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL  {args.gds} has no cell {args.top}")

# The flow streams the macros as empty cells, since the kit ships their LEF
# and no layout. Each is filled here from its LEF with the platform's layer
# map: outline on DIEAREA, pins on the metal and its pin purpose, labels,
# and obstructions on datatype 3, which no kit layer uses.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.produce_obstructions = True
options.lefdef_config.obstructions_datatype = 3

for lef in args.lef:
    view = db.Layout()
    view.read(lef, options)
    with open(lef) as text:
        pins = len(re.findall(r"^\s*PIN\s+\S+", text.read(), re.M))

    for source in view.each_cell():
        target = layout.cell(source.name)
        if target is None:
            print(f"note  {source.name} of {lef} is not placed in {args.top}")
            continue
        if not target.is_empty():
            failures.append(f"{source.name} already holds shapes in {args.gds}")
            continue

        mapping = db.LayerMapping()
        mapping.create_full(layout, view)
        target.copy_shapes(source, mapping)

        # Pin shapes go on the drawn metal too, as in the standard cells.
        for index in view.layer_indexes():
            info = view.get_info(index)
            if info.datatype != 251 or source.shapes(index).is_empty():
                continue
            drawn = layout.layer(info.layer, 0)
            for shape in source.shapes(index).each():
                target.shapes(drawn).insert(shape.dbox if shape.is_box() else shape.dpolygon)

        labels = sum(1 for index in view.layer_indexes() for shape in source.shapes(index).each() if shape.is_text())
        if labels != pins:
            failures.append(f"{source.name} has {labels} pin labels against {pins} pins in {lef}")
        print(f"macro {source.name:<22} {pins} pins, {labels} labels")

# =============================================================================
# Every placed cell holds shapes
# =============================================================================

for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        failures.append(f"cell {cell.name} is placed in {args.top} and holds no shapes")

if failures:
    for failure in failures:
        print(f"FAIL  {failure}")
    sys.exit(1)

# The name may end in .tmp, so the format is given.
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"PASS  {args.out}: every placed cell holds shapes")
