# GDS of the routed DEF with the cells' own layouts, run as
#   klayout -zz -r flow/merge_gds.py -rd def_file=D -rd gds_file=G -rd lyt=T
#           -rd lefs="L1 L2" -rd cell_gds="G1 G2" -rd allow_empty="fake.*"
import re
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, so every
# LEF is given here by its full path instead.
config.lef_files = lefs.split()
config.macro_resolution_mode = 0

macro_layouts = []
for path in cell_gds.split():
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)
config.macro_layouts = macro_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells without a layout of their own keep only their LEF view; only the
# memories may do so, since the kit ships no layout for them.
with_layout = set()
for source in macro_layouts:
    for cell in source.each_cell():
        with_layout.add(cell.name)
missing = set()
for inst in top.each_inst():
    name = inst.cell.name
    if name not in with_layout and not name.startswith("VIA_"):
        missing.add(name)
refused = sorted(name for name in missing if not re.fullmatch(allow_empty, name))
print("merge: %d instances, cells without a layout: %s" % (top.child_instances(), " ".join(sorted(missing)) or "none"))
if refused:
    raise RuntimeError("cells without a layout: " + " ".join(refused))

layout.write(gds_file)
print("merge: wrote " + gds_file)
