#!/usr/bin/env python3
"""Summary of the routed fix round's sessions before and after its edits.

Run as: python3 eco/fix_report.py STEM, with FIX_HOLD_MARGIN_PS and FIX_SLEW_MARGIN_PS set.
Reads STEM_before_CORNER_MODE.txt and STEM_after_CORNER_MODE.txt, as eco/fix_list.tcl writes
them, and fails on a missing file or a line that it does not know.
"""
import os
import sys

stem = sys.argv[1]
margin = float(os.environ["FIX_HOLD_MARGIN_PS"])
slew_margin = float(os.environ["FIX_SLEW_MARGIN_PS"])
sessions = [(corner, mode) for corner in ("FF", "SS") for mode in ("func", "shift")]


def read(stage, corner, mode):
    path = f"{stem}_{stage}_{corner}_{mode}.txt"
    if not os.path.isfile(path):
        sys.exit(f"fix_report: {path} is missing")
    figures = {"setup": None, "hold": None, "hold_lines": [], "slew_lines": []}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        # Names are written as Tcl list elements, in braces where they hold brackets.
        fields = [field.strip("{}") for field in line.split()]
        if not fields:
            continue
        if fields[0] == "wns" and len(fields) == 7:
            figures["setup"] = float(fields[4])
            figures["hold"] = float(fields[6])
        elif fields[0] == "hold" and len(fields) == 3:
            figures["hold_lines"].append((fields[1], float(fields[2])))
        elif fields[0] == "setup" and len(fields) == 3:
            pass
        elif fields[0] == "holdswap" and len(fields) == 7:
            pass
        elif fields[0] == "swapsetup" and len(fields) == 4:
            pass
        elif fields[0] == "slew" and len(fields) == 6:
            figures["slew_lines"].append((fields[1], float(fields[4])))
        else:
            sys.exit(f"fix_report: {path}:{number}: unknown line: {line}")
    if figures["setup"] is None:
        sys.exit(f"fix_report: {path} has no wns line")
    return figures


print("fix round sessions (ps)      setup WNS before/after   hold WNS before/after")
over = {}
for corner, mode in sessions:
    before = read("before", corner, mode)
    after = read("after", corner, mode)
    print(f"  {corner} {mode:6}                  {before['setup']:8.1f} {after['setup']:8.1f}"
          f"          {before['hold']:8.1f} {after['hold']:8.1f}")
    for stage, figures in (("before", before), ("after", after)):
        counts = over.setdefault(stage, {"hold_negative": set(), "hold_margin": set(),
                                         "slew_over": set(), "slew_near": set()})
        for pin, slack in figures["hold_lines"]:
            counts["hold_margin"].add(pin)
            if slack < 0:
                counts["hold_negative"].add(pin)
        # A slew line's figure is the worst slew slack over the driver's listed pins.
        for pin, slack in figures["slew_lines"]:
            counts["slew_near"].add(pin)
            if slack < 0:
                counts["slew_over"].add(pin)
for stage in ("before", "after"):
    counts = over[stage]
    print(f"{stage:6} hold endpoints under 0 ps {len(counts['hold_negative'])}, within {margin:g} ps "
          f"{len(counts['hold_margin'])}; slew drivers over the limit {len(counts['slew_over'])}, "
          f"within {slew_margin:g} ps of it {len(counts['slew_near'])}")
    for pin in sorted(counts["hold_negative"] | counts["slew_over"]):
        print(f"  {pin}")
