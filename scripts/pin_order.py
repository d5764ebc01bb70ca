#!/usr/bin/env python3
# Run as: openroad -no_init -no_splash -exit -python scripts/pin_order.py FINAL.odb PINS.csv
#           [--abstract BLOCK.lef --tech-lef TECH.lef]
import argparse
import csv
import os
import sys
from collections import defaultdict

import odb

EDGES = ("west", "east", "south", "north")

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("csv")
parser.add_argument("--abstract", help="LEF abstract to hold to the database's pins")
parser.add_argument("--tech-lef", help="technology LEF that the abstract needs")
args = parser.parse_args()
if bool(args.abstract) != bool(args.tech_lef):
    sys.exit("pin_order: --abstract needs --tech-lef")

if not os.path.isfile(args.database):
    print(f"FAIL pin order: {args.database} does not exist")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
if db.getChip() is None or db.getChip().getBlock() is None:
    print(f"FAIL pin order: {args.database} holds no block")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def outer_boxes(boxes):
    """The boxes inside no other box of the pin, without the stubs that pdngen adds at the edges."""
    unique = sorted(set(boxes))
    return [box for box in unique
            if not any(other != box and other[0] == box[0] and other[1] <= box[1]
                       and other[2] <= box[2] and other[3] >= box[3] and other[4] >= box[4]
                       for other in unique)]


def edge_of(box):
    _, x0, y0, x1, y1 = box
    if x0 == die.xMin():
        return "west"
    if x1 == die.xMax():
        return "east"
    if y0 == die.yMin():
        return "south"
    if y1 == die.yMax():
        return "north"
    return None


# PINS OF THE DATABASE
rows = []
problems = []
supply_nets = set()
for bterm in block.getBTerms():
    boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    name = bterm.getName()
    use = bterm.getSigType().lower()
    if not boxes:
        problems.append(f"{name} has no pin shape")
        continue
    if use in ("power", "ground"):
        supply_nets.add(use)
        for box in outer_boxes(boxes):
            rows.append({"pin": name, "direction": bterm.getIoType().lower(), "use": use,
                         "edge": "top", "box": box})
        continue
    if len(boxes) != 1:
        problems.append(f"{name} has {len(boxes)} pin shapes")
    edge = edge_of(boxes[0])
    if edge is None:
        problems.append(f"{name} does not touch the die edge")
        continue
    rows.append({"pin": name, "direction": bterm.getIoType().lower(), "use": use, "edge": edge,
                 "box": boxes[0]})
for use in ("power", "ground"):
    if use not in supply_nets:
        problems.append(f"the block has no {use} pin")

# ORDER ALONG EACH EDGE
# West and east pins count from the south end, south and north pins and the supply straps from
# the west end.
for row in rows:
    _, x0, y0, x1, y1 = row["box"]
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    across_x = row["edge"] in ("south", "north", "top")
    row["along"] = centre_x - die.xMin() if across_x else centre_y - die.yMin()
    row["x"], row["y"] = centre_x, centre_y
    row["width"] = (x1 - x0) if across_x else (y1 - y0)
    row["depth"] = (y1 - y0) if across_x else (x1 - x0)
by_edge = defaultdict(list)
for row in rows:
    by_edge[row["edge"]].append(row)
for edge_rows in by_edge.values():
    edge_rows.sort(key=lambda row: (row["along"], row["pin"]))
    for order, row in enumerate(edge_rows, start=1):
        row["order"] = order

with open(args.csv, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["pin", "direction", "use", "edge", "order", "layer", "along_um", "x_um",
                     "y_um", "width_um", "depth_um"])
    for edge in EDGES + ("top",):
        for row in by_edge.get(edge, []):
            writer.writerow([row["pin"], row["direction"], row["use"], edge, row["order"],
                             row["box"][0], f"{um(row['along']):.3f}", f"{um(row['x']):.3f}",
                             f"{um(row['y']):.3f}", f"{um(row['width']):.3f}",
                             f"{um(row['depth']):.3f}"])

