"""Layout picture of a placed level."""

import os
import pathlib

import klayout.db as db
import klayout.lay as lay

platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
level = os.environ["LEVEL"]
def_file = os.environ["DEF"]
png_file = os.environ["PNG"]

# Read the DEF with its LEF views
lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [platform / "lef" / "fakeram7_64x256.lef"]
if level == "pcd_top":
    lefs.append(pathlib.Path(os.environ.get("ENGINE_LEF", "build/pcd_engine/pcd_engine.lef")))
config = db.LEFDEFReaderConfiguration()
config.lef_files = [str(path.resolve()) for path in lefs]
config.macro_resolution_mode = 1
options = db.LoadLayoutOptions()
options.lefdef_config = config
print(f"Reading {def_file}")

# Draw cells, macros and the upper grid
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Hide the rails and the lower routing so the cells show
hidden = ("M1", "M2", "M3", "V1", "V2")
for layer in view.each_layer():
    name = layer.source.split("@")[0].strip()
    if name.split(".")[0] in hidden or name.startswith("VIA"):
        layer.visible = False
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 900)
print(f"Wrote {png_file}, {os.path.getsize(png_file)} bytes")
