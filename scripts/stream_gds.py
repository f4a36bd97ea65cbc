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

layout = pya.Layout()
layout.read(def_file, options)

# Every placed cell must have come with a layout, not just its abstract
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell() or (cell.is_empty() and cell.name != layout.top_cell().name):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + ", ".join(sorted(missing)[:10]))

top = layout.top_cell()
if top.name != "eboli_prach":
    raise RuntimeError("top cell is " + top.name)
layout.write(gds)
print("stream_gds: %s, %d cells, top %s" % (gds, layout.cells(), top.name))
