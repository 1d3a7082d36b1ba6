"""Picture of a level's units and clock structure."""

import os

import klayout.db as db
import klayout.lay as lay

shapes_file = os.environ["SHAPES"]
png_file = os.environ["PNG"]

# Colours of the outlines and the clock, then of the units by their number of cells
colours = {"die": 0x000000, "block": 0x606060, "other": 0xd8d8d8, "clock": 0xd62728, "wire": 0xd62728}
palette = [0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x17becf, 0x8c564b, 0xe377c2, 0xbcbd22, 0x7f7f7f, 0x393b79]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(values):
    x1, y1, x2, y2 = (float(value) for value in values)
    return db.DBox(x1, y1, x2, y2)


# Give the units with the most cells a colour each
print(f"Reading {shapes_file}")
with open(shapes_file) as shapes:
    lines = [line.split() for line in shapes if line.strip()]
counts = {}
for fields in lines:
    if fields[0] == "cell" and fields[1] not in colours:
        counts[fields[1]] = counts.get(fields[1], 0) + 1
units = sorted(counts, key=counts.get, reverse=True)[:len(palette)]
colours.update(zip(units, palette))
print("Units: " + ", ".join(f"{unit} {counts[unit]}" for unit in units))

# Draw the shapes, the structure's wires last
wires = []
for fields in lines:
    if fields[0] == "die":
        top.shapes(layer("die")).insert(db.DPath([db.DPoint(*pair) for pair in (
            (float(fields[1]), float(fields[2])), (float(fields[3]), float(fields[2])),
            (float(fields[3]), float(fields[4])), (float(fields[1]), float(fields[4])),
            (float(fields[1]), float(fields[2])))], 1.0))
    elif fields[0] == "block":
        top.shapes(layer("block")).insert(box(fields[1:5]))
    elif fields[0] == "cell":
        unit = fields[1]
        if unit not in colours:
            unit = "other"
        top.shapes(layer(unit)).insert(box(fields[2:6]))
    elif fields[0] == "wire":
        wires.append([float(value) for value in fields[1:5]])
    else:
        raise SystemExit(f"unknown line in {shapes_file}: {' '.join(fields)}")
for x1, y1, x2, y2 in wires:
    top.shapes(layer("wire")).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2)], 1.2))
print(f"Drew {len(wires)} wires of the clock structure")

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
order = ["other", "block"] + units + ["clock", "wire", "die"]
for name in order:
    if name not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layers[name])
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name not in ("block",) else 5
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1500, 880)
print(f"Wrote {png_file}")
