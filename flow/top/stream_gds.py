# klayout -zz -r flow/top/stream_gds.py -rd input=FINAL.def -rd output=FINAL.gds -rd slice_lef=SLICE.lef -rd slice_gds=SLICE.gds
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef = os.path.join(platform, "lef")
slice_lef = os.path.abspath(slice_lef)
slice_gds = os.path.abspath(slice_gds)
gds = os.path.join(platform, "gds")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# every LEF by its full path, since the technology's own relative path would
# be taken from the DEF's folder and the vias would be lost
config = options.lefdef_config
config.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef")] + [slice_lef]
config.read_lef_with_def = False

# Cells come from the kit's GDS and stay instances. The slice is read from its
# own GDS afterwards into its empty cell: its copies of the kit's cells are
# skipped by name, so each cell has one layout.
config.macro_layout_files = [os.path.join(gds, name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds")]
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(input, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError("expected one top cell, found %d" % len(top))

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(slice_gds, merge)
top = [cell for cell in layout.top_cells() if cell.name == top[0].name] + \
    [cell for cell in layout.top_cells() if cell.name != top[0].name]
if len(top) != 1:
    raise RuntimeError("the slice's GDS brought more top cells: " + " ".join(cell.name for cell in top[1:]))

# the SRAMs inside the slice have no layout and stay empty black boxes
black_boxes = {"fakeram_256x64"}
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.name not in black_boxes]
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    raise RuntimeError("cells held twice under one name: " + " ".join(sorted(renamed)[:20]))
slice_cell = layout.cell("transposer_slice")
if slice_cell is None or slice_cell.child_instances() == 0:
    raise RuntimeError("the slice has no layout")

layout.write(output)
print("wrote %s, top cell %s, %d cells, slice with %d instances" % (
    output, top[0].name, layout.cells(), slice_cell.child_instances()))
