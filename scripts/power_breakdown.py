#!/usr/bin/env python3
"""Area and workload power of each level by group, from the sign-off power table and the final DEF."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

from census import read_cell_list


class BreakdownError(Exception):
    pass


# Inputs

def read_power(path):
    """Instance to (cell, total power in W), from the sign-off per-instance table."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BreakdownError(f"{path}: not a per-instance power table")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            parts = [float(value) for value in fields[2:]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: cannot read '{line}'") from None
        if abs(sum(parts[:3]) - parts[3]) > 1e-9 + 1e-6 * abs(parts[3]):
            raise BreakdownError(f"{path}:{number}: the parts do not add up to the total")
        if fields[0] in power:
            raise BreakdownError(f"{path}:{number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], parts[3])
    return power


def def_statements(text, section):
    found = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.M | re.S)
    if not found:
        raise BreakdownError(f"no {section} section")
    statements = [part.split() for part in re.split(r";\s*\n", found.group(2)) if part.strip()]
    for words in statements:
        if words[0] != "-":
            raise BreakdownError(f"{section}: cannot read '{' '.join(words[:6])}'")
    if len(statements) != int(found.group(1)):
        raise BreakdownError(f"{section} declares {found.group(1)} and lists {len(statements)}")
    return statements


def read_def(path):
    """Components (instance to master) and nets (net to [(instance or PIN, pin)]) of a layout."""
    text = Path(path).read_text()
    components = {}
    for words in def_statements(text, "COMPONENTS"):
        components[words[1].replace("\\", "")] = words[2]
    nets = {}
    for words in def_statements(text, "NETS"):
        terms = []
        position = 2
        while position < len(words) and words[position] == "(":
            if words[position + 3] != ")":
                raise BreakdownError(f"net {words[1]}: cannot read its connections")
            terms.append((words[position + 1].replace("\\", ""), words[position + 2].replace("\\", "")))
            position += 4
        nets[words[1].replace("\\", "")] = terms
    return components, nets


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[name] = float(words[1]) * float(words[3])
            elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    if not areas:
        raise BreakdownError("no cell size found in the LEF files")
    return areas


def read_liberty_pins(paths):
    """Cell to {pin: (direction, is clock)}; bus pins by their bus name.

    A clock pin is marked clock, or clocks a flip-flop or opens a latch of the cell.
    """
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        clocking = []
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if found and depth == 1:
                cell = cells.setdefault(found.group(1), {})
                clocking = []
            found = re.match(r"(clocked_on|enable)\s*:\s*\"([^\"]*)\"", text)
            if found and cell is not None and pin is None:
                clocking += re.findall(r"[A-Za-z_]\w*", found.group(2))
            found = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if found and cell is not None and pin is None:
                pin = found.group(2)
                pin_depth = depth
                cell[pin] = ["", False]
            if pin is not None:
                found = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if found and not cell[pin][0]:
                    cell[pin][0] = found.group(1)
                if re.match(r"clock\s*:\s*\"?true\"?", text):
                    cell[pin][1] = True
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1 and cell is not None:
                for name in clocking:
                    if name in cell:
                        cell[name][1] = True
                cell = None
    if not cells:
        raise BreakdownError("no cell found in the Liberty files")
    return cells


# Clock network

def clock_network(components, nets, kinds, pins):
    """Buffers and inverters whose outputs reach only clock pins, directly or through other such cells."""

    def pin_of(instance, pin):
        master = components.get(instance)
        if master is None:
            raise BreakdownError(f"a net names instance {instance}, which the layout does not hold")
        cell = pins.get(master)
        if cell is None:
            raise BreakdownError(f"no Liberty view of {master}")
        entry = cell.get(pin) or cell.get(re.sub(r"\[\d+\]$", "", pin))
        if entry is None:
            raise BreakdownError(f"{master} has no pin {pin} in its Liberty view")
        return entry

    sinks_of = {}
    for terms in nets.values():
        driver = None
        sinks = []
        for instance, pin in terms:
            if instance == "PIN":
                sinks.append(None)
                continue
            direction, clock = pin_of(instance, pin)
            if direction == "output":
                driver = instance
            else:
                sinks.append((instance, clock))
        if driver is not None:
            sinks_of[driver] = sinks

    network = {name for name, master in components.items()
               if kinds.get(master) in ("buffer", "inverter") and sinks_of.get(name)}
    changed = True
    while changed:
        changed = False
        for name in sorted(network):
            for sink in sinks_of[name]:
                if sink is None or not (sink[1] or sink[0] in network):
                    network.discard(name)
                    changed = True
                    break
    return network


