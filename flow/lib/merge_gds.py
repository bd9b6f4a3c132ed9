import pya

layout = pya.Layout()
layout.read(source)

# Each block's own cell replaces the empty one that the top's stream left, and the kit cells that
# the block carries replace the same cells of the top.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for block in blocks.split():
    layout.read(block, options)

# The DEF reader placed each block's empty cell as if it had no size, so a turned or flipped copy
# stands off its place. Each copy is moved so that its outline, the LEF's SIZE, starts where the
# DEF put it.
sizes = {}
for lef in block_lefs.split():
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name is not None:
            sizes[name] = pya.Box(0, 0, round(float(words[1]) / layout.dbu), round(float(words[3]) / layout.dbu))

top = layout.top_cell()
for instance in top.each_inst():
    outline = sizes.get(instance.cell.name)
    if outline is None:
        continue
    turn = instance.trans
    placed = pya.Trans(turn.rot, turn.is_mirror(), 0, 0) * outline
    instance.trans = pya.Trans(turn.rot, turn.is_mirror(), turn.disp.x - placed.left, turn.disp.y - placed.bottom)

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
