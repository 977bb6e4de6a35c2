# -----------------------------------------------------------------------------
# gds.py: final DEF merged with the kit's cell layouts
# -----------------------------------------------------------------------------
import re
import sys

import pya

def_file = globals()["def"]
out_file = globals()["gds"]
allow_empty = re.compile(globals().get("allow_empty") or "^$")

# Reader options from the platform's technology
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths in the technology count from the DEF's folder, so they are given
# here in full and the vias of a DEF read from elsewhere are kept.
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Regions and placement blockages have no layer in the kit's map
config.produce_regions = False
config.produce_placement_blockages = False

# Cells come from the layouts only, each under its FOREIGN name
config.macro_resolution_mode = 2
config.macro_layout_files = layouts.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells without a layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        empty.append(cell.name)
refused = sorted(name for name in empty if not allow_empty.match(name))
allowed = sorted(name for name in empty if allow_empty.match(name))
if allowed:
    print(f"gds: cells kept as abstracts without layout: {' '.join(allowed)}")
if refused:
    print(f"gds: cells without layout: {' '.join(refused)}")
    sys.exit(1)

# Dates are left out, so the file changes only with the design
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"gds: {top.name} written to {out_file}, {len(top.called_cells())} cells")