# Groups

AREA_GROUPS = ["logic", "repair and port buffers", "hold buffers", "clock buffers", "registers",
               "clock gates", "ties"]
APART_GROUPS = ["SRAM macros", "fill", "decap", "antenna diodes", "taps", "other physical"]
POWER_GROUPS = ["clock network", "registers", "combinational", "SRAMs", "fill, decap and diodes"]


def classify(name, master, kinds, macros, network, hold_prefix):
    """(area group, power group) of one instance."""
    kind = kinds.get(master)
    if master in macros:
        return "SRAM macros", "SRAMs"
    if kind == "physical":
        if "fill" in master:
            return "fill", "fill, decap and diodes"
        if "decap" in master:
            return "decap", "fill, decap and diodes"
        if "antenna" in master:
            return "antenna diodes", "fill, decap and diodes"
        if "tap" in master:
            return "taps", "fill, decap and diodes"
        return "other physical", "fill, decap and diodes"
    if kind == "sequential":
        return "registers", "registers"
    if kind == "clock_gate":
        return "clock gates", "clock network"
    if kind == "tie":
        return "ties", "combinational"
    if kind in ("buffer", "inverter"):
        if name in network:
            return "clock buffers", "clock network"
        if kind == "buffer" and name.startswith(hold_prefix):
            return "hold buffers", "combinational"
        if kind == "buffer":
            return "repair and port buffers", "combinational"
        return "logic", "combinational"
    if kind == "logic":
        return "logic", "combinational"
    raise BreakdownError(f"instance {name}: cell {master} is neither approved, a macro nor a block")


def breakdown(level, options, kinds, areas, pins):
    power = read_power(level["power"])
    components, nets = read_def(level["def"])
    if set(power) != set(components):
        only_power = sorted(set(power) - set(components))[:3]
        only_layout = sorted(set(components) - set(power))[:3]
        raise BreakdownError(f"{level['name']}: the power table and the layout list other instances "
                             f"(power only: {only_power}, layout only: {only_layout})")
    network = clock_network(components, nets, kinds, pins)
    units = unit_by_cone(components, nets, pins, options.macro, kinds, level["name"])

    area = collections.Counter()
    count = collections.Counter()
    watts = collections.Counter()
    blocks = collections.Counter()
    register_watts = collections.Counter()
    register_count = collections.Counter()
    unit_watts = collections.defaultdict(collections.Counter)
    for name, master in components.items():
        if master in options.block:
            if power[name][1] != 0.0:
                raise BreakdownError(f"{level['name']}: block {name} carries power of its own in the table")
            blocks[master] += 1
            continue
        if master not in areas:
            raise BreakdownError(f"no LEF size of {master}")
        area_group, power_group = classify(name, master, kinds, options.macro, network, options.hold_prefix)
        area[area_group] += areas[master]
        count[area_group] += 1
        watts[power_group] += power[name][1]
        unit_watts[units[name]][UNIT_GROUPS[area_group]] += power[name][1]
        if area_group == "registers":
            register_watts[unit_of(name, level["name"])] += power[name][1]
            register_count[unit_of(name, level["name"])] += 1
    return {"area": area, "count": count, "watts": watts, "blocks": blocks,
            "register_watts": register_watts, "register_count": register_count, "unit_watts": unit_watts}


# Unit of every instance
# Registers, gates and macros keep their RTL path. A cell that synthesis or
# layout named takes the unit that most of its loads belong to, so logic goes
# with the registers it feeds and a clock buffer with the registers it clocks.
UNIT_GROUPS = {"logic": "logic", "ties": "logic", "repair and port buffers": "repair and hold buffers",
               "hold buffers": "repair and hold buffers", "clock buffers": "clock tree",
               "clock gates": "clock tree", "registers": "registers", "SRAM macros": "SRAMs",
               "fill": "physical", "decap": "physical", "antenna diodes": "physical", "taps": "physical",
               "other physical": "physical"}
