# Congestion map

import os
import re

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["MAP_DEF"]
report = os.environ["MAP_REPORT"]
picture = os.environ["MAP_PNG"]

# Read the layout with the LEF views alone
views = {"tech": [], "lef": []}
with open(os.environ["MAP_VIEWS"]) as listing:
    for line in listing:
        kind, value = line.rstrip("\n").split(" ", 1)
        if kind in views:
            views[kind].append(value)
technology = db.Technology()
technology.load(views["tech"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = technology.eff_path(lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in views["lef"]]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Mark each crowded gcell by how far usage passes capacity
# The report lists every gcell edge whose use passes the capacity left
# after the layer adjustments.
levels = [(1.0, "over 100%", 0xffd000), (1.5, "over 150%", 0xff7000), (3.0, "over 300%", 0xff0000)]
marks = [layout.layer(db.LayerInfo(1000 + index, 0, name)) for index, (_, name, _) in enumerate(levels)]
entry = re.compile(r"capacity:(\d+) usage:(\d+).*?\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
counts = [0] * len(levels)
with open(report) as text:
    for capacity, usage, x0, y0, x1, y1 in entry.findall(text.read()):
        ratio = int(usage) / max(int(capacity), 1)
        level = max([index for index, (limit, _, _) in enumerate(levels) if ratio > limit], default=None)
        if level is not None:
            box = db.DBox(float(x0), float(y0), float(x1), float(y1))
            top.shapes(marks[level]).insert(box)
            counts[level] += 1
for (_, name, _), count in zip(levels, counts):
    print(f"congestion map: {count} gcell edges {name}")

# Draw the instances as frames and the marks filled
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#707070")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.min_hier_levels = 0
for layer in view.each_layer():
    layer.visible = False
for index, (_, name, color) in enumerate(levels):
    properties = lay.LayerProperties()
    properties.source = f"{1000 + index}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
width = int(os.environ.get("MAP_WIDTH", "1600"))
view.save_image(picture, width, int(width * top.dbbox().height() / top.dbbox().width()))
print(f"congestion map: wrote {picture}")
