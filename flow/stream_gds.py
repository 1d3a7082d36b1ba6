"""GDS stream of a routed level."""

import os
import pathlib
import re
import sys

import klayout.db as db

platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
design = os.environ["DESIGN"]
out_dir = pathlib.Path(os.environ["OUT_DIR"])
def_file = out_dir / "6_final.def"
gds_file = out_dir / "6_final.gds"
block_lefs = os.environ.get("BLOCK_LEFS", "").split()
block_gds = os.environ.get("BLOCK_GDS", "").split()
allow_empty = re.compile(r"fakeram7_.*")

# Read the DEF with the platform's layer map
# The LEF paths are given in full, because the .lyt's own paths count from the DEF's folder and
# a DEF read from elsewhere would lose its vias with only a warning.
print(f"Streaming {def_file}")
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [platform / "lef" / "fakeram7_64x256.lef"]
lefs += [pathlib.Path(path) for path in block_lefs]
for lef in lefs:
    if not lef.exists():
        sys.exit(f"stream_gds: no LEF at {lef}")
options.lefdef_config.lef_files = [str(lef.resolve()) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(str(def_file), options)
top_index = layout.cell(design).cell_index()

# Empty the cells that the DEF made from LEF views
# The DEF's own vias stay, and each cell's layout comes from the kit's GDS or the block's.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the kit's cell layouts, then each hardened block
for vt in ("L", "R", "SL"):
    path = platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"
    print(f"Merging {path}")
    layout.read(str(path))
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds:
    if not pathlib.Path(path).exists():
        sys.exit(f"stream_gds: no block GDS at {path}")
    print(f"Merging {path}")
    layout.read(path, block_options)

# Keep only the design's own tree
streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)
top.copy_tree(layout.cell(design))

# Check for empty and orphan cells
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"Black box: {cell.name} has no layout of its own")
        else:
            print(f"stream_gds: {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"stream_gds: {cell.name} is an orphan")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} cells without layout")

streamed.write(str(gds_file))
print(f"Wrote {gds_file} with {streamed.cells()} cells")
