#!/usr/bin/env python3
"""Spare-cell islands of a placed or routed DEF: their state, their reach, and a table of them."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import numpy

SPARE = re.compile(r"^(spare_\d+)_")


class SpareError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, flags=re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, flags=re.M)
            if size and kind:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if not sizes:
        raise SpareError("no cell size in the LEF files")
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not units:
        raise SpareError(f"{path}: no UNITS")
    scale = float(units.group(1))
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise SpareError(f"{path}: no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not head:
            raise SpareError(f"{path}: cannot read component '{entry.strip()[:60]}'")
        if not place:
            raise SpareError(f"{path}: {head.group(1)} is not placed")
        components[head.group(1)] = (head.group(2), place.group(1), int(place.group(2)) / scale,
                                     int(place.group(3)) / scale, place.group(4))
    if len(components) != int(section.group(1)):
        raise SpareError(f"{path}: COMPONENTS declares {section.group(1)} and lists {len(components)}")

    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, flags=re.M | re.S)
    if not nets:
        raise SpareError(f"{path}: no NETS section")
    pins = {}
    for entry in nets.group(1).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            raise SpareError(f"{path}: cannot read net '{entry.strip()[:60]}'")
        connections = entry.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            pins[(instance, pin)] = head.group(1)
    return components, pins


def read_config(path):
    """Spare mix, tie master and fanout limit of a level's layout settings."""
    text = Path(path).read_text()
    gates = re.search(r"^\s*set\s+spare_gates\s+\{([^}]*)\}", text, flags=re.M)
    tie = re.search(r"^\s*set\s+spare_tie\s+(\S+)\s*$", text, flags=re.M)
    fanout = re.search(r"^\s*set\s+max_fanout\s+(\d+)\s*$", text, flags=re.M)
    for value, name in ((gates, "spare_gates"), (tie, "spare_tie"), (fanout, "max_fanout")):
        if not value:
            raise SpareError(f"{path}: no {name}")
    mix = gates.group(1).split()
    if not mix:
        raise SpareError(f"{path}: spare_gates is empty")
    return Counter(mix), tie.group(1), int(fanout.group(1))


def read_placement_report(path):
    """Islands and spare cells (ties included) that the placement stage made."""
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise SpareError(f"{path}, line {number}: cannot read '{line.strip()}'")
        figures[words[0]] = words[1]
    try:
        return int(figures["spare_islands"]), int(figures["spare_cells"])
    except KeyError as error:
        raise SpareError(f"{path}: no {error.args[0]}")
    except ValueError as error:
        raise SpareError(f"{path}: {error}")


def centre(component, sizes):
    master, _, x, y, orient = component
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def islands_of(components):
    islands = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            islands.setdefault(match.group(1), []).append((name, component))
    return islands


def check_state(components, pins, islands, tie_master, directions, used):
    """Every spare fixed, and its inputs on an island tie and its outputs free unless an ECO uses it."""
    members_of = {}
    for key, net in pins.items():
        members_of.setdefault(net, []).append(key)
    faults = []
    for island, members in islands.items():
        for name, (master, status, *_rest) in members:
            if status != "FIXED":
                faults.append(f"{name} is {status}, not FIXED")
            if name in used:
                continue
            for pin, direction in directions.get(master, {}).items():
                net = pins.get((name, pin))
                others = [key for key in members_of.get(net, []) if key != (name, pin)] if net else []
                if direction == "OUTPUT" and master != tie_master and others:
                    faults.append(f"{name}/{pin} drives {net}")
                if direction == "INPUT":
                    ties = [key for key in others if components.get(key[0], ("",))[0] == tie_master]
                    if not ties:
                        faults.append(f"{name}/{pin} is not tied")
    return faults


