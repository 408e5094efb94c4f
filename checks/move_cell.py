import sys

import pya

# SETTINGS FROM MAKE
# input and output come in as KLayout's -rd variables, step (um) optionally.
step = float(globals().get("step", "0.054"))

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

# STANDARD CELL NEAREST THE MIDDLE
# Every ASAP7 layer below M1 has a number under 19, so a cell with shapes there is a standard cell
# and not a via.
front_end = [index for index in layout.layer_indexes() if layout.get_info(index).layer < 19]
middle = top.dbbox().center()
chosen = None
for reach in (5.0, 50.0, 500.0):
    window = pya.DBox(middle.x - reach, middle.y - reach, middle.x + reach, middle.y + reach)
    candidates = []
    for instance in top.each_overlapping_inst(window):
        cell = layout.cell(instance.cell_index)
        if not instance.is_regular_array() and any(not cell.bbox(index).empty() for index in front_end):
            candidates.append((instance.dbbox().center().distance(middle), instance.dcplx_trans.disp.x,
                               instance.dcplx_trans.disp.y, instance))
    if candidates:
        chosen = min(candidates, key=lambda candidate: candidate[:3])[3]
        break
if chosen is None:
    print("move_cell ERROR no standard cell in the top cell")
    sys.exit(1)

# MOVE AND WRITE
name = layout.cell(chosen.cell_index).name
origin = chosen.dcplx_trans.disp
chosen.dcplx_trans = pya.DCplxTrans(step, 0) * chosen.dcplx_trans
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"move_cell {name} at ({origin.x:.3f}, {origin.y:.3f}) moved by {step} um in x into {output}")
