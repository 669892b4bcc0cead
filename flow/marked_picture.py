# Pictures of a final layout with some of its cells marked
#
# klayout -zz -r flow/marked_picture.py -rd marks=eco|spare|metal -rd gds_file=GDS -rd def_file=DEF \
#   -rd macro_lef=LEF -rd image=PNG [-rd zoom_image=PNG] [-rd used_spares=FILE]
#
# marks=eco   release 1.1: the ECO's added cells, its counter flops and the registers it
#             redrove, and a second picture zoomed onto them (zoom_image)
# marks=spare release 1.4: the spare gates, clk and pclk flops and tie cells
# marks=metal release 1.5: the spares that the fix uses (used_spares) and its nets' wires

import re
import sys

import klayout.db as db
import klayout.lay as lay

macro_kind = ("macros", re.compile(r"u_macro$"), 0x707070)
styles = {
    # Cone cells carry the ECO stage's eco_ prefix; the counter flops and the five
    # redriven registers keep their synthesis names.
    "eco": {
        "kinds": [
            ("added cells", re.compile(r"eco_"), 0xff2020),
            ("counter flops", re.compile(r"reset_wait"), 0x20a0ff),
            ("redriven registers", re.compile(r"u_ctrl/cmd_ack\$|u_apb/(apb_pready|apb_pslverr|cmd_busy|cmd_req)\$"), 0xffd000),
        ],
        "expected": {"macros": 24, "counter flops": 3, "redriven registers": 5},
        "macro_grow": 0.3, "marker_grow": 0.3,
        "outline": (0xc8c8c8, 0x909090), "marker_width": 2,
    },
    # Markers are enlarged so that a lone cell shows at full size
    "spare": {
        "kinds": [
            ("spare gates", re.compile(r"^spare_.*_(?!SDFH|TIE)[A-Z][A-Za-z0-9]*_\d+$"), 0xff2020),
            ("spare clk flops", re.compile(r"^spare_.*_SDFHx1_clk_\d+$"), 0x2060ff),
            ("spare pclk flops", re.compile(r"^spare_.*_SDFHx1_pclk_\d+$"), 0x00b050),
            ("tie cells", re.compile(r"^spare_.*_TIE(LO|HI)x1_\d+$"), 0x000000),
        ],
        "expected": {},
        "macro_grow": 0.0, "marker_grow": 0.6,
        "outline": (0xe0e0e0, 0xb0b0b0), "marker_width": 1,
    },
    # The used spares are read from the fix's list below; wires are those of every
    # net that reaches a used spare, tie nets aside
    "metal": {
        "kinds": [
            ("used gates", None, 0xff2020),
            ("used clk flops", None, 0x2060ff),
            ("used pclk flops", None, 0x00b050),
        ],
        "expected": {},
        "macro_grow": 0.0, "marker_grow": 0.8,
        "outline": (0xe0e0e0, 0xb0b0b0), "marker_width": 1,
        "wires": 0xff8000,
    },
}
# klayout ends with status 0 on SystemExit with a message, so a failure exits with 1 itself
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


if marks not in styles:
    fail(f"marked_picture: marks must be one of {', '.join(styles)}, not {marks}")
style = styles[marks]
name_of_run = f"{marks}_picture"
kinds = [macro_kind] + style["kinds"]

if marks == "metal":
    try:
        with open(used_spares) as text:
            used = [line.split()[0] for line in text if line.strip()]
    except (NameError, OSError) as error:
        fail(f"{name_of_run}: give the fix's used_spares list ({error})")
    if not used:
        fail(f"{name_of_run}: {used_spares} names no spare")
    pick = lambda names: re.compile("^(" + "|".join(re.escape(name) for name in names) + ")$")
    kinds = [macro_kind,
             ("used gates", pick([n for n in used if "_SDFH" not in n]), 0xff2020),
             ("used clk flops", pick([n for n in used if n.endswith(tuple(f"_clk_{i}" for i in range(10)))]), 0x2060ff),
             ("used pclk flops", pick([n for n in used if "_pclk_" in n]), 0x00b050)]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
