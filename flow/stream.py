# GDS stream

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
views = os.path.abspath(os.path.join(os.environ["BUILD"], "views"))

# Read the routed DEF over the kit's LEF
technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.join(views, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
]
options.lefdef_config.macro_resolution_mode = 2
# Leave out the routing blockages of the reserved tracks, which are no mask shapes
options.lefdef_config.produce_blockages = False
layout = pya.Layout()
layout.read(stage_def, options)
top = layout.top_cell()
print(f"stream: read {stage_def}, top {top.name}")

# Fill the cells from the kit's GDS
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in [os.path.join(platform, "gds", "sky130_fd_sc_hd.gds"),
            os.path.join(pdk, "sky130_sram_macros", "gds", "sky130_sram_2kbyte_1rw1r_32x512_8.gds")]:
    layout.read(gds, cell_options)
    print(f"stream: merged {gds}")

# Drop the library cells that the design does not use
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

# Check that no cell stayed empty
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if empty:
    raise SystemExit(f"stream: {len(empty)} cells without layout, such as {empty[:5]}")

# Check that the routed vias came through
# A LEF that the reader cannot find drops the vias with a warning alone.
vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not vias:
    raise SystemExit("stream: no via cells in the layout")
print(f"stream: {len(vias)} via cells")

# Draw the pins as metal
# The reader puts pin shapes on the pin datatype only, and the rule deck and the chip's router read the drawing one.
for name, number in [("li1", 67), ("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)]:
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    shapes = top.shapes(pin)
    top.shapes(drawing).insert(shapes)
    count = shapes.size()
    print(f"stream: {count} {name} pin shapes copied to the drawing layer")
layout.write(stage_gds)
print(f"stream: wrote {stage_gds}")
