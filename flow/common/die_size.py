import klayout.db as db

# Run as klayout -zz -r die_size.py -rd input=DESIGN.gds; prints "WIDTH HEIGHT"
# in um, from the die boundary that the flow streams out of the DEF.
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
boundary = db.Region(top.shapes(layout.layer(189, 4)))
if boundary.count() != 1:
    raise RuntimeError(f"{top.name} has {boundary.count()} die boundaries on 189/4, not one")
die = boundary.bbox().to_dtype(layout.dbu)
if die.left != 0 or die.bottom != 0:
    raise RuntimeError(f"the die of {top.name} starts at {die.left}, {die.bottom}, not at the origin")
print(f"{die.width():.3f} {die.height():.3f}")
