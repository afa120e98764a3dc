#!/usr/bin/env python3
"""Cells, area and registers by unit, from the per-module cell report of a synthesis that kept the hierarchy."""

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

from census import read_cell_list, split_statements, strip_comments


class BreakdownError(Exception):
    pass


# Per-module cell report

HEADER = re.compile(r"^=== (\S+|design hierarchy) ===$")
COUNT_ROW = re.compile(r"^\s+(\d+)\s+(-|\d+\.\d+)\s+(\S.*)$")
AREA_ROW = re.compile(r"^\s+Chip area for (?:top )?module '\\?(\S+)': (\d+\.\d+)$")
SEQUENTIAL_ROW = re.compile(r"^\s+of which used for sequential elements: \d+\.\d+ \(\d+\.\d+%\)$")


def read_report(path):
    """Leaf cells and submodules of each module, and the totals of the hierarchy section."""
    modules = {}
    totals = None
    current = None
    in_submodules = False
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        header = HEADER.match(line)
        if header:
            name = header.group(1)
            current = {"cells": {}, "submodules": {}, "declared": None, "area": None}
            if name == "design hierarchy":
                totals = current
            elif name in modules:
                raise BreakdownError(f"{where}: module {name} listed twice")
            else:
                modules[name] = current
            in_submodules = False
            continue
        if current is None:
            raise BreakdownError(f"{where}: text before the first module")
        if AREA_ROW.match(line):
            current["area"] = float(AREA_ROW.match(line).group(2))
            continue
        if SEQUENTIAL_ROW.match(line):
            continue
        row = COUNT_ROW.match(line)
        if not row:
            raise BreakdownError(f"{where}: cannot read '{line.strip()}'")
        count = int(row.group(1))
        area = None if row.group(2) == "-" else float(row.group(2))
        label = row.group(3)
        if area is None and label in ("ports", "port bits") and not in_submodules:
            continue
        if area is None and label == "submodules":
            in_submodules = True
            continue
        if area is None and in_submodules and " " not in label:
            current["submodules"][label] = count
            continue
        if area is not None and label == "cells":
            current["declared"] = (count, area)
            continue
        if area is not None and " " not in label:
            current["cells"][label] = (count, area)
            continue
        raise BreakdownError(f"{where}: cannot read '{line.strip()}'")

    if not modules:
        raise BreakdownError(f"{path}: no module found")
    if totals is None:
        raise BreakdownError(f"{path}: no design hierarchy section")
    for name, module in list(modules.items()) + [("design hierarchy", totals)]:
        if module["declared"] is None:
            raise BreakdownError(f"{path}: module {name} has no cells line")
        count = sum(cells for cells, _ in module["cells"].values())
        area = sum(area for _, area in module["cells"].values())
        if count != module["declared"][0] or abs(area - module["declared"][1]) > 0.01:
            raise BreakdownError(f"{path}: module {name} lists {count} cells of {area:.3f} um2 "
                                 f"and declares {module['declared'][0]} of {module['declared'][1]:.3f}")
    return modules, totals


# Instance tree from the netlist

def read_instances(path, module_names):
    """Instances of kept modules in each module, as (module, instance name)."""
    text = strip_comments(Path(path).read_text())
    instances = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        found = []
        for statement in split_statements(body[body.find(";") + 1:]):
            if len(statement) >= 2 and statement[0].lstrip("\\") in module_names:
                found.append((statement[0].lstrip("\\"), statement[1].lstrip("\\")))
        instances[name] = found
    missing = sorted(set(module_names) - set(instances))
    if missing:
        raise BreakdownError(f"{path}: modules of the report missing from the netlist: {', '.join(missing)}")
    return instances


def base_name(module):
    """Module name without the variant suffixes of parameters and copies."""
    return re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", module)


# Figures

FIELDS = ("cells", "area", "registers", "clock_gates", "macros", "macro_area")


def own_figures(module, kinds, macros, blackboxes, name):
    figures = dict.fromkeys(FIELDS, 0)
    for cell, (count, area) in module["cells"].items():
        if cell in blackboxes:
            continue
        if cell in macros:
            figures["macros"] += count
            figures["macro_area"] += area
            continue
        if cell not in kinds:
            raise BreakdownError(f"module {name}: cell {cell} is neither approved, a macro nor a black box")
        figures["cells"] += count
        figures["area"] += area
        if kinds[cell] == "sequential":
            figures["registers"] += count
        elif kinds[cell] == "clock_gate":
            figures["clock_gates"] += count
    return figures


