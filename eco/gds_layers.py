import sys

import klayout.db as db

# Inputs by klayout's -rd: base and changed (GDS files), report (text file)
# ASAP7's metal and via layers by GDS number; a metal-only change may differ on these alone
METAL_VIA = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
             21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8"}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shapes(layout, cell, layer_info):
    index = layout.find_layer(layer_info)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def placements(layout, cell):
    found = []
    for instance in cell.each_inst():
        found.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size()))
    return sorted(found)


old = load(base)
new = load(changed)
lines = []
faults = []

if old.dbu != new.dbu:
    faults.append(f"database units {old.dbu} and {new.dbu}")
old_top = old.top_cell()
new_top = new.top_cell()
if old_top.name != new_top.name:
    faults.append(f"top cells {old_top.name} and {new_top.name}")

# CELLS
# Every cell below the top must be the same. Vias are cells of their own in the GDS, so a cell that holds metal
# and via shapes alone is wiring, and its placements in the top may differ; every other placement must not.
def is_wiring(layout, cell):
    if cell.child_cells():
        return False
    used = [layout.get_info(index).layer for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    return bool(used) and all(layer in METAL_VIA for layer in used)


old_cells = {cell.name: cell for cell in old.each_cell() if cell.cell_index() != old_top.cell_index()}
new_cells = {cell.name: cell for cell in new.each_cell() if cell.cell_index() != new_top.cell_index()}
wiring = {name for name, cell in old_cells.items() if is_wiring(old, cell)}
wiring |= {name for name, cell in new_cells.items() if is_wiring(new, cell)}
for name in sorted(set(old_cells) ^ set(new_cells)):
    if name not in wiring:
        faults.append(f"cell {name} only in the {'base' if name in old_cells else 'changed'} GDS")
layer_infos = sorted({(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()})
changed_cells = 0
for name in sorted(set(old_cells) & set(new_cells)):
    for layer, datatype in layer_infos:
        info = db.LayerInfo(layer, datatype)
        if not (shapes(old, old_cells[name], info) ^ shapes(new, new_cells[name], info)).is_empty():
            faults.append(f"cell {name} differs on {layer}/{datatype}")
            changed_cells += 1
            break
    if placements(old, old_cells[name]) != placements(new, new_cells[name]):
        faults.append(f"cell {name} places other cells")
lines.append(f"cells below the top: {len(old_cells)} in the base, {len(new_cells)} in the changed GDS ({len(wiring)} of them vias), {changed_cells} differ")

old_places = placements(old, old_top)
new_places = placements(new, new_top)
differing = set(old_places) ^ set(new_places)
vias = [place for place in differing if place[0] in wiring]
others = sorted(place for place in differing if place[0] not in wiring)
if others:
    faults.append(f"{len(others)} placements of cells in the top differ, e.g. {others[:2]}")
lines.append(f"placements in the top: {len(old_places)} in the base, {len(new_places)} in the changed GDS, "
             f"{len(vias)} of vias and {len(others)} of other cells differ")

# TOP CELL SHAPES
# Each layer's shapes of the top alone (routing, vias, pins, grid), compared as regions
for layer, datatype in layer_infos:
    info = db.LayerInfo(layer, datatype)
    difference = shapes(old, old_top, info) ^ shapes(new, new_top, info)
    if difference.is_empty():
        continue
    area = difference.area() * old.dbu * old.dbu
    name = METAL_VIA.get(layer, "not metal or via")
    lines.append(f"layer {layer}/{datatype} ({name}): {difference.count()} shapes differ, {area:.4f} um2")
    if layer not in METAL_VIA:
        faults.append(f"layer {layer}/{datatype} differs in the top")

with open(report, "w") as handle:
    handle.write("\n".join(lines + [f"fault: {fault}" for fault in faults]) + "\n")
for line in lines:
    print(line)
for fault in faults[:10]:
    print(f"fault: {fault}")
if faults:
    print(f"FAIL gds layers: {len(faults)} faults beyond metal and via layers")
    sys.exit(1)
print("PASS gds layers: the changed GDS differs from the base on metal and via layers alone")
