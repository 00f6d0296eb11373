import os
import sys

import klayout.db as db

design = os.environ["DESIGN"]
platform_dir = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
sram_master = os.environ["SRAM_MASTER"]
final_dir = os.path.join(os.environ["FLOW_OUT"], "final")

# LEF AND LAYER MAP
# The LEF paths are given in full: relative ones would count from the DEF's folder, and a missing
# LEF only loses the vias with a warning.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "lef", sram_master + ".lef"),
]
options.lefdef_config.read_lef_with_def = False
for path in options.lefdef_config.lef_files:
    if not os.path.isfile(path):
        sys.exit(f"stream: no LEF {path}")

# DEF AND CELL LAYOUTS
layout = db.Layout()
layout.read(os.path.join(final_dir, design + ".def"), options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in (os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds"),
             os.path.join(sram_dir, "gds", sram_master + ".gds")):
    layout.read(path)

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# CHECKS
# Every cell that the DEF places must have its layout, apart from the empty bit-cell views of
# the SRAM, and no cell may be left without a parent.
empty = [c.name for c in output.each_cell() if c.is_empty() and not c.name.startswith("RM_IHPSG13_2P_BITKIT")]
orphans = [c.name for c in output.each_cell() if c.name != design and c.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"stream: cells without layout {empty[:10]}, orphan cells {orphans[:10]}")

output.write(os.path.join(final_dir, design + ".gds"))
print(f"stream: {design}.gds with {output.cells()} cells")
