# Picture of the layout with the spare cells marked
#
# klayout -zz -r flow/spare_picture.py -rd gds_file=GDS -rd def_file=DEF -rd macro_lef=LEF -rd image=PNG

import re

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
units = layout.dbu

kinds = [
    ("macros", re.compile(r"u_macro$"), 0x707070),
    ("spare gates", re.compile(r"^spare_.*_(?!SDFH|TIE)[A-Z][A-Za-z0-9]*_\d+$"), 0xff2020),
    ("spare clk flops", re.compile(r"^spare_.*_SDFHx1_clk_\d+$"), 0x2060ff),
    ("spare pclk flops", re.compile(r"^spare_.*_SDFHx1_pclk_\d+$"), 0x00b050),
    ("tie cells", re.compile(r"^spare_.*_TIE(LO|HI)x1_\d+$"), 0x000000),
]
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# The macro has no drawn view, so its size comes from its abstract
with open(macro_lef) as text:
    macro_size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text.read(), re.M)
if not macro_size:
    raise SystemExit(f"spare_picture: no SIZE in {macro_lef}")
macro_box = db.Box(0, 0, int(float(macro_size.group(1)) / units), int(float(macro_size.group(2)) / units))

def_units = 1000
boxes = {name: [] for name, _, _ in kinds}
in_components = False
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            for kind, pattern, _ in kinds:
                if pattern.search(name):
                    cell = layout.cell(match.group(2))
                    if kind == "macros":
                        box = macro_box
                    elif cell is None or cell.bbox().empty():
                        raise SystemExit(f"spare_picture: no layout of {match.group(2)} for {name}")
                    else:
                        box = cell.bbox()
                    x = int(int(match.group(3)) / def_units / units)
                    y = int(int(match.group(4)) / def_units / units)
                    boxes[kind].append(db.Box(x, y, x + box.width(), y + box.height()))
                    break

counts = {kind: len(found) for kind, found in boxes.items()}
print("spare_picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
if any(count == 0 for count in counts.values()):
    raise SystemExit("spare_picture: the DEF lacks a kind of spare cell, or the macros")

# Markers drawn over the layout, enlarged so that a lone cell shows at full size
marker_layers = []
for number, (kind, _, color) in enumerate(kinds):
    layer = layout.layer(db.LayerInfo(1000 + number, 0, kind))
    grow = 0 if kind == "macros" else int(0.6 / units)
    for box in boxes[kind]:
        top.shapes(layer).insert(box.enlarged(grow))
    marker_layers.append((layer, color))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Cell outlines in grey, markers on top
for info in [db.LayerInfo(235, 5), db.LayerInfo(100, 0)]:
    index = layout.find_layer(info)
    if index is None:
        continue
    properties = lay.LayerProperties()
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.fill_color = 0xe0e0e0
    properties.frame_color = 0xb0b0b0
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
for layer, color in marker_layers:
    info = layout.get_info(layer)
    properties = lay.LayerProperties()
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, 1600, 720)