units = layout.dbu
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# The macro has no drawn view, so its size comes from its abstract
with open(macro_lef) as text:
    macro_size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text.read(), re.M)
if not macro_size:
    fail(f"{name_of_run}: no SIZE in {macro_lef}")
macro_box = db.Box(0, 0, int(float(macro_size.group(1)) / units), int(float(macro_size.group(2)) / units))

# Placed instances of the DEF, by kind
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
                        fail(f"{name_of_run}: no layout of {match.group(2)} for {name}")
                    else:
                        box = cell.bbox()
                    x = int(int(match.group(3)) / def_units / units)
                    y = int(int(match.group(4)) / def_units / units)
                    boxes[kind].append(db.Box(x, y, x + box.width(), y + box.height()))
                    break

# Wires of the nets that reach a used spare, from the DEF's routing
wire_paths = []
if marks == "metal":
    used_set = set(used)
    with open(def_file) as text:
        content = text.read()
    start = content.find("\nNETS ")
    end = content.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{name_of_run}: no NETS section in {def_file}")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for statement in content[start:end].split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0])
        words = statement.split()
        if len(words) < 2 or words[1].endswith("_tie_low"):
            continue
        if not any(inst.replace("\\", "") in used_set for inst, _ in pins):
            continue
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            previous = None
            for x_text, y_text in point.findall(segment):
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous is not None and (x, y) != previous:
                    wire_paths.append([previous, (x, y)])
                previous = (x, y)
    if not wire_paths:
        fail(f"{name_of_run}: no wire of the fix's nets in {def_file}")

counts = {kind: len(found) for kind, found in boxes.items()}
shown = {kind: count for kind, count in counts.items() if marks != "eco" or kind != "macros"}
print(f"{name_of_run}: " + ", ".join(f"{count} {kind}" for kind, count in shown.items()))
if any(count == 0 for count in counts.values()):
    fail(f"{name_of_run}: the DEF lacks a kind of marked cell, or the macros")
for kind, count in style["expected"].items():
    if counts[kind] != count:
        fail(f"{name_of_run}: {count} {kind} expected, {counts[kind]} found")

# Markers drawn over the layout
marker_layers = []
for number, (kind, _, color) in enumerate(kinds):
    layer = layout.layer(db.LayerInfo(1000 + number, 0, kind))
    grow = int((style["macro_grow"] if kind == "macros" else style["marker_grow"]) / units)
    for box in boxes[kind]:
        top.shapes(layer).insert(box.enlarged(grow))
    marker_layers.append((layer, color))
if wire_paths:
    layer = layout.layer(db.LayerInfo(1100, 0, "fix wires"))
    width = int(0.6 / units)
    for (x1, y1), (x2, y2) in wire_paths:
        start_point = db.Point(int(x1 / def_units / units), int(y1 / def_units / units))
        end_point = db.Point(int(x2 / def_units / units), int(y2 / def_units / units))
        top.shapes(layer).insert(db.Path([start_point, end_point], width))
    marker_layers.insert(1, (layer, style["wires"]))
    print(f"{name_of_run}: {len(wire_paths)} wire segments of the fix's nets")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Cell outlines in grey, markers on top
fill, frame = style["outline"]
for info in [db.LayerInfo(235, 5), db.LayerInfo(100, 0)]:
    index = layout.find_layer(info)
    if index is None:
        continue
    properties = lay.LayerProperties()
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.fill_color = fill
    properties.frame_color = frame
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
    properties.width = style["marker_width"]
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, 1600, 720)

# The ECO's cells are few: a second picture shows them close up
if marks == "eco":
    everything = db.Box()
    for kind, found in boxes.items():
        for box in found if kind != "macros" else []:
            everything += box
    view.zoom_box(everything.enlarged(int(4.0 / units)).to_dtype(units))
    view.save_image(zoom_image, 1600, 720)