# SUMMARY
def spread(edge_rows):
    span = edge_rows[-1]["along"] - edge_rows[0]["along"]
    step = f", mean step {um(span) / (len(edge_rows) - 1):.4f} um" if len(edge_rows) > 1 else ""
    return f"{um(edge_rows[0]['along']):.3f} to {um(edge_rows[-1]['along']):.3f} um{step}"


print(f"{block.getName()}: die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, "
      f"core {um(core.xMin()):.3f} {um(core.yMin()):.3f} {um(core.xMax()):.3f} "
      f"{um(core.yMax()):.3f} um")
for edge in EDGES:
    edge_rows = by_edge.get(edge, [])
    if not edge_rows:
        print(f"{edge:5s}: no pins")
        continue
    layers = defaultdict(int)
    for row in edge_rows:
        layers[row["box"][0]] += 1
    print(f"{edge:5s}: {len(edge_rows)} pins, "
          + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
          + f", {spread(edge_rows)}, first {edge_rows[0]['pin']}, last {edge_rows[-1]['pin']}")
for name in sorted({row["pin"] for row in by_edge.get("top", [])}):
    straps = [row for row in by_edge["top"] if row["pin"] == name]
    layers = sorted({row["box"][0] for row in straps})
    print(f"top  : {name} {len(straps)} straps on {' '.join(layers)}, "
          f"{um(straps[0]['width']):.3f} um wide, {spread(straps)}")

# ABSTRACT
# Every pin of the database must be in the abstract with the same direction, use, layers and
# shapes, and the abstract must have no other pin.
if args.abstract:
    for path in (args.abstract, args.tech_lef):
        if not os.path.isfile(path):
            problems.append(f"{path} does not exist")
    master = None
    if not problems:
        lef_db = odb.dbDatabase.create()
        odb.read_lef(lef_db, args.tech_lef)
        library = odb.read_lef(lef_db, args.abstract)
        master = library.findMaster(block.getName()) if library else None
        if master is None:
            problems.append(f"{args.abstract} has no macro {block.getName()}")
    if master is not None:
        if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
            problems.append(f"abstract is {um(master.getWidth())} x {um(master.getHeight())} um, "
                            f"die {um(die.dx())} x {um(die.dy())} um")
        lef_pins = {}
        for mterm in master.getMTerms():
            shapes = sorted((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                             shape.xMax(), shape.yMax())
                            for mpin in mterm.getMPins() for shape in mpin.getGeometry()
                            if shape.getTechLayer() is not None)
            lef_pins[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), shapes)
        for bterm in block.getBTerms():
            name = bterm.getName()
            if name not in lef_pins:
                problems.append(f"abstract lacks pin {name}")
                continue
            io_type, sig_type, shapes = lef_pins.pop(name)
            boxes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                            box.yMax()) for bpin in bterm.getBPins() for box in bpin.getBoxes())
            if (io_type, sig_type) != (bterm.getIoType(), bterm.getSigType()):
                problems.append(f"abstract has {name} as {io_type} {sig_type}, database as "
                                f"{bterm.getIoType()} {bterm.getSigType()}")
            if shapes != boxes:
                problems.append(f"abstract's {name} has {len(shapes)} shapes on "
                                f"{sorted(set(s[0] for s in shapes))}, database {len(boxes)} on "
                                f"{sorted(set(b[0] for b in boxes))}, or they differ in place")
        for name in sorted(lef_pins):
            problems.append(f"abstract has pin {name}, which the database lacks")
        print(f"abstract: {len(master.getMTerms())} pins of {args.abstract} against the database")

for problem in problems[:30]:
    print(f"FAIL {problem}")
if len(problems) > 30:
    print(f"FAIL ... and {len(problems) - 30} more")
print(f"pin order: {len(rows)} rows in {args.csv}, "
      + (f"FAIL ({len(problems)} problems)" if problems else "PASS"))
sys.exit(1 if problems else 0)
