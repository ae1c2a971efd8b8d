import klayout.db as db

# SETTINGS
# Given with -rd: variant and output. Both variants hold three Metal2 fill
# tiles of 3 x 3 um by two wires. In bad the first tile stands 0.3 um from a
# wire (M2Fil.c), the second 0.3 um from the first (M2Fil.b) and the third
# over the other wire. good keeps the flow's 0.45 um everywhere.
variants = {"bad": 0.3, "good": 0.45}
if variant not in variants:
    raise RuntimeError(f"unknown fill case {variant}, not one of {', '.join(variants)}")
gap = variants[variant]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_case")


def box(number, datatype, left, bottom, right, upper):
    shape = db.DBox(left, bottom, right, upper).to_itype(layout.dbu)
    top.shapes(layout.layer(number, datatype)).insert(shape)


# GDS LAYERS
METAL2, FILL, BOUNDARY = 10, 22, 189

box(BOUNDARY, 4, 0, 0, 40, 30)

# WIRES
box(METAL2, 0, 5.0, 5.0, 5.2, 25.0)
box(METAL2, 0, 30.0, 5.0, 30.2, 25.0)

# TILES
first = 5.2 + gap
box(METAL2, FILL, first, 10.0, first + 3.0, 13.0)
second = first + 3.0 + gap
box(METAL2, FILL, second, 10.0, second + 3.0, 13.0)
third = 30.0 - 1.0 if variant == "bad" else 30.2 + 0.45
box(METAL2, FILL, third, 15.0, third + 3.0, 18.0)

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(output, options)
