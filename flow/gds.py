# GDS of the final layout: the DEF's wires, vias and pins with the kit's cell layouts placed in

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top = "europa_tag"
vts = ("L", "SL")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
macros = ("fakeram_256x128", "fakeram_256x64")
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
cell_gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]

# The kit's technology gives the layer map and the database unit. Its LEF paths are relative
# to where the flow runs, so ours are given in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_gds_files
# Each cell is taken from the kit's GDS by its LEF's FOREIGN name. The kit has no layout for the
# fakeram macros, so they stay empty cells, which sign-off reads as black boxes by their LEF.
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
if layout.dbu != technology.dbu:
    raise RuntimeError(f"layout unit {layout.dbu} um, the kit's is {technology.dbu} um")

# Only the design's own top cell stays at the top
design = layout.cell(top)
if design is None:
    raise RuntimeError(f"{def_file} has no cell {top}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

# Every placed standard cell must have come with its layout
children = [layout.cell(index) for index in design.each_child_cell()]
empty = sorted({cell.name for cell in children if cell.bbox().empty() and cell.name not in macros})
if empty:
    raise RuntimeError(f"cells without a layout: {', '.join(empty)}")

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(gds_file, writer)
print(f"{gds_file}: {layout.cells()} cells, unit {layout.dbu} um")
