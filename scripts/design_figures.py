#!/usr/bin/env python3
# Run as: openroad -no_init -no_splash -exit -python scripts/design_figures.py DB [--slvt-limit PCT]
import argparse
import os
import sys

import odb

PHYSICAL_ONLY = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}
FILL_AND_DECAP = "CORE_SPACER"

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--slvt-limit", type=float, default=28.0, help="highest SLVT share in percent")
args = parser.parse_args()


def fail(message):
    print(f"FAIL design figures: {message}")
    sys.exit(1)


if not os.path.isfile(args.database):
    fail(f"{args.database} does not exist")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{args.database} holds no block")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# COUNTS AND AREAS
cells = 0
slvt = 0
physical = 0
cell_area = 0
macro_area = 0
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macros += 1
        macro_area += area
        continue
    kind = master.getType()
    if kind != FILL_AND_DECAP:
        cell_area += area
    if kind in PHYSICAL_ONLY or kind.startswith("ENDCAP"):
        physical += 1
        continue
    cells += 1
    if master.getName().endswith("_SL"):
        slvt += 1

core = block.getCoreArea()
core_area = core.dx() * core.dy()
if cells == 0:
    fail("no standard cells")
if core_area <= 0:
    fail("the core has no area")


def um2(area):
    return area / (dbu * dbu)


# REPORT
share = 100.0 * slvt / cells
utilisation = 100.0 * (cell_area + macro_area) / core_area
print(f"standard cells     {cells} (without {physical} taps, fill and decap cells)")
print(f"SLVT cells         {slvt}")
print(f"SLVT share         {share:.2f} %")
print(f"cell area          {um2(cell_area):.1f} um2 (with taps, without fill and decap)")
print(f"macros             {macros}, {um2(macro_area):.1f} um2")
print(f"core area          {um2(core_area):.1f} um2")
print(f"utilisation        {utilisation:.2f} %")

passed = share <= args.slvt_limit
print(f"{'PASS' if passed else 'FAIL'} SLVT share: {share:.2f} % of {cells} cells, limit {args.slvt_limit:g} %")
sys.exit(0 if passed else 1)
