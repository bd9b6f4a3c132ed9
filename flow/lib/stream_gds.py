import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_layout_files = cells.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# every placed cell must have found its drawn layout, except the macros that have none
empty = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.add(cell.name)
allowed = set(allow_empty.split()) if "allow_empty" in globals() else set()
missing = sorted(empty - allowed)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing[:20]))
print("gds: %d cell masters, %s without layout" % (len(list(top.each_child_cell())), " ".join(sorted(empty)) or "none"))

layout.write(out)
