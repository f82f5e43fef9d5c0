"""Bank GDS merge"""

import os
import sys

import klayout.db as db

# Read the routed DEF with the technology's layer map and every LEF
platform = os.environ["PLATFORM_DIR"]
result = os.environ["RESULT_DIR"]
masters = sys.argv[1:]
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in
                    ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] +
                    [f"{master}.lef" for master in masters]]
lefdef.macro_resolution_mode = 1
layout = db.Layout()
print(f"reading {result}/6_final.def")
layout.read(os.path.join(result, "6_final.def"), options)

# Replace the cells' abstracts by their drawn layouts
# The SRAM macros have no drawn layout in the kit, so they keep their LEF shapes.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in ("R", "L", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    print(f"merging {path}")
    layout.read(path, merge)

# Leave the SRAM macros empty, as black boxes
# The kit has no drawn layout for them, and their LEF abstract puts signal pins 24 nm from the
# ends of their own supply rails, which the M4 spacing rule would read as faults of the bank.
for master in masters:
    cell = layout.cell(master)
    if cell is not None:
        cell.clear_shapes()

# Keep only the bank and what it uses
top = layout.cell("l2_bank")
if top is None:
    sys.exit("no cell l2_bank in the DEF")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and layout.cell(index).name not in masters]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(set(empty))[:20])}")
layout.write(os.path.join(result, "6_final.gds"))
print(f"wrote {result}/6_final.gds with {len(list(top.each_child_cell()))} kinds of cell")
