#!/usr/bin/env python3
# Run as: python3 scripts/power_breakdown.py [SIGNOFF_DIR] [--estimate DIR]
import argparse
import gzip
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
GROUPS = [
    ("macro_clock", "Macro clock pins"),
    ("macro_other", "Macro other pins and leakage"),
    ("macro_estimate", "Macro estimate (limits file)"),
    ("clock", "Clock network"),
    ("register", "Registers"),
    ("hold", "Hold buffers"),
    ("port", "Port buffers"),
    ("other", "Other logic"),
]
FULL_RATE = 0.99   # of the clk port's transition rate
TOLERANCE = 0.01


class Failure(Exception):
    pass


# CLOCK TRACE
# Runs inside 'openroad -python', which has OpenDB but no timer.
def trace(database, stops_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    stops = set(json.load(open(stops_path)))
    instances = {inst.getName().replace("\\", ""): inst.getMaster().getName()
                 for inst in block.getInsts()}
    blocks = sorted({inst.getMaster().getName() for inst in block.getInsts()
                     if inst.getMaster().isBlock()})
    physical = sorted({master.getName() for master in {inst.getMaster() for inst in block.getInsts()}
                       if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms())})

    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        json.dump({"error": "the database has no connected port clk"}, open(out_path, "w"))
        return
    cells, sinks, loads = {}, [], []
    seen, pending = set(), [port.getNet()]
    while pending:
        net = pending.pop()
        if net.getId() in seen or net.getSigType() in ("POWER", "GROUND"):
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getName().replace("\\", "")
            master = inst.getMaster().getName()
            if master in stops or inst.getMaster().isBlock():
                sinks.append([name, master, iterm.getMTerm().getName()])
                continue
            cells[name] = master
            outputs = [out.getNet() for out in inst.getITerms()
                       if out.isOutputSignal() and out.getNet() is not None]
            if not outputs:
                loads.append(name)
            pending.extend(outputs)
    json.dump({"instances": instances, "blocks": blocks, "physical": physical, "cells": cells, "sinks": sinks,
               "loads": loads, "nets": len(seen)}, open(out_path, "w"))


if len(sys.argv) == 5 and sys.argv[1] == "--trace":
    trace(*sys.argv[2:])
    sys.exit(0)


# LIBERTY
def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def cell_kinds(paths):
    """Every cell of the files as register, clock_gate or logic, and the file of each."""
    kinds, origins = {}, {}
    cell = None
    pattern = re.compile(r'^\s*(?:cell\s*\(\s*"?([^")\s]+)"?\s*\)|(ff|latch|ff_bank|latch_bank)\s*\(|'
                         r'(clock_gating_integrated_cell)\s*:)', re.M)
    for path in paths:
        for match in pattern.finditer(read_text(path)):
            if match.group(1):
                cell = match.group(1)
                kinds[cell] = "logic"
                origins[cell] = path
            elif cell and match.group(3):
                kinds[cell] = "clock_gate"
            elif cell and kinds[cell] != "clock_gate":
                kinds[cell] = "register"
    return kinds, origins


TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|([(){}:;,])')


