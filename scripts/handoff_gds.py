"""Check that the top's GDS holds the handed-off slice, placed six times."""
import sys

import klayout.db as kdb


def fail(message):
    print(f"handoff gds FAIL: {message}")
    sys.exit(1)


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    return layout


# Shapes on each layer of the cell itself, and its child instances by cell
def fingerprint(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


top_path, slice_path = sys.argv[1:3]
top = load(top_path)
part = load(slice_path)

top_cell = top.cell("gwf_top")
if top_cell is None:
    fail(f"{top_path} has no cell gwf_top")
merged = top.cell("gwf_slice")
if merged is None:
    fail(f"{top_path} has no cell gwf_slice, so the slices were not merged")
placed = sum(instance.size() for instance in top_cell.each_inst() if instance.cell.name == "gwf_slice")
if placed != 6:
    fail(f"gwf_top places gwf_slice {placed} times, 6 expected")

own = part.cell("gwf_slice")
if own is None:
    fail(f"{slice_path} has no cell gwf_slice")
if merged.bbox().empty():
    fail("gwf_slice is empty in the top's GDS")

# The merged slice must be the one handed off beside it
merged_box = merged.dbbox()
own_box = own.dbbox()
if merged_box != own_box:
    fail(f"gwf_slice spans {merged_box} in the top's GDS and {own_box} in its own")
if fingerprint(top, merged) != fingerprint(part, own):
    fail("gwf_slice in the top's GDS differs from the slice's own GDS in its shapes or instances")

print(f"handoff gds: gwf_top places gwf_slice 6 times, {own_box.width():.2f} x {own_box.height():.2f} um, "
      f"the same shapes and instances as {slice_path}")
