#!/usr/bin/env python3
# Run as: python3 scripts/liberty_arcs.py OUT.txt MODEL.lib...
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
SIMPLE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
TABLE = re.compile(r'\s*(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;\s*$')

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("models", nargs="+")
parser.add_argument("--load", type=float, default=5.0, help="load for clock-to-output, in the "
                                                           "model's capacitance unit")
args = parser.parse_args()


def parse(path):
    """The Liberty file as nested groups of kind, name, attributes and children."""
    root = {"kind": "file", "name": path, "attrs": {}, "children": []}
    stack = [root]
    for number, line in enumerate(open(path), start=1):
        match = GROUP.match(line)
        if match:
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif line.strip() == "}":
            if len(stack) == 1:
                sys.exit(f"liberty_arcs: {path}:{number}: unbalanced brace")
            stack.pop()
        else:
            match = TABLE.match(line) or SIMPLE.match(line)
            if match:
                stack[-1]["attrs"][match.group(1)] = match.group(2)
    if len(stack) != 1:
        sys.exit(f"liberty_arcs: {path} ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def at_load(table, load):
    """The table's value at a load, interpolated linearly, or its one value."""
    values = numbers(table["attrs"].get("values", ""))
    index = numbers(table["attrs"].get("index_1", ""))
    if len(values) == 1 or not index:
        return values[0] if values else None
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if load <= x1 or (x1, y1) == (index[-1], values[-1]):
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    return values[-1]


def bus_ranges(names):
    """in_llr[0], in_llr[1] ... as in_llr[191:0]."""
    bits = defaultdict(list)
    singles = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    parts = []
    for base, indices in bits.items():
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts += [f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]"
                  for low, high in reversed(runs)]
    return sorted(parts + singles)


def worst(values):
    values = [value for value in values if value is not None]
    return f"{max(values):10.1f}" if values else f"{'-':>10s}"


def summary(path):
    root = parse(path)
    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if len(libraries) != 1:
        sys.exit(f"liberty_arcs: {path} holds {len(libraries)} libraries")
    library = libraries[0]
    cells = [group for group in library["children"] if group["kind"] == "cell"]
    if len(cells) != 1:
        sys.exit(f"liberty_arcs: {path} holds {len(cells)} cells")
    time_unit = library["attrs"].get("time_unit", "?")
    lines = [f"{os.path.basename(path)}: library {library['name']}, cell {cells[0]['name']}, "
             f"time unit {time_unit}"]

    # PORTS AND ARCS
    ports = []
    for group in cells[0]["children"]:
        if group["kind"] == "pin":
            ports.append((group, group["attrs"].get("direction")))
        elif group["kind"] == "bus":
            for pin in group["children"]:
                if pin["kind"] == "pin":
                    direction = pin["attrs"].get("direction", group["attrs"].get("direction"))
                    ports.append((pin, direction))
    kinds = Counter()
    groups = defaultdict(lambda: {"ports": 0, "direction": set(), "setup": [], "hold": [],
                                  "output": [], "tree": []})
    bare = []
    for pin, direction in ports:
        timings = [group for group in pin["children"] if group["kind"] == "timing"]
        if not timings:
            bare.append(pin["name"])
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        entry = groups[base]
        entry["ports"] += 1
        entry["direction"].add(direction or "?")
        for timing in timings:
            kind = timing["attrs"].get("timing_type", "combinational")
            kinds[kind] += 1
            tables = {table["kind"]: table for table in timing["children"]}
            if kind.startswith("setup"):
                entry["setup"] += [at_load(tables[name], 0) for name in
                                   ("rise_constraint", "fall_constraint") if name in tables]
            elif kind.startswith("hold"):
                entry["hold"] += [at_load(tables[name], 0) for name in
                                  ("rise_constraint", "fall_constraint") if name in tables]
            elif kind in ("rising_edge", "falling_edge", "combinational"):
                entry["output"] += [at_load(tables[name], args.load) for name in
                                    ("cell_rise", "cell_fall") if name in tables]
            elif kind.endswith("clock_tree_path"):
                entry["tree"] += [(kind, at_load(tables[name], 0)) for name in
                                  ("cell_rise", "cell_fall") if name in tables]
    lines.append("  arcs: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # BY PORT GROUP
    lines.append(f"  {'ports':16s} {'dir':6s} {'bits':>4s} {'setup max':>10s} {'hold max':>10s} "
                 f"{'clk to out at ' + format(args.load, 'g'):>22s}")
    for base, entry in sorted(groups.items()):
        outputs = [value for value in entry["output"] if value is not None]
        output = f"{min(outputs):10.1f} to {max(outputs):8.1f}" if outputs else f"{'-':>22s}"
        lines.append(f"  {base:16s} {'/'.join(sorted(entry['direction'])):6s} {entry['ports']:4d} "
                     f"{worst(entry['setup'])} {worst(entry['hold'])} {output}")
        trees = defaultdict(list)
        for kind, value in entry["tree"]:
            trees[kind].append(f"{value:.1f}")
        for kind, values in sorted(trees.items(), reverse=True):
            lines.append(f"  {'':16s} {kind}, rise and fall: {' and '.join(values)}")
    lines.append("  ports without any arc: " + (", ".join(bus_ranges(bare)) if bare else "none"))
    return lines, len(ports), bare


report = []
for path in args.models:
    if not os.path.isfile(path):
        sys.exit(f"liberty_arcs: {path} does not exist")
    lines, count, bare = summary(path)
    report += lines + [""]
    print(f"liberty_arcs: {os.path.basename(path)}, {count} ports, {len(bare)} without any arc")
with open(args.out, "w") as handle:
    handle.write(f"Generated by scripts/liberty_arcs.py from the timing models below. Values are "
                 f"in each model's time unit, and clock-to-output is read at a load of "
                 f"{args.load:g} in its capacitance unit.\n\n")
    handle.write("\n".join(report))
