import os
import re

import pya

# Run as: klayout -zz -rd def_file=... -rd lef_list=... -rd out_file=... -rd design=afe -r flow/gds.py
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
allowed_empty = re.compile(r"fakeram7_\w+$")

# LEF VIEWS
# The LEFs are the ones the database was written with, by absolute path. The platform's .lyt
# names them relative to the DEF's folder, and a DEF read from elsewhere then loses its vias.
with open(lef_list) as handle:
    lefs = [line.strip() for line in handle if line.strip()]
for lef in lefs:
    if not os.path.isfile(lef):
        raise RuntimeError(f"gds: no LEF {lef}")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: no cell {design} in {def_file}")

# CELL LAYOUTS
# Cells keep their instances. Each LEF abstract is emptied and the platform's GDS fills it in,
# while the vias that the DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

streams = []
for lef in lefs:
    match = re.match(r"(asap7sc7p5t_28_\w+?)_1x_(\d+a)\.lef$", os.path.basename(lef))
    if match:
        streams.append(os.path.join(platform, "gds", f"{match.group(1)}_{match.group(2)}.gds"))
if not streams:
    raise RuntimeError("gds: no standard cell library among the LEFs")
for stream in streams:
    if not os.path.isfile(stream):
        raise RuntimeError(f"gds: no cell GDS {stream}")
    layout.read(stream)

# TOP CELL ALONE
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

errors = 0
vias = 0
for cell in final.each_cell():
    if cell.name.startswith("VIA_"):
        vias += 1
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout in the platform and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if vias == 0:
    print("gds: ERROR the layout holds no via cells")
    errors += 1
if errors:
    raise RuntimeError(f"gds: {errors} errors, {out_file} not written")

final.write(out_file)
print(f"gds: {out_file} written, {final.cells()} cells, {vias} via cells")