def parse_liberty(path):
    """The file as nested groups: {'kind', 'name', 'attrs', 'groups'}."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens, quoted = [], set()
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            quoted.add(len(tokens))
        tokens.append(match.group(1) if match.group(1) is not None else match.group(2) or match.group(3))
    position = 0

    def symbol(index):
        return None if index in quoted or index >= len(tokens) else tokens[index]

    def group_body(group):
        nonlocal position
        while position < len(tokens):
            if symbol(position) == "}":
                position += 1
                return group
            name = tokens[position]
            position += 1
            if symbol(position) == ":":
                group["attrs"][name] = tokens[position + 1]
                position += 2
            elif symbol(position) == "(":
                position += 1
                arguments = []
                while symbol(position) != ")":
                    if position >= len(tokens):
                        raise Failure(f"{path}: unbalanced parenthesis after {name}")
                    if symbol(position) != ",":
                        arguments.append(tokens[position])
                    position += 1
                position += 1
                if symbol(position) == "{":
                    position += 1
                    child = {"kind": name, "name": ",".join(arguments), "attrs": {}, "groups": []}
                    group["groups"].append(group_body(child))
                    continue
                group["attrs"][name] = arguments
            else:
                raise Failure(f"{path}: cannot parse near '{name}'")
            if symbol(position) == ";":
                position += 1
        if group["kind"] != "file":
            raise Failure(f"{path}: the file ends inside {group['kind']}({group['name']})")
        return group

    return group_body({"kind": "file", "name": str(path), "attrs": {}, "groups": []})


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def unit_scale(text, units):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise Failure(f"unit '{text}' not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


def clock_pin_energies(path):
    """{(cell, pin): joules per edge} for every clock pin of the file's cells."""
    library = parse_liberty(path)["groups"][0]
    capacitance = library["attrs"].get("capacitive_load_unit")
    voltage = library["attrs"].get("voltage_unit")
    if not capacitance or not voltage:
        raise Failure(f"{path}: no capacitive_load_unit or voltage_unit")
    # OpenSTA reads internal energy in capacitance unit x voltage unit squared.
    scale = unit_scale("".join(capacitance), {"pf": 1e-12, "ff": 1e-15}) \
        * unit_scale(voltage, {"v": 1.0, "mv": 1e-3}) ** 2
    templates = {group["name"]: group for group in library["groups"]
                 if group["kind"] in ("power_lut_template", "lu_table_template")}
    energies = {}
    for cell in children(library, "cell"):
        for pin in children(cell, "pin"):
            if pin["attrs"].get("clock") != "true":
                continue
            models = children(pin, "internal_power")
            if len(models) != 1 or "when" in models[0]["attrs"]:
                raise Failure(f"{path}: {cell['name']}/{pin['name']} has {len(models)} internal_power "
                              "groups or a 'when'; expected exactly one plain group")
            edges = []
            for kind in ("rise_power", "fall_power"):
                tables = children(models[0], kind)
                if len(tables) != 1:
                    raise Failure(f"{path}: {cell['name']}/{pin['name']} has no {kind}")
                values = [float(value) for text in tables[0]["attrs"].get("values", [])
                          for value in text.replace(" ", "").split(",") if value]
                if not values:
                    raise Failure(f"{path}: {cell['name']}/{pin['name']} {kind} has no values")
                # A table that varies with slew cannot be evaluated here, since no slews are read.
                if max(values) - min(values) > 1e-9 * max(abs(value) for value in values):
                    template = templates.get(tables[0]["name"], {"attrs": {}})
                    raise Failure(f"{path}: {cell['name']}/{pin['name']} {kind} varies with "
                                  f"{template['attrs'].get('variable_1', 'its index')}")
                edges.append(values[0] * scale)
            energies[(cell["name"], pin["name"])] = sum(edges) / 2
    return energies