UNIT_COLUMNS = ["clock tree", "registers", "logic", "repair and hold buffers", "SRAMs", "physical"]


def unit_by_cone(components, nets, pins, macros, kinds, level):
    loads = collections.defaultdict(list)
    for terms in nets.values():
        driver = None
        sinks = []
        for instance, pin in terms:
            if instance == "PIN":
                sinks.append(None)
                continue
            cell = pins.get(components[instance], {})
            entry = cell.get(pin) or cell.get(re.sub(r"\[\d+\]$", "", pin))
            if entry and entry[0] == "output":
                driver = instance
            else:
                sinks.append(instance)
        if driver is not None:
            loads[driver] += sinks

    def named(instance):
        master = components[instance]
        return ("." in instance and instance.split(".")[0] != instance
                and (kinds.get(master) in ("sequential", "clock_gate") or master in macros
                     or any(part.startswith("u_") for part in instance.split(".")[:-1])))

    units = {}
    for instance in components:
        if named(instance) or kinds.get(components[instance]) == "sequential":
            units[instance] = unit_of(instance, level)
    own = f"{level} (own)"
    pending = [instance for instance in components if instance not in units]
    for start in pending:
        if start in units:
            continue
        stack = [start]
        visiting = {start}
        while stack:
            instance = stack[-1]
            waiting = [load for load in loads.get(instance, []) if load is not None and load not in units
                       and load not in visiting]
            if waiting:
                stack.extend(waiting)
                visiting.update(waiting)
                continue
            stack.pop()
            votes = collections.Counter(own if load is None else units.get(load, own)
                                        for load in loads.get(instance, []))
            units[instance] = votes.most_common(1)[0][0] if votes else own
    return units


def unit_of(instance, level):
    """Unit of a register by its RTL name: the path down to the first u_ instance."""
    parts = instance.split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:depth + 1])
    return f"{level} (own)"


def report_figures(path):
    figures = json.loads(Path(path).read_text())["figures"]
    for key in ("power_mw", "macro_power_mw", "cell_area_um2", "macro_area_um2", "core_area_um2",
                "die_area_um2", "utilisation_pct"):
        if key not in figures:
            raise BreakdownError(f"{path}: no figure {key}")
    return figures


# Tables

