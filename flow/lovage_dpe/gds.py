"""GDS of the routed top, with the routed partition's GDS under each instance."""

import glob
import os
import re
import subprocess
import sys

import klayout.db as db

design = os.environ["DESIGN"]
build_dir = os.environ["BUILD_DIR"]
part_gds = os.environ.get("PART_GDS", "")
flow_home = os.environ["FLOW_HOME"]
platform_dir = os.path.join(flow_home, "platforms", "asap7")
hardened = "dpe_part"

# Technology file
# Its LEF paths count from the DEF's folder. Streamed from anywhere else, the
# DEF loses its vias with only a warning.
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs.append(os.path.join(build_dir, "part", f"{hardened}.lef"))
tech_file = os.path.join(build_dir, "klayout.lyt")
subprocess.run(
    [sys.executable, os.path.join(flow_home, "util", "generate_klayout_tech.py"),
     "--template", os.path.join(platform_dir, "KLayout", "asap7.lyt"),
     "--output", tech_file, "--lef-files", *lefs, "--reference-dir", build_dir],
    check=True)
tech = db.Technology()
tech.load(tech_file)

layout = db.Layout()
layout.read(os.path.join(build_dir, "6_final.def"), tech.load_layout_options)
top = layout.cell(design)

# Every cell but the top and the DEF's own vias is emptied and marked as a
# ghost, so the next reads fill each one exactly once.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    cell.ghost_cell = True

# Partition
# Its own vias are renamed first, because the DEF vias of two levels can share
# a name and differ in shape. Its kit cells fill the same ghosts as the top's.
skip_known = db.LoadLayoutOptions()
skip_known.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
if part_gds:
    part = db.Layout()
    part.read(part_gds)
    if not part.has_cell(hardened):
        sys.exit(f"gds: {part_gds} has no cell {hardened}")
    for cell in part.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{hardened}_{cell.name}"
    renamed = os.path.join(build_dir, f"{hardened}.renamed.gds")
    part.write(renamed)
    layout.read(renamed, skip_known)
    os.remove(renamed)

for gds in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "_SRAM_" in gds:
        continue
    layout.read(gds, skip_known)

# Only the top's own tree is written
out = db.Layout()
out.dbu = layout.dbu
out.create_cell(design).copy_tree(top)

# The SRAMs have no layout in the kit. The partition stays empty only while
# the top runs on its stand-in views.
allowed_empty = r"fakeram.*" if part_gds else rf"fakeram.*|{hardened}"
errors = 0
for cell in out.each_cell():
    if cell.is_empty() and not re.fullmatch(allowed_empty, cell.name):
        print(f"[ERROR] gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

temporary = os.path.join(build_dir, "6_final.tmp.gds")
out.write(temporary)
os.replace(temporary, os.path.join(build_dir, "6_final.gds"))
print(f"gds: {design} written with {out.cells()} cells")
