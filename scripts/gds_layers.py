# Layers on which two GDS files differ, against the list a fix may change.
# Run in KLayout: klayout -zz -r scripts/gds_layers.py -rd before=A.gds -rd after=B.gds -rd expect="M1 V1 M2"
# Every cell is compared shape by shape on each layer, the top cell with its instances.
# Exits 1 when the changed layers are not exactly the expected ones, or on a bad input.

import sys

import klayout.db as db


def stop(message):
    print(f"gds_layers: FAIL {message}")
    sys.stdout.flush()
    # KLayout ends a script with status 0 after SystemExit, so leave at once
    import os
    os._exit(1)


# ASAP7 GDS layer numbers of the wiring
NAMES = {18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
         50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}


def layer_name(info):
    return NAMES.get(info.layer, f"{info.layer}/{info.datatype}")


def shapes_by_layer(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            found.setdefault(layer_name(info), []).extend(f"{info.datatype} {text}" for text in shapes)
    return {name: sorted(items) for name, items in found.items()}


def instances(layout, cell):
    return sorted(f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans}" for inst in cell.each_inst())


try:
    before_path, after_path = before, after  # noqa: F821 (set by -rd)
    expected = set(expect.split())  # noqa: F821
except NameError:
    stop("give before, after and expect")

layouts = []
for path in (before_path, after_path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    if layout.top_cell() is None:
        stop(f"{path} has no single top cell")
    layouts.append(layout)

changed = set()
before_layout, after_layout = layouts
before_top, after_top = before_layout.top_cell(), after_layout.top_cell()

# An instance that differs changes the layers of its cell. Vias are cells too.
def cell_layers(layout, name):
    cell = layout.cell(name)
    return {layer_name(layout.get_info(index)) for index in layout.layer_indexes()
            if not cell.bbox_per_layer(index).empty()}

before_instances = instances(before_layout, before_top)
after_instances = instances(after_layout, after_top)
for text in set(before_instances) ^ set(after_instances):
    name = text.split(" ", 1)[0]
    layout = before_layout if text in before_instances else after_layout
    layers = cell_layers(layout, name)
    if not layers or not layers <= set(NAMES.values()):
        changed.add(f"instance of {name}")
    changed |= layers

cell_names = {cell.name for cell in before_layout.each_cell()} | {cell.name for cell in after_layout.each_cell()}
for name in sorted(cell_names):
    before_cell = before_layout.cell(name)
    after_cell = after_layout.cell(name)
    if before_cell is None or after_cell is None:
        changed.add(f"cell {name}")
        continue
    before_shapes = shapes_by_layer(before_layout, before_cell)
    after_shapes = shapes_by_layer(after_layout, after_cell)
    for layer in set(before_shapes) | set(after_shapes):
        if before_shapes.get(layer) != after_shapes.get(layer):
            changed.add(layer)

order = list(NAMES.values())
listed = sorted(changed, key=lambda name: (order.index(name) if name in order else len(order), name))
print(f"gds_layers: changed {' '.join(listed) if listed else '(none)'}")
if changed != expected:
    stop(f"expected exactly {' '.join(sorted(expected, key=lambda n: order.index(n) if n in order else 99))}")
print("gds_layers: PASS")