# INPUTS
def read_instances(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: row not understood: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                raise Failure(f"{path}:{number}: the kinds do not add up to the total")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        raise Failure(f"{path}: no activity for the clk port")
    return activity


def power_tcl_libraries(path):
    match = re.search(r"^set ::so::libs \[list (.*)\]$", Path(path).read_text(), re.M)
    if not match:
        raise Failure(f"{path}: no ::so::libs")
    return re.findall(r'"([^"]+)"', match.group(1))


def run_trace(database, kinds):
    with tempfile.TemporaryDirectory() as folder:
        stops = Path(folder, "stops.json")
        out = Path(folder, "trace.json")
        json.dump(sorted(cell for cell, kind in kinds.items() if kind == "register"), open(stops, "w"))
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", __file__, "--trace",
                                 str(database), str(stops), str(out)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not out.exists():
            raise Failure(f"clock trace in openroad failed:\n{result.stdout[-2000:]}")
        traced = json.load(open(out))
    if "error" in traced:
        raise Failure(traced["error"])
    return traced


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("signoff", nargs="?", default="build/signoff/harq_combiner",
                    help="sign-off folder of the design")
parser.add_argument("--odb", help="database (default: the folder's layout/final.odb)")
parser.add_argument("--limits", help="limits file (default: signoff/NAME.limits.toml)")
parser.add_argument("--liberty", nargs="+",
                    help="Liberty files (default: those read by the folder's power/power.tcl)")
parser.add_argument("--estimate", metavar="DIR",
                    help="output folder of scripts/power_estimate.tcl (instances.tsv, activity.tcl), "
                         "which is not compared with report.json")
args = parser.parse_args()


def located(path):
    path = Path(path)
    return path if path.is_absolute() or path.exists() else REPOSITORY / path


signoff = located(args.signoff)
name = signoff.name
limits_path = located(args.limits or f"signoff/{name}.limits.toml")
if args.estimate:
    instances_path = Path(args.estimate) / "instances.tsv"
    activity_path = Path(args.estimate) / "activity.tcl"
else:
    instances_path = signoff / "power" / "instances.tsv"
    activity_path = signoff / "activity" / "activity.tcl"
if args.estimate and not args.odb:
    sys.exit("power_breakdown: --estimate needs the --odb that the estimate was made on")
database = Path(args.odb) if args.odb else signoff / "layout" / "final.odb"

try:
    import tomllib
    for path in [limits_path, instances_path, activity_path, database]:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    libraries = args.liberty or power_tcl_libraries(signoff / "power" / "power.tcl")
    for path in libraries:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")

    rows = read_instances(instances_path)
    activity = read_activity(activity_path)
    macro_estimates = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw")
    if not macro_estimates:
        raise Failure(f"{limits_path}: no [power.macro_mw] table")
    KINDS, origins = cell_kinds(libraries)
    traced = run_trace(database, KINDS)

    # CONSISTENCY
    if set(rows) != set(traced["instances"]):
        missing = sorted(set(traced["instances"]) - set(rows))
        extra = sorted(set(rows) - set(traced["instances"]))
        raise Failure(f"{instances_path} and {database} differ: {len(missing)} instances missing "
                      f"(e.g. {missing[:3]}), {len(extra)} not in the database (e.g. {extra[:3]})")
    for instance, (cell, *_) in rows.items():
        if traced["instances"][instance] != cell:
            raise Failure(f"{instance} is {cell} in {instances_path}, "
                          f"{traced['instances'][instance]} in the database")
    macro_cells = set(traced["blocks"])
    energies = {}
    for cell in macro_cells:
        if cell not in origins:
            raise Failure(f"macro {cell} is in no Liberty file")
    for path in sorted({origins[cell] for cell in macro_cells}):
        energies.update(clock_pin_energies(path))

    # CLASSIFICATION
    groups = {key: [0.0, 0.0, 0.0] for key, _ in GROUPS}
    members = Counter()
    macro_count = Counter()
    clock_pins = []
    for instance, (cell, internal, switching, leakage) in rows.items():
        if cell in macro_cells:
            macro_count[cell] += 1
            pins = [pin for (owner, pin) in energies if owner == cell]
            if not pins:
                raise Failure(f"{instance}: no clock pin with an internal energy in the Liberty of {cell}")
            clock_internal = 0.0
            for pin in pins:
                key = f"{instance}.{pin}"
                if key not in activity:
                    raise Failure(f"{activity_path}: no activity for the macro clock pin {key}")
                power = energies[(cell, pin)] * activity[key][0]
                clock_pins.append((key, cell, pin, activity[key][0], power))
                clock_internal += power
            if clock_internal > internal * (1 + 1e-6):
                raise Failure(f"{instance}: the clock pins take {clock_internal * 1e3:.4f} mW, more than "
                              f"the macro's internal power of {internal * 1e3:.4f} mW")
            groups["macro_clock"][0] += clock_internal
            groups["macro_other"][0] += internal - clock_internal
            groups["macro_other"][1] += switching
            groups["macro_other"][2] += leakage
            members["macro_clock"] += 1
            members["macro_other"] += 1
            continue
        # Taps and fillers have no Liberty view. They are counted with the logic at their zero power.
        if cell not in KINDS and (cell not in traced["physical"] or internal or switching or leakage):
            raise Failure(f"{instance}: cell {cell} is in no Liberty file, so it cannot be classified")
        if instance in traced["cells"]:
            key = "clock"
        elif KINDS.get(cell) == "register":
            key = "register"
        elif KINDS.get(cell) == "clock_gate":
            raise Failure(f"{instance}: clock gate {cell} is not reached from the clk port")
        elif instance.startswith("hold"):
            key = "hold"
        elif re.fullmatch(r"(input|output)\d+", instance):
            key = "port"
        else:
            key = "other"
        for index, value in enumerate((internal, switching, leakage)):
            groups[key][index] += value
        members[key] += 1

    missing = sorted(set(macro_estimates) ^ set(macro_count))
    if missing:
        raise Failure(f"{limits_path}: [power.macro_mw] and the database's macros differ in {missing}")
    estimate_mw = sum(macro_estimates[cell] * count for cell, count in macro_count.items())
    members["macro_estimate"] = sum(macro_count.values())

    reached = Counter((cell, pin) for _, cell, pin in traced["sinks"] if cell in macro_cells)
    for key, cell, pin, *_ in clock_pins:
        if not reached[(cell, pin)]:
            raise Failure(f"the clock trace does not reach {key}")
    if sum(reached.values()) != len(clock_pins):
        raise Failure(f"the clock trace reaches {sum(reached.values())} macro pins, "
                      f"the Liberty clock pins are {len(clock_pins)}")
except Failure as error:
    sys.exit(f"power_breakdown: {error}")

# TABLE
liberty_mw = [sum(group[index] for group in groups.values()) * 1e3 for index in range(3)]
total_mw = sum(liberty_mw) + estimate_mw
rows_mw = []
for key, label in GROUPS:
    if key == "macro_estimate":
        rows_mw.append((label, members[key], None, None, None, estimate_mw))
    else:
        internal, switching, leakage = (value * 1e3 for value in groups[key])
        rows_mw.append((label, members[key], internal, switching, leakage,
                        internal + switching + leakage))


def cell_text(value):
    return "" if value is None else f"{value:.2f}"


widths = [max(len(row[0]) for row in rows_mw + [("Total",)]), 9, 10, 10, 10, 10, 7]
rule = "  ".join("=" * width for width in widths)
heading = ["Group", "Instances", "Internal", "Switching", "Leakage", "Total", "Share"]
units = ["", "", "mW", "mW", "mW", "mW", "%"]


def line(fields):
    return "  ".join(str(field).ljust(width) if index == 0 else str(field).rjust(width)
                     for index, (field, width) in enumerate(zip(fields, widths))).rstrip()


if args.estimate:
    print(f"Power estimate of {name} from {instances_path}")
    print("This is an estimate from global-routing parasitics (placement ones where the database has no "
          "routing guides) and an earlier sign-off run's activity, not a sign-off figure.")
else:
    print(f"Power of {name} from {instances_path}")
print(f"Database {database}")
print()
print(rule)
print(line(heading))
print(line(units))
print(rule)
for label, count, internal, switching, leakage, total in rows_mw:
    print(line([label, count, cell_text(internal), cell_text(switching), cell_text(leakage),
                f"{total:.2f}", f"{100 * total / total_mw:.1f}"]))
print(rule)
print(line(["Total", len(rows), *(f"{value:.2f}" for value in liberty_mw), f"{total_mw:.2f}", "100.0"]))
print(rule)
print()
print(f"The macro estimate is the limits file's [power.macro_mw] for {members['macro_estimate']} macros "
      f"({', '.join(f'{count} x {cell} at {macro_estimates[cell]} mW' for cell, count in sorted(macro_count.items()))}). "
      f"It has no kinds, so the kind columns of the total hold the Liberty power alone "
      f"({sum(liberty_mw):.2f} mW).")

# MACRO CLOCK PINS
print()
print(f"Macro clock pins: {len(clock_pins)}, internal energy per edge from the Liberty:")
for (cell, pin), energy in sorted(energies.items()):
    if cell in macro_cells:
        print(f"  {cell} {pin}: {energy * 1e12:.3f} pJ")
reference = activity["clk"][0]
full = [pin for pin in clock_pins if pin[3] >= FULL_RATE * reference]
lower = [pin for pin in clock_pins if pin[3] < FULL_RATE * reference]
print(f"Clock pins at the full clock rate (at least {FULL_RATE:.0%} of the clk port's "
      f"{reference:.4g} transitions/s): {len(full)} pins, {sum(pin[4] for pin in full) * 1e3:.2f} mW")
print(f"Clock pins at a lower rate: {len(lower)} pins, {sum(pin[4] for pin in lower) * 1e3:.2f} mW")
for key, cell, pin, rate, power in sorted(lower):
    print(f"  {key}: {rate:.4g} transitions/s ({rate / reference:.1%}), {power * 1e3:.2f} mW")

# CLOCK NETWORK
kinds = Counter()
for instance, cell in traced["cells"].items():
    if KINDS.get(cell) == "clock_gate":
        kinds["clock gates"] += 1
    elif instance in traced["loads"]:
        kinds["dummy loads"] += 1
    elif re.match(r"(BUF|HB|CKBUF)", cell):
        kinds["buffers"] += 1
    elif re.match(r"(INV|CKINV)", cell):
        kinds["inverters"] += 1
    else:
        kinds["other cells (" + cell + ")"] += 1
sinks = Counter("macro" if cell in macro_cells else "register" for _, cell, _ in traced["sinks"])
registers = sum(1 for cell, *_ in rows.values() if KINDS.get(cell) == "register")
print()
print(f"Clock network: {len(traced['cells'])} cells on {traced['nets']} nets traced from the clk port "
      f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}). "
      f"The trace ends at {sinks['register']} register pins and {sinks['macro']} macro pins; "
      f"the design has {registers} registers.")

# SIGN-OFF FIGURE
if args.estimate:
    print()
    print(f"Estimated total {total_mw:.2f} mW, not compared with a sign-off figure.")
    sys.exit(0)
report_path = signoff / "report.json"
try:
    signed = json.load(open(report_path))["figures"]["power_mw"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"power_breakdown: {report_path}: no figures.power_mw ({error})")
difference = total_mw - signed
print()
print(f"Sign-off power_mw in report.json is {signed:.2f} mW, this total is {total_mw:.2f} mW "
      f"({difference:+.2f} mW, {100 * difference / signed:+.2f}%, at most {TOLERANCE:.0%} allowed).")
if abs(difference) > TOLERANCE * abs(signed):
    sys.exit("power_breakdown: the total differs from report.json by more than "
             f"{TOLERANCE:.0%}")
