#!/usr/bin/env python3
# Run as: openroad -no_init -no_splash -exit -python scripts/check_floorplan.py PLACED.odb
import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import settings

BANK_MACRO = "fakeregfile_128x64"
BANK_NAME = re.compile(r"g_column\[(\d+)\]\.u_column\.g_bank\[(\d+)\]\.u_ram\.u_macro")
SRAM_NAMES = {"u_control.u_state_ram.u_macro": "fakeram7_64x28",
              "u_control.u_map_ram.u_macro": "fakeram7_64x21"}
PASS_THROUGH = re.compile(r"(BUF|INV|HB|CKINV)\w*_ASAP7_75t_")

failures = []
passed = []


def check(name, problems):
    if problems:
        failures.append(name)
        for problem in problems[:20]:
            print(f"FAIL {name}: {problem}")
        if len(problems) > 20:
            print(f"FAIL {name}: ... and {len(problems) - 20} more")
    else:
        passed.append(name)
        print(f"ok   {name}")


def bare(name):
    return name.replace("\\", "")


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL load: {path} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL load: {path} holds no block")
        sys.exit(1)
    return db.getChip().getBlock()


parser = argparse.ArgumentParser()
parser.add_argument("placed")
parser.add_argument("--floorplan", help="database after floorplan (default: 2_2_floorplan.odb "
                                        "beside the placed one)")
args = parser.parse_args()
flow = settings()
block = load(args.placed)
floorplan = load(args.floorplan or os.path.join(os.path.dirname(args.placed), "2_2_floorplan.odb"))
tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / dbu


# UTILISATION AT FLOORPLAN
problems = []
fp_core = floorplan.getCoreArea()
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
           for inst in floorplan.getInsts())
utilisation = 100.0 * area / (fp_core.dx() * fp_core.dy())
target = float(flow["CORE_UTILIZATION"])
if abs(utilisation - target) > 1.0:
    problems.append(f"{utilisation:.2f}% of the core, target {target}% +- 1")
if (fp_core.xMin(), fp_core.yMin(), fp_core.xMax(), fp_core.yMax()) != \
        (core.xMin(), core.yMin(), core.xMax(), core.yMax()):
    problems.append("the placed core differs from the floorplan's")
check("utilisation", problems)

# OUTLINE
# The die is the outline that chip integration sees, so the ratio is held on the die.
ratio = die.dx() / die.dy()
target = float(flow["DIE_ASPECT_RATIO"])
check("die aspect ratio", [] if abs(ratio - target) <= 0.0005 else
      [f"die is {um(die.dx()):.3f} x {um(die.dy()):.3f} um, ratio {ratio:.4f}, "
       f"target {target} +- 0.0005"])

