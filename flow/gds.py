import os
import re
import sys

import pya

# The LEFs are given by absolute path, because the .lyt's own paths count from the DEF's folder.
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef")]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]
# The SRAM macros have no layout in the kit, so they are the only cells allowed to stay empty.
allowed_empty = re.compile(r"^fakeram")

in_def = globals().get("in_def", "")
out_file = globals().get("out_gds", "")
design = globals().get("top", "eis_top")
errors = 0
for path in lefs + cell_gds + [in_def]:
    if not path or not os.path.isfile(path):
        print(f"gds: ERROR: missing input {path!r}")
        errors += 1
if not out_file:
    print("gds: ERROR: no output named (-rd out_gds=FILE)")
    errors += 1
if errors:
    sys.exit(errors)

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()
# Merge cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

for cell in result.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit (abstract only), left empty")
        else:
            print(f"gds: ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR: orphan cell {cell.name}")
        errors += 1

# Header times are left out, so that a rebuild gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out_file, options)
print(f"gds: wrote {out_file} ({errors} errors)")
sys.exit(errors)