def tie_loads(pins, islands, tie_master, directions):
    """Loads on the output of every spare tie, by tie."""
    members_of = {}
    for key, net in pins.items():
        members_of.setdefault(net, []).append(key)
    loads = {}
    for members in islands.values():
        for name, (master, *_rest) in members:
            if master != tie_master:
                continue
            outputs = [pin for pin, direction in directions.get(master, {}).items() if direction == "OUTPUT"]
            if not outputs:
                raise SpareError(f"no output pin of {master} in the LEF files")
            loads[name] = sum(len(members_of.get(pins.get((name, pin)), [])) - 1
                              for pin in outputs if pins.get((name, pin)))
    return loads


def read_used(path, components):
    """Spares that a metal-only ECO took, from its stage report: {spare: ECO cell}."""
    used = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] != ["cell"]:
            continue
        if len(words) < 4:
            raise SpareError(f"cannot read '{line}' in {path}")
        cell, spare, master = words[1:4]
        if components.get(spare, ("",))[0] != master:
            raise SpareError(f"{path} maps {cell} onto {spare} ({master}), which the layout does not hold")
        used[spare] = cell
    if not used:
        raise SpareError(f"no mapped cell in {path}")
    return used


def read_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), flags=re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if direction and not (use and use.group(1) in ("POWER", "GROUND")):
                    pins[pin.group(1)] = direction.group(1)
            directions[match.group(1)] = pins
    return directions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=150.0, help="farthest cell from a whole island, um")
    parser.add_argument("--config", required=True, help="the level's layout settings, for the spare mix and ties")
    parser.add_argument("--placement-report", required=True, help="the spare report of the placement stage")
    parser.add_argument("--state", action="store_true", help="also check that every spare is fixed, tied and free")
    parser.add_argument("--used", help="the metal-only ECO stage's report, whose mapped spares are in use")
    parser.add_argument("--table", help="write the spare table here")
    parser.add_argument("--out", help="also write the report here")
    options = parser.parse_args()

    try:
        mix_wanted, tie, fanout_limit = read_config(options.config)
        islands_placed, cells_placed = read_placement_report(options.placement_report)
        sizes = read_lef_sizes(options.lef)
        directions = read_directions(options.lef)
        components, pins = read_def(options.def_file)
        unknown = sorted({component[0] for component in components.values()} - set(sizes))
        if unknown:
            raise SpareError(f"no LEF size for {', '.join(unknown[:5])}")
        islands = islands_of(components)
        if not islands:
            raise SpareError("no spare cell in the layout")
        loads = tie_loads(pins, islands, tie, directions)
        used = read_used(options.used, components) if options.used else {}
    except (SpareError, OSError, UnicodeDecodeError) as error:
        print(f"spares: {error}")
        return 2

    lines = []
    failures = []

    # Mix of each island, against the settings and the placement stage
    kinds = {island: Counter(component[0] for _, component in members if component[0] != tie)
             for island, members in islands.items()}
    mix = sorted(mix_wanted)
    whole = [island for island in islands if kinds[island] == mix_wanted]
    spare_count = sum(sum(masters.values()) for masters in kinds.values())
    tie_count = sum(len(members) for members in islands.values()) - spare_count
    area = sum(sizes[component[0]][0] * sizes[component[0]][1]
               for members in islands.values() for _, component in members)
    lines.append(f"islands {len(islands)}, {len(whole)} with the set mix, {islands_placed} placed")
    lines.append(f"spares {spare_count}, ties {tie_count}, area {area:.1f} um2, "
                 f"{spare_count + tie_count} cells against {cells_placed} placed")
    lines.append(f"set mix {sum(mix_wanted.values())} spares of {len(mix)} types")
    if len(islands) != islands_placed:
        failures.append(f"{len(islands)} islands in the layout, {islands_placed} placed")
    if spare_count + tie_count != cells_placed:
        failures.append(f"{spare_count + tie_count} spare cells in the layout, {cells_placed} placed")
    for island in sorted(set(islands) - set(whole)):
        lacking = mix_wanted - kinds[island]
        extra = kinds[island] - mix_wanted
        failures.append(f"{island} differs from the set mix: " +
                        ", ".join([f"lacks {count} {master}" for master, count in sorted(lacking.items())] +
                                  [f"has {count} more {master}" for master, count in sorted(extra.items())]))
    missing_types = sorted(set(mix_wanted) - {master for masters in kinds.values() for master in masters})
    if missing_types:
        failures.append(f"no island holds {', '.join(missing_types)}")

    # Fanout of the ties
    busiest = max(loads, key=loads.get) if loads else None
    if busiest:
        lines.append(f"tie loads at most {loads[busiest]} ({busiest}), limit {fanout_limit}")
    for name, count in sorted(loads.items()):
        if count > fanout_limit:
            failures.append(f"{name} drives {count} inputs, over the limit of {fanout_limit}")

    # Reach of the islands as placed
    cells = [name for name, component in components.items()
             if sizes[component[0]][2] in ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL")
             and not SPARE.match(name)]
    if not cells:
        failures.append("no standard cell to reach")
    elif not whole:
        failures.append("no island with the set mix to measure the reach from")
    else:
        points = numpy.array([centre(components[name], sizes) for name in cells])
        reach = numpy.full(len(cells), numpy.inf)
        for island in whole:
            worst_type = numpy.zeros(len(cells))
            for master in mix:
                members = numpy.array([centre(component, sizes) for _, component in islands[island]
                                       if component[0] == master])
                distance = numpy.min(numpy.hypot(points[:, None, 0] - members[None, :, 0],
                                                 points[:, None, 1] - members[None, :, 1]), axis=1)
                worst_type = numpy.maximum(worst_type, distance)
            reach = numpy.minimum(reach, worst_type)
        worst = int(numpy.argmax(reach))
        beyond = int(numpy.sum(reach > options.reach))
        lines.append(f"cells {len(cells)}, farthest {reach[worst]:.1f} um ({cells[worst]}), "
                     f"mean {numpy.mean(reach):.1f} um, limit {options.reach:.0f} um, {beyond} beyond")
        if beyond:
            failures.append(f"{beyond} cells lie over {options.reach:.0f} um from a whole island")

    # What an ECO has left: the nearest free spare of each type, from any
    # island, since a later fix can take its types from several. Reported,
    # not judged, because the reach rule is one of the islands as placed.
    if used and cells:
        points = numpy.array([centre(components[name], sizes) for name in cells])
        free = numpy.zeros(len(cells))
        for master in mix:
            members = numpy.array([centre(component, sizes) for island in islands.values()
                                   for name, component in island if component[0] == master and name not in used])
            if len(members) == 0:
                failures.append(f"no free {master} left")
                continue
            distance = numpy.full(len(cells), numpy.inf)
            for start in range(0, len(members), 64):
                chunk = members[start:start + 64]
                distance = numpy.minimum(distance, numpy.min(numpy.hypot(points[:, None, 0] - chunk[None, :, 0],
                                                                         points[:, None, 1] - chunk[None, :, 1]),
                                                             axis=1))
            free = numpy.maximum(free, distance)
        farthest = int(numpy.argmax(free))
        lines.append(f"used {len(used)} spares in {len({SPARE.match(name).group(1) for name in used})} islands; "
                     f"free spares of every type: farthest {free[farthest]:.1f} um ({cells[farthest]}), "
                     f"{int(numpy.sum(free > options.reach))} cells over {options.reach:.0f} um")

    # State
    if options.state:
        faults = check_state(components, pins, islands, tie, directions, used)
        lines.append(f"state: {len(faults)} faults")
        failures.extend(faults[:20])
        if len(faults) > 20:
            failures.append(f"and {len(faults) - 20} more faults")

    if options.table:
        rows = ["instance,master,x_um,y_um,orientation,island,use"]
        for island in sorted(islands):
            for name, (master, _, x, y, orient) in sorted(islands[island]):
                rows.append(f"{name},{master},{x:.2f},{y:.2f},{orient},{island},{used.get(name, 'free')}")
        Path(options.table).parent.mkdir(parents=True, exist_ok=True)
        Path(options.table).write_text("\n".join(rows) + "\n")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("spares: " + ("FAIL" if failures else "pass"))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if options.out:
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