# MACROS
problems = []
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
halo = round(float(flow["MACRO_HALO"]) * dbu)
site = block.getRows()[0].getSite()
track = block.findTrackGrid(tech.findLayer("M4"))
track_origin, _, track_step = track.getGridPatternY(0)
for inst in macros:
    box = inst.getBBox()
    name = bare(inst.getName())
    if not inst.isFixed():
        problems.append(f"{name} is not fixed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() \
            or box.yMax() > core.yMax():
        problems.append(f"{name} lies outside the core")
    if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
        problems.append(f"{name} is off the placement grid")
    pin_boxes = [shape for mterm in inst.getMaster().getMTerms() if mterm.getSigType() == "SIGNAL"
                 for mpin in mterm.getMPins() for shape in mpin.getGeometry()
                 if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M4"]
    if pin_boxes:
        centre = box.yMin() + (pin_boxes[0].yMin() + pin_boxes[0].yMax()) // 2
        if (centre - track_origin) % track_step:
            problems.append(f"{name}'s pins are off the M4 tracks")
    keep_out = inst.getHalo()
    if keep_out is None or min(keep_out.xMin(), keep_out.yMin(), keep_out.xMax(),
                               keep_out.yMax()) < halo:
        problems.append(f"{name} has no halo of {flow['MACRO_HALO']} um")
    for row in block.getRows():
        rbox = row.getBBox()
        if rbox.xMin() < box.xMax() + halo and rbox.xMax() > box.xMin() - halo and \
                rbox.yMin() < box.yMax() + halo and rbox.yMax() > box.yMin() - halo:
            problems.append(f"row {row.getName()} reaches into the keep-out of {name}")
            break
for index, inst in enumerate(macros):
    box = inst.getBBox()
    for other in macros[index + 1:]:
        near = other.getBBox()
        if min(box.xMax(), near.xMax()) > max(box.xMin(), near.xMin()) and \
                min(box.yMax(), near.yMax()) > max(box.yMin(), near.yMin()):
            problems.append(f"{bare(inst.getName())} overlaps {bare(other.getName())}")

# Lane columns: banks 0 and 1 on the north edge, 2 and 3 on the south edge, an odd bank in
# the north row, each pair MY then R0 across a pin channel, group 0 westmost.
banks = {}
for inst in macros:
    match = BANK_NAME.fullmatch(bare(inst.getName()))
    if inst.getMaster().getName() == BANK_MACRO:
        if not match:
            problems.append(f"{bare(inst.getName())} is not named as a bank macro")
            continue
        banks[(int(match.group(1)), int(match.group(2)))] = inst
bank_count = int(flow["NUM_BANKS"])
groups = sorted({group for group, _ in banks})
channel = float(flow["PIN_CHANNEL"]) * dbu
north_edge = core.yMax() - round(2.16 * dbu)
for group in groups:
    present = sorted(bank for g, bank in banks if g == group)
    if present != list(range(bank_count)):
        problems.append(f"column {group} has banks {present}")
        continue
    for bank in range(bank_count):
        inst = banks[(group, bank)]
        box = inst.getBBox()
        north = bank in (0, 1) or (bank_count % 2 and bank == bank_count - 1)
        if north and box.yMax() < north_edge:
            problems.append(f"column {group} bank {bank} is not on the north edge")
        if not north and box.yMin() != core.yMin():
            problems.append(f"column {group} bank {bank} is not on the south edge")
        odd = bank_count % 2 and bank == bank_count - 1
        expected = "MY" if bank in (0, 2) and not odd else "R0"
        if inst.getOrient() != expected:
            problems.append(f"column {group} bank {bank} is {inst.getOrient()}, not {expected}")
    for left, right in ((0, 1), (2, 3)):
        if right >= bank_count:
            continue
        gap = banks[(group, right)].getBBox().xMin() - banks[(group, left)].getBBox().xMax()
        if abs(gap - channel) > dbu:
            problems.append(f"column {group} pin channel of banks {left} and {right} is "
                            f"{um(gap):.2f} um, not {flow['PIN_CHANNEL']}")
    if bank_count >= 4 and banks[(group, 0)].getBBox().xMin() != banks[(group, 2)].getBBox().xMin():
        problems.append(f"column {group} north and south pairs are not aligned")
for group, next_group in zip(groups, groups[1:]):
    west = max(inst.getBBox().xMax() for (g, _), inst in banks.items() if g == group)
    east = min(inst.getBBox().xMin() for (g, _), inst in banks.items() if g == next_group)
    if west > east:
        problems.append(f"column {group} is not west of column {next_group}")
if groups:
    east_end = max(inst.getBBox().xMax() for inst in banks.values())
    if core.xMax() - east_end > dbu:
        problems.append("the last lane column does not end at the core's east edge")
    columns_west = min(inst.getBBox().xMin() for inst in banks.values())
else:
    problems.append("no bank macros found")
    columns_west = core.xMax()

# Single-port SRAMs: southwest part, pins facing east to the logic.
for name, master in SRAM_NAMES.items():
    inst = block.findInst(name)
    if inst is None or inst.getMaster().getName() != master:
        problems.append(f"{name} ({master}) not found")
        continue
    box = inst.getBBox()
    if box.xMax() > columns_west or box.yMax() > (core.yMin() + core.yMax()) // 2:
        problems.append(f"{name} is not in the southwest part")
    if inst.getOrient() != "MY":
        problems.append(f"{name} is {inst.getOrient()}, so its pins do not face east")
check("macros", problems)

# PINS
problems = []
sides = {"west": set(flow["PIN_LAYERS_WEST"].split()),
         "east": set(flow["PIN_LAYERS_EAST"].split()),
         "south": set(flow["PIN_LAYERS_SOUTH"].split())}
along = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {flow["TOP_SUPPLY_LAYER"]}:
            problems.append(f"supply pins of {name} are on {' '.join(sorted(layers)) or 'no layer'}")
        continue
    if name.startswith("in_"):
        side = "west"
    elif name.startswith(("dr_", "res_")):
        side = "east"
    else:
        side = "south"
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        problems.append(f"{name} is not placed")
        continue
    box = boxes[0]
    edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
            "south": box.yMin() == die.yMin()}
    if not edge[side]:
        problems.append(f"{name} is not on the {side} edge")
    if box.getTechLayer().getName() not in sides[side]:
        problems.append(f"{name} is on {box.getTechLayer().getName()}, not "
                        f"{' or '.join(sorted(sides[side]))}")
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
    position = box.xMin() if side == "south" else box.yMin()
    along.setdefault(base, []).append((bit, position))
for base, bits in along.items():
    positions = [position for _, position in sorted(bits)]
    if any(b <= a for a, b in zip(positions, positions[1:])):
        problems.append(f"{base} is not in ascending bit order "
                        f"({'west to east' if base not in ('in_llr', 'dr_llr') else 'south to north'})")
south = [(boxes[0].xMin(), bterm.getName()) for bterm in block.getBTerms()
         if bterm.getSigType() not in ("POWER", "GROUND")
         for boxes in [[box for pin in bterm.getBPins() for box in pin.getBoxes()]]
         if boxes and boxes[0].yMin() == die.yMin()]
if not south or min(south)[1] != "clk":
    problems.append("clk is not the westmost pin of the south edge")
check("pins", problems)

# SCAN CHAINS
problems = []
excluded = set(flow["SCAN_EXCLUDE"].split())


def loads(net, pin_name):
    """Instances whose pin_name the net reaches, through buffers and inverters."""
    found, bterms, nets = [], [], [net]
    while nets:
        current = nets.pop()
        bterms += [bterm.getName() for bterm in current.getBTerms()
                   if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal():
                continue
            if PASS_THROUGH.match(inst.getMaster().getName()):
                nets += [out.getNet() for out in inst.getITerms()
                         if out.isOutputSignal() and out.getNet() is not None]
            elif iterm.getMTerm().getName() == pin_name:
                found.append(inst)
    return found, bterms


chains = []
seen = set()
chain_count = int(flow["SCAN_CHAINS"])
for index in range(chain_count):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        problems.append(f"scan_in[{index}] does not exist")
        continue
    flops, _ = loads(scan_in.getNet(), "SI")
    chain = []
    ends = []
    while len(flops) == 1 and flops[0].getName() not in seen:
        flop = flops[0]
        seen.add(flop.getName())
        chain.append(bare(flop.getName()))
        out = flop.findITerm("QN")
        if out is None or out.getNet() is None:
            break
        flops, ends = loads(out.getNet(), "SI")
    if len(flops) > 1:
        problems.append(f"chain {index} forks after {len(chain)} flops")
    if f"scan_out[{index}]" not in ends:
        problems.append(f"chain {index} does not end at scan_out[{index}]")
    bad = excluded.intersection(chain)
    if bad:
        problems.append(f"chain {index} holds synchroniser or divider flops: {' '.join(sorted(bad))}")
    chains.append(len(chain))
if len(chains) != chain_count:
    problems.append(f"{len(chains)} chains, not {chain_count}")
if chains and max(chains) - min(chains) > 1:
    problems.append(f"chain lengths range from {min(chains)} to {max(chains)}")
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in seen:
        problems.append(f"{bare(inst.getName())} is in no chain")
for name in excluded:
    inst = block.findInst(name)
    if inst is None:
        problems.append(f"excluded flop {name} not found")
    elif inst.getMaster().getName().startswith("SDF"):
        problems.append(f"excluded flop {name} is a scan flop")
check("scan chains", problems)
if chains:
    print(f"     {len(chains)} chains of {min(chains)} to {max(chains)} flops")

# ROUTING LAYERS
problems = []
top = tech.findLayer("M7").getRoutingLevel()
for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "CLOCK_WIRE_LAYER", "PIN_LAYERS_WEST",
             "PIN_LAYERS_EAST", "PIN_LAYERS_SOUTH"):
    for layer_name in flow[name].split():
        layer = tech.findLayer(layer_name)
        if layer is None or layer.getRoutingLevel() == 0:
            problems.append(f"{name} names {layer_name}, which is no routing layer")
        elif layer.getRoutingLevel() > top:
            problems.append(f"{name} uses {layer_name}, above M7")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top:
                problems.append(f"{bterm.getName()} has a pin on {box.getTechLayer().getName()}")
check("routing layers", problems)

# PLACEMENT STATUS
unplaced = [bare(inst.getName()) for inst in block.getInsts() if not inst.isPlaced()]
check("placed instances", [f"{len(unplaced)} unplaced, such as {', '.join(unplaced[:5])}"]
      if unplaced else [])

print(f"check_floorplan: {len(passed)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
