import pya

layout = pya.Layout()
layout.read(source)

# Each block's own cell replaces the empty one that the top's stream left, and the kit cells that
# the block carries replace the same cells of the top.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for block in blocks.split():
    layout.read(block, options)

top = layout.top_cell()
empty = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.add(cell.name)
allowed = set(allow_empty.split()) if "allow_empty" in globals() else set()
missing = sorted(empty - allowed)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing[:20]))
print("gds: %s merged, %s without layout" % (" ".join(blocks.split()), " ".join(sorted(empty)) or "none"))

layout.write(out)