def add(total, figures):
    for field in FIELDS:
        total[field] += figures[field]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="per-module cell report")
    parser.add_argument("--netlist", required=True, help="hierarchical netlist of the same run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cells.txt written by cell_list.py")
    parser.add_argument("--macro", action="append", default=[], help="a memory macro, shown apart")
    parser.add_argument("--blackbox", action="append", default=[], help="a hardened block, not counted")
    parser.add_argument("--apart", action="append", default=[],
                        help="module pattern taken out of its unit into a row of its own")
    parser.add_argument("--detail", action="append", default=[],
                        help="module name whose instances get an 'of which' row under their unit")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        kinds = read_cell_list(options.cells)
        modules, totals = read_report(options.report)
        if options.top not in modules:
            raise BreakdownError(f"{options.report}: top module {options.top} not found")
        instances = read_instances(options.netlist, set(modules))
        for name, module in modules.items():
            counted = collections.Counter(child for child, _ in instances[name])
            if counted != collections.Counter(module["submodules"]):
                raise BreakdownError(f"module {name}: the report and the netlist disagree on its submodules")
        own = {name: own_figures(module, kinds, options.macro, options.blackbox, name)
               for name, module in modules.items()}
    except (BreakdownError, OSError, UnicodeDecodeError) as error:
        print(f"unit_breakdown: {error}", file=sys.stderr)
        return 2

    def is_apart(module):
        return any(fnmatch.fnmatch(module, pattern) for pattern in options.apart)

    rows = []

    def collect(module, path, unit, details):
        add(unit, own[module])
        for child, instance in instances[module]:
            child_path = f"{path}/{instance}" if path else instance
            if is_apart(child):
                apart = dict.fromkeys(FIELDS, 0)
                collect(child, child_path, apart, collections.defaultdict(lambda: dict.fromkeys(FIELDS, 0)))
                rows.append((child_path, base_name(child), apart, {}))
                continue
            if base_name(child) in options.detail:
                part = dict.fromkeys(FIELDS, 0)
                collect(child, child_path, part, details)
                add(unit, part)
                add(details[base_name(child)], part)
                details[base_name(child)]["instances"] = details[base_name(child)].get("instances", 0) + 1
                continue
            collect(child, child_path, unit, details)

    top_own = dict(own[options.top])
    rows.append((f"{options.top} (own cells)", options.top, top_own, {}))
    for child, instance in instances[options.top]:
        unit = dict.fromkeys(FIELDS, 0)
        details = collections.defaultdict(lambda: dict.fromkeys(FIELDS, 0))
        if is_apart(child):
            collect(child, instance, unit, details)
            rows.append((instance, base_name(child), unit, {}))
            continue
        start = len(rows)
        collect(child, instance, unit, details)
        rows.insert(start, (instance, base_name(child), unit, dict(details)))

    # The units must add up to the report's own total of the hierarchy.
    total = dict.fromkeys(FIELDS, 0)
    for _, _, figures, _ in rows:
        add(total, figures)
    blackbox_count = sum(count for cell, (count, _) in totals["cells"].items() if cell in options.blackbox)
    expected_cells = totals["declared"][0] - blackbox_count - total["macros"]
    expected_area = totals["declared"][1] - total["macro_area"]
    if total["cells"] != expected_cells or abs(total["area"] - expected_area) > 0.1:
        print(f"unit_breakdown: units add up to {total['cells']} cells of {total['area']:.1f} um2, "
              f"the hierarchy section to {expected_cells} of {expected_area:.1f}", file=sys.stderr)
        return 2

    header = ("Unit", "Module", "Cells", "Area um2", "Share", "Registers", "Clock gates", "SRAM um2")
    lines = []
    for instance, module, figures, details in rows:
        share = f"{100 * figures['area'] / total['area']:.1f}%"
        lines.append((instance, module, f"{figures['cells']:,}", f"{figures['area']:,.0f}", share,
                      f"{figures['registers']:,}", f"{figures['clock_gates']}",
                      f"{figures['macro_area']:,.0f}" if figures["macros"] else ""))
        for name, part in sorted(details.items()):
            lines.append((f"  of which {part['instances']} x {name}", "", f"{part['cells']:,}",
                          f"{part['area']:,.0f}", f"{100 * part['area'] / total['area']:.1f}%",
                          f"{part['registers']:,}", f"{part['clock_gates']}", ""))
    lines.append(("Total", "", f"{total['cells']:,}", f"{total['area']:,.0f}", "100.0%",
                  f"{total['registers']:,}", f"{total['clock_gates']}", f"{total['macro_area']:,.0f}"))

    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_row(row):
        return "  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    text = [rule, format_row(header), rule]
    text += [format_row(row) for row in lines[:-1]]
    text += [rule, format_row(lines[-1]), rule]
    notes = ["Standard cells only."]
    if total["macros"]:
        notes.append(f"{total['macros']} SRAM macros of {total['macro_area']:,.0f} um2 are shown apart.")
    if blackbox_count:
        notes.append(f"{blackbox_count} instances of {', '.join(options.blackbox)} are black boxes, not counted.")
    report = "\n".join(text + [""] + notes) + "\n"
    print(report, end="")
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
