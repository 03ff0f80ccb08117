import klayout.db as db

# Inputs by klayout's -rd: changed (GDS), cell (a cell name), out (GDS)
# The first placement of the cell in the top moves one placement site (0.054 um) east
layout = db.Layout()
layout.read(changed)
top = layout.top_cell()
target = layout.cell(cell)
for instance in top.each_inst():
    if instance.cell_index == target.cell_index():
        instance.transform(db.Trans(round(0.054 / layout.dbu), 0))
        break
layout.write(out)
print(f"moved one {cell} of {top.name} by 0.054 um into {out}")
