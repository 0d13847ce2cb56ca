# ============================================================================
# gds.py  Routed DEF merged with the kit's cell layouts
# ============================================================================
# Run by KLayout with -rd def_file, gds_file, platform_dir, lef_files and
# cell_gds.

import os
import re

import pya

# The SRAMs are abstract macros with no layout in the kit. Their cells stay
# empty, and sign-off takes them as black boxes by their LEF pins.
ALLOWED_EMPTY = re.compile(r"^fakeram")

# ----------------------------------------------------------------------------
# Routed design and cell layouts
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF, so the paths are set
# here. The cell LEFs give each cell its size, which places flipped rows
# right, and the kit's GDS gives each cell its layout in place of the LEF
# shapes.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_layout_files = cell_gds.split()
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file} with {len(lefdef.macro_layout_files)} cell layouts: top {top.name}")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name)
missing = [name for name in empty if not ALLOWED_EMPTY.match(name)]
if missing:
    raise RuntimeError(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")
print(f"empty cells: {' '.join(empty) or 'none'}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# Only the top cell and the cells under it are written, not the rest of the
# libraries.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"wrote {gds_file}")
