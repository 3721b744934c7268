# klayout -zz -r flow/slice/stream_gds.py -rd input=FINAL.def -rd output=FINAL.gds
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef = os.path.join(platform, "lef")
gds = os.path.join(platform, "gds")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology's own LEF path is relative and would be taken from the DEF's
# folder, which loses the vias, so every LEF is named here in full.
config = options.lefdef_config
config.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef")]
config.read_lef_with_def = False

# cells come from the platform's GDS and stay instances; the SRAM has no GDS
# and stays an empty black box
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

black_boxes = {"fakeram_256x64"}
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.name not in black_boxes]
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))

layout.write(output)
print("wrote %s, top cell %s, %d cells" % (output, top[0].name, layout.cells()))
