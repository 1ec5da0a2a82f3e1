import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeregfile_64x64", "fakeregfile_128x64")]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# layer map and LEF/DEF options from the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# cell views from the DEF are replaced by the library's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# the macros are abstracts without a layout, so they stay empty; any other empty cell is an error
missing = []
empty_macros = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != design:
        (empty_macros if cell.name.startswith("fakeregfile_") else missing).append(cell.name)
for cell in merged.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        missing.append(f"orphan {cell.name}")
if missing:
    sys.exit(f"gds: cells without a layout: {' '.join(sorted(missing)[:20])}")

merged.write(gds_file)
print(f"gds: {gds_file} written, {merged.cells()} cells, macros left as abstracts: {' '.join(sorted(empty_macros))}")
