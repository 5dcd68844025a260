# ---------------------------------------------------------------------------
# gds_merge.py : final DEF and cell layouts merged into one GDS
# ---------------------------------------------------------------------------

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["FLOW_DEF"]
gds_file = os.environ["FLOW_GDS"]

# Threshold flavours of the cell libraries: L and R, and SL for a level
# that uses SLVT cells
flavours = os.environ.get("FLOW_FLAVOURS", "L R").split()

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
lef_files += [os.path.join(platform, "lef", name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]
cell_gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
# The fakeram macros have no layout in the kit, so they stay empty cells
# (black boxes) under their LEF names.
black_boxes = {"fakeram7_64x256", "fakeram_256x128"}

# Cell layouts
cell_layouts = []
for path in cell_gds_files:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# Reader settings: the platform's layer map, with the LEF files named by
# absolute path. The technology file names its LEF relative to the DEF's
# folder, and a DEF read from elsewhere would then lose its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = cell_layouts
# The cells are drawn on a 0.25 nm grid.
lefdef.dbu = cell_layouts[0].dbu

layout = pya.Layout()
layout.read(def_file, options)

top = None
for cell in layout.each_cell():
    if cell.is_top() and cell.child_cells() > 0:
        if top is not None:
            sys.exit(f"gds_merge: several top cells, {top.name} and {cell.name}")
        top = cell
if top is None:
    sys.exit("gds_merge: no top cell")

# Every placed master must have a layout, except the black boxes.
library_cells = set()
for cell_layout in cell_layouts:
    library_cells.update(cell.name for cell in cell_layout.each_cell())
masters = set()
for instance in top.each_inst():
    masters.add(instance.cell.name)
missing = sorted(name for name in masters - library_cells - black_boxes if not name.startswith("VIA"))
for name in sorted(masters & black_boxes):
    cell = layout.cell(name)
    cell.clear_shapes()
empty = sorted(
    name
    for name in masters - black_boxes
    if layout.cell(name).is_empty() and not name.startswith("VIA")
)
if missing or empty:
    sys.exit(f"gds_merge: masters without a layout: {missing + empty}")

# No write date in the records, so that a rebuild gives the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_all_cells()
layout.write(gds_file, save)
print(f"gds_merge: {top.name}, {len(masters)} masters, {top.child_instances()} instances, dbu {layout.dbu} um")
print(f"gds_merge: wrote {gds_file}")
