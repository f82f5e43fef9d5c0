"""Top GDS merge"""

import os
import sys
import tempfile

import klayout.db as db

# Read the routed DEF with the technology's layer map, every cell LEF and the bank's abstract
platform = os.environ["PLATFORM_DIR"]
result = os.environ["RESULT_DIR"]
bank_lef = os.environ["BANK_LEF"]
bank_gds = os.environ["BANK_GDS"]
bank = os.environ.get("BANK_MASTER", "l2_bank")
top_name = os.environ.get("TOP_DESIGN", "purlin_l2")
black_boxes = sys.argv[1:]
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in
                    ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]]
lefdef.lef_files = list(lefdef.lef_files) + [bank_lef]
lefdef.macro_resolution_mode = 1
layout = db.Layout()
print(f"reading {result}/6_final.def")
layout.read(os.path.join(result, "6_final.def"), options)

# Replace the cells' abstracts by their drawn layouts
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in ("R", "L", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    print(f"merging {path}")
    layout.read(path, merge)

# Put the bank's own layout in place of its abstract
# The bank's via cells are renamed first: the bank's DEF and the top's may give
# different vias the same generated name.
bank_layout = db.Layout()
bank_layout.read(bank_gds)
if bank_layout.cell(bank) is None:
    sys.exit(f"no cell {bank} in {bank_gds}")
if abs(bank_layout.dbu - layout.dbu) > 1e-12:
    sys.exit(f"{bank_gds} has a database unit of {bank_layout.dbu}, the top {layout.dbu}")
renamed = 0
for cell in bank_layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{bank}_{cell.name}"
        renamed += 1
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "bank.gds")
    bank_layout.write(path)
    print(f"merging {bank_gds} ({renamed} via cells renamed)")
    layout.read(path, merge)

# Keep only the top and what it uses
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in the DEF")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# The bank leaves its SRAM macros empty, as black boxes, and no other cell may be
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and layout.cell(index).name not in black_boxes]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(set(empty))[:20])}")
layout.write(os.path.join(result, "6_final.gds"))
print(f"wrote {result}/6_final.gds with {len(list(top.each_child_cell()))} kinds of cell")
