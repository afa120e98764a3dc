#!/usr/bin/env python3
"""Area of the hold-repair buffers of a layout, as a share of its cell area."""

import argparse
import fnmatch
import sys
from pathlib import Path

from check_floorplan import read_def
from gate_netlist import NetlistError, read_liberty, single_input_cells

# Wragby-GSC requirements, Targets
HOLD_SHARE_PCT = 8.0

# Cells that carry no logic: fill, decap, antenna diodes and taps
PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "subclass": "", "area": 0.0}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
                masters[name]["subclass"] = words[2] if len(words) > 2 else ""
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF after hold repair")
    parser.add_argument("--before", help="DEF just before hold repair; new buffers are counted")
    parser.add_argument("--pattern", default="hold*", help="name of the buffers that hold repair inserts")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    try:
        masters = read_masters(args.lef)
        buffers = {cell for cell, (_, _, inverting) in single_input_cells(read_liberty(args.liberty)).items()
                   if not inverting}
        components = read_def(args.layout)["components"]
        earlier = set(read_def(args.before)["components"]) if args.before else None
    except (NetlistError, OSError, AttributeError, ValueError) as error:
        print(f"hold_buffers: cannot read the inputs: {error}")
        return 1

    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in masters})
    if unknown:
        print(f"hold_buffers: no LEF for {', '.join(unknown[:5])}")
        return 1

    cell_area = 0.0
    cells = 0
    hold_area = 0.0
    hold_count = 0
    for name, entry in components.items():
        master = masters[entry["master"]]
        if master["class"] != "CORE" or master["subclass"] in PHYSICAL_CLASSES:
            continue
        cells += 1
        cell_area += master["area"]
        if entry["master"] not in buffers:
            continue
        added = name not in earlier if earlier is not None else fnmatch.fnmatchcase(name, args.pattern)
        if added:
            hold_count += 1
            hold_area += master["area"]

    if cells == 0:
        print("hold_buffers: no standard cell in the layout")
        return 1
    share = 100.0 * hold_area / cell_area
    how = f"new since {args.before}" if earlier is not None else f"named {args.pattern}"
    print(f"{args.level or args.layout}: {cells} cells, {cell_area:.0f} um2; hold buffers ({how}) "
          f"{hold_count}, {hold_area:.0f} um2, {share:.2f}% of cell area (limit {HOLD_SHARE_PCT:.0f}%)")
    passed = share < HOLD_SHARE_PCT
    print("hold buffers: " + ("pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
