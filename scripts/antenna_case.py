import klayout.db as db

# SETTINGS
# Given with -rd: cells (the kit's standard-cell GDS), variant and output.
# The variants share one inverter whose input runs 500 um on Metal2 and 300 um
# on Metal3. bare has no diode, diode joins sg13g2_antennanp on Metal1, and late
# joins the same diode through Metal3 only.
variants = ("bare", "diode", "late")
if variant not in variants:
    raise RuntimeError(f"unknown antenna case {variant}, not one of {', '.join(variants)}")

layout = db.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    raise RuntimeError(f"{cells} has no sg13g2_inv_1 or sg13g2_antennanp")
top = layout.create_cell("inverter_case")


def um(value):
    return int(round(value / layout.dbu))


# Instance and net names go in property 1, as the flow's DEF reader writes them.
def named(name):
    return layout.properties_id({1: name})


def place(cell, name, x):
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(um(x), 0)), named(name))


def box(layer, left, bottom, right, upper):
    shape = db.Box(um(left), um(bottom), um(right), um(upper))
    top.shapes(layout.layer(layer, 0)).insert(shape, named("long_wire"))


def wire(layer, x1, y1, x2, y2, width=0.2):
    half = width / 2
    box(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def via(cut, lower, upper, x, y):
    box(cut, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(lower, x - 0.145, y - 0.105, x + 0.145, y + 0.105)
    box(upper, x - 0.145, y - 0.105, x + 0.145, y + 0.105)


# GDS LAYERS
METAL1, VIA1, METAL2, VIA2, METAL3 = 8, 19, 10, 29, 30

# INVERTER AND ITS LONG INPUT
# The inverter's A pin is centred at (0.4675, 1.685).
place(inverter, "inverter", 0)
pin_x, pin_y = 0.4675, 1.685
end_x = pin_x + 500
via(VIA1, METAL1, METAL2, pin_x, pin_y)
wire(METAL2, pin_x, pin_y, end_x, pin_y)
via(VIA2, METAL2, METAL3, end_x, pin_y)
wire(METAL3, end_x, pin_y, end_x, pin_y + 300)

# DIODE
# The diode abuts the inverter on its west side, sharing its rails.
if variant != "bare":
    place(diode, "diode", -1.44)

if variant == "diode":
    box(METAL1, -0.9, 1.52, 0.4, 1.85)

if variant == "late":
    diode_x, diode_y = -0.935, 2.2
    via(VIA1, METAL1, METAL2, diode_x, diode_y)
    via(VIA2, METAL2, METAL3, diode_x, diode_y)
    wire(METAL3, diode_x, diode_y, diode_x, 20)
    wire(METAL3, diode_x, 20, end_x, 20)

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(output, options)
