#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

UNITS = [
    ("u_front", "ingest front", 0xf08c00),
    ("g_column[0]", "lane column 0", 0x1f4fb4),
    ("g_column[1]", "lane column 1", 0x2f8fe0),
    ("g_column[2]", "lane column 2", 0x14a8a0),
    ("g_column[3]", "lane column 3", 0x6a4fd0),
    ("u_control", "process control", 0x3ca03c),
    ("u_output_fifo", "output FIFO", 0xd8b400),
    ("u_registers", "registers and AXI", 0x9a6a2a),
    ("u_axi_slave", "registers and AXI", 0x9a6a2a),
]
OTHER_COLOR = 0xe2e2e2
MACRO_COLOR = 0x505a66
CLOCK_COLOR = 0xe00000
LEFT_OUT = {"CORE_SPACER", "CORE_WELLTAP"}

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
args = parser.parse_args()
if os.path.exists(args.image):
    os.remove(args.image)


def fail(message):
    print(f"FAIL layout picture: {message}")
    sys.exit(1)


if not os.path.isfile(args.database):
    fail(f"{args.database} does not exist")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{args.database} holds no block")
block = db.getChip().getBlock()
die = block.getDieArea()
um = block.getDbUnitsPerMicron()

layout = kdb.Layout()
layout.dbu = 1.0 / um
top = layout.create_cell(block.getName())


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# CELLS BY UNIT
colors = {label: color for prefix, label, color in UNITS}
unit_layers = {label: layout.layer() for label in colors}
other_layer = layout.layer()
macro_layer = layout.layer()
counts = dict.fromkeys((unit[0] for unit in UNITS), 0)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        top.shapes(macro_layer).insert(box(inst.getBBox()))
        continue
    if master.getType() in LEFT_OUT:
        continue
    prefix = inst.getName().split(".")[0].replace("\\", "")
    unit = next((unit for unit in UNITS if unit[0] == prefix), None)
    if unit is None:
        top.shapes(other_layer).insert(box(inst.getBBox()))
        continue
    counts[prefix] += 1
    top.shapes(unit_layers[unit[1]]).insert(box(inst.getBBox()))
for prefix, count in counts.items():
    if count == 0:
        fail(f"no cell of {prefix} in {args.database}")
    print(f"{prefix}: {count} cells")

# PINS
# Each pin is drawn as a tick reaching out from the die edge, because the pin itself is a
# fraction of a pixel wide.
pin_layer = layout.layer()
reach = 2 * um
pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        pin = box(bpin.getBBox())
        pins += 1
        if pin.left <= die.xMin():
            pin = kdb.Box(die.xMin() - reach, pin.bottom, die.xMin(), pin.top)
        elif pin.right >= die.xMax():
            pin = kdb.Box(die.xMax(), pin.bottom, die.xMax() + reach, pin.top)
        elif pin.bottom <= die.yMin():
            pin = kdb.Box(pin.left, die.yMin() - reach, pin.right, die.yMin())
        else:
            pin = kdb.Box(pin.left, die.yMax(), pin.right, die.yMax() + reach)
        top.shapes(pin_layer).insert(pin)
print(f"pins: {pins}")

# CLOCK NETS
# A clock net that feeds the driver of another clock net is drawn wider than a leaf net. A net
# that is not routed yet is drawn as straight lines from its driver to each load.
clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
if not clock_nets:
    fail(f"no clock net in {args.database}")
clock_drivers = set()
for net in clock_nets:
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            clock_drivers.add(iterm.getInst().getName())
tree_layer = layout.layer()
leaf_layer = layout.layer()
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
routed = 0


def centre(iterm):
    cell = iterm.getInst().getBBox()
    return kdb.Point((cell.xMin() + cell.xMax()) // 2, (cell.yMin() + cell.yMax()) // 2)


for net in clock_nets:
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    names = {iterm.getInst().getName() for iterm in loads}
    layer = tree_layer if clock_drivers.intersection(names) else leaf_layer
    if net.getWire():
        routed += 1
        walk = odb.dbWirePathItr()
        walk.begin(net.getWire())
        while walk.getNextPath(path):
            while walk.getNextShape(segment):
                if not segment.shape.isVia():
                    top.shapes(layer).insert(box(segment.shape.getBox()))
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        continue
    start = centre(drivers[0])
    for iterm in loads:
        top.shapes(layer).insert(kdb.Path([start, centre(iterm)], um // 10))
print(f"clock nets: {len(clock_nets)}, {routed} routed, the others drawn as straight lines")

# DIE OUTLINE
die_layer = layout.layer()
top.shapes(die_layer).insert(box(die))

# LEGEND
text_layer = layout.layer()
font = kdb.TextGenerator.default_generator()
columns = [unit_layers[f"lane column {column}"] for column in range(4)]
legend = [([unit_layers["ingest front"]], "ingest front"), (columns, "lane columns 0 to 3")]
legend += [([unit_layers[label]], label) for label in ("process control", "output FIFO", "registers and AXI")]
legend += [([other_layer], "other cells"), ([macro_layer], "SRAM macros"), ([tree_layer], "clock nets"),
           ([pin_layer], "pins")]
size = 2 * um
gap = size // 2
x = die.xMin()
y = die.yMin() - reach - 3 * um - size
for layers, label in legend:
    text = font.text(label, layout.dbu, size / um / 0.7)
    width = len(layers) * (size + gap // 2) + gap // 2 + text.bbox().width()
    if x + width > die.xMax():
        x = die.xMin()
        y -= 2 * size
    for layer in layers:
        top.shapes(layer).insert(kdb.Box(x, y, x + size, y + size))
        x += size + gap // 2
    top.shapes(text_layer).insert(text.moved(x + gap // 2, y))
    x += gap // 2 + text.bbox().width() + 3 * size

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, color, frame=None, width=1, filled=True):
    properties = lay.LayerProperties()
    properties.source_layer_index = layer
    properties.fill_color = color
    properties.frame_color = color if frame is None else frame
    properties.width = width
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)


# The first layer in the list is drawn on top.
show(text_layer, 0x000000)
show(tree_layer, CLOCK_COLOR, width=2)
show(leaf_layer, CLOCK_COLOR)
show(pin_layer, 0x000000)
show(macro_layer, MACRO_COLOR, frame=0x000000)
for label, layer in unit_layers.items():
    show(layer, colors[label])
show(other_layer, OTHER_COLOR)
show(die_layer, 0x000000, width=2, filled=False)
view.max_hier()

margin = 3 * um
area = top.bbox().enlarged(margin, margin).to_dtype(layout.dbu)
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.image, args.width, height, 0, 2, 0, area, False)
if not os.path.isfile(args.image):
    fail(f"{args.image} was not written")
print(f"wrote {args.image} ({args.width} x {height})")