def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME,POWER,DEF,REPORT,COPIES",
                        help="level name, sign-off power table, final DEF, sign-off report.json and "
                             "the number of its copies in the block")
    parser.add_argument("--cells", required=True, help="cells.txt written by cell_list.py")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a memory macro")
    parser.add_argument("--block", action="append", default=[], help="a hardened block with its own run")
    parser.add_argument("--hold-prefix", default="hold", help="name prefix of the hold repair's buffers")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    levels = []
    for text in options.level:
        fields = text.split(",")
        if len(fields) != 5 or not fields[4].isdigit():
            parser.error(f"--level {text}: give NAME,POWER,DEF,REPORT,COPIES")
        levels.append(dict(zip(("name", "power", "def", "report"), fields), copies=int(fields[4])))

    try:
        kinds = read_cell_list(options.cells)
        areas = read_lef_areas(options.lef)
        pins = read_liberty_pins(options.liberty)
        for level in levels:
            level.update(breakdown(level, options, kinds, areas, pins))
            level["figures"] = report_figures(level["report"])
    except (BreakdownError, OSError, UnicodeDecodeError, KeyError, ValueError, IndexError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 2

    # Each level's own power must be the report's, less the power of the blocks it holds.
    own_power = {level["name"]: sum(level["watts"].values()) * 1e3 for level in levels}
    for level in levels:
        held = sum(count * own_power.get(block, 0.0) for block, count in level["blocks"].items())
        missing = [block for block in level["blocks"] if block not in own_power]
        if missing:
            print(f"power_breakdown: {level['name']} holds {', '.join(missing)}, which is not given as a level",
                  file=sys.stderr)
            return 2
        expected = level["figures"]["power_mw"] - held
        if abs(own_power[level["name"]] - expected) > 0.001 * expected:
            print(f"power_breakdown: {level['name']}: the table adds up to {own_power[level['name']]:.3f} mW, "
                  f"the report less its blocks to {expected:.3f} mW", file=sys.stderr)
            return 2
        level["held_mw"] = held

    names = [level["name"] for level in levels]
    lines = ["Standard-cell area after layout (um2)", ""]
    rows = []
    for group in AREA_GROUPS:
        rows.append([group] + [f"{level['area'][group]:,.0f} ({level['count'][group]:,})" for level in levels])
    rows.append(["standard cells"] + [f"{sum(level['area'][group] for group in AREA_GROUPS):,.0f} "
                                      f"({sum(level['count'][group] for group in AREA_GROUPS):,})"
                                      for level in levels])
    for group in APART_GROUPS:
        if any(level["count"][group] for level in levels):
            rows.append([group] + [f"{level['area'][group]:,.0f} ({level['count'][group]:,})" for level in levels])
    rows.append(["cell area (report)"] + [f"{level['figures']['cell_area_um2']:,.0f}" for level in levels])
    rows.append(["core (report)"] + [f"{level['figures']['core_area_um2']:,.0f}" for level in levels])
    rows.append(["die (report)"] + [f"{level['figures']['die_area_um2']:,.0f}" for level in levels])
    rows.append(["utilization (report)"] + [f"{level['figures']['utilisation_pct']:.2f}%" for level in levels])
    lines += table(["Group (instances)"] + names, rows)

    lines += ["", "Workload power at the typical corner (mW), each level's own cells", ""]
    rows = []
    block_total = collections.Counter()
    for level in levels:
        for group in POWER_GROUPS:
            block_total[group] += level["copies"] * level["watts"][group] * 1e3
    whole = sum(block_total.values())
    for group in POWER_GROUPS:
        rows.append([group] + [f"{level['watts'][group] * 1e3:.3f}" for level in levels]
                    + [f"{block_total[group]:.3f}", f"{100 * block_total[group] / whole:.1f}%"])
    rows.append(["own total"] + [f"{own_power[name]:.3f}" for name in names] + [f"{whole:.3f}", "100.0%"])
    rows.append(["copies in the block"] + [str(level["copies"]) for level in levels] + ["", ""])
    rows.append(["report power_mw"] + [f"{level['figures']['power_mw']:.3f}" for level in levels] + ["", ""])
    rows.append(["of which held blocks"] + [f"{level['held_mw']:.3f}" for level in levels] + ["", ""])
    lines += table(["Group"] + names + ["Block", "Share"], rows)

    for level in levels:
        lines += ["", f"Register power of {level['name']} by unit (mW)", ""]
        total = sum(level["register_watts"].values())
        rows = [[unit, f"{level['register_count'][unit]:,}", f"{watts * 1e3:.3f}", f"{100 * watts / total:.1f}%"]
                for unit, watts in sorted(level["register_watts"].items(), key=lambda item: -item[1])]
        rows.append(["all registers", f"{sum(level['register_count'].values()):,}", f"{total * 1e3:.3f}", "100.0%"])
        lines += table(["Unit", "Registers", "Power", "Share"], rows)

    for level in levels:
        lines += ["", f"Workload power of {level['name']} by unit and group (mW)", ""]
        rows = []
        ranked = sorted(level["unit_watts"].items(), key=lambda item: -sum(item[1].values()))
        for unit, groups in ranked:
            rows.append([unit] + [f"{groups[column] * 1e3:.3f}" for column in UNIT_COLUMNS]
                        + [f"{sum(groups.values()) * 1e3:.3f}"])
        rows.append(["all units"] + [f"{sum(groups[column] for groups in level['unit_watts'].values()) * 1e3:.3f}"
                                     for column in UNIT_COLUMNS]
                    + [f"{sum(sum(groups.values()) for groups in level['unit_watts'].values()) * 1e3:.3f}"])
        lines += table(["Unit"] + UNIT_COLUMNS + ["total"], rows)

    cells = []
    for level in levels:
        for unit, groups in level["unit_watts"].items():
            for column in UNIT_COLUMNS:
                cells.append((level["copies"] * groups[column] * 1e3, level["name"], unit, column))
    cells.sort(reverse=True)
    lines += ["", "Costliest unit groups in the block (mW, all copies)", ""]
    rows = [[name, unit, column, f"{watts:.3f}"] for watts, name, unit, column in cells[:10]]
    lines += table(["Level", "Unit", "Group", "Block"], rows)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
