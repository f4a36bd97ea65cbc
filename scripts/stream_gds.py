# ----------------------------------------------------------------------------
# stream_gds.py  Final DEF to GDS with the cell layouts
# ----------------------------------------------------------------------------
# klayout -b -r scripts/stream_gds.py -rd def=... -rd gds=... -rd lefs=a,b
#         -rd layouts=c,d -rd tech=...lyt

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths in the technology file count from the DEF's folder, so they are
# given here in full.
lefdef.lef_files = lefs.split(",")
lefdef.macro_layout_files = layouts.split(",")
lefdef.read_lef_with_def = False
# The SRAM's LEF has no FOREIGN statement, and by default a macro without
# one is drawn from its LEF (pins and obstructions only). Every macro is
# taken from the layout files instead.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

# Every placed cell must have come with a layout, not just its abstract
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell() or (cell.is_empty() and cell.name != layout.top_cell().name):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + ", ".join(sorted(missing)[:10]))

# Every cell that a layout file holds must have come over whole: the same
# child cells and the same shapes on each layer as in that file
def signature(lay, cell):
    shapes = {}
    for index in lay.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = lay.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = sorted(lay.cell(child).name for child in cell.each_child_cell())
    return shapes, children

differ = []
for path in layouts.split(","):
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        ours = layout.cell(cell.name)
        if ours is not None and signature(layout, ours) != signature(source, cell):
            differ.append(cell.name)
if differ:
    raise RuntimeError("cells that differ from their layout files: " + ", ".join(sorted(differ)[:10]))

top = layout.top_cell()
if top.name != "eboli_prach":
    raise RuntimeError("top cell is " + top.name)
layout.write(gds)
print("stream_gds: %s, %d cells, top %s" % (gds, layout.cells(), top.name))
