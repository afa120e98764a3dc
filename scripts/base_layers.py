#!/usr/bin/env python3
"""Base-layer check of a metal-only ECO: its GDS and DEF against those of the base release."""

import argparse
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter

# Layers that a metal-only ECO may change, with every datatype of their GDS layer numbers
METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
METAL_NAME = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    pass


# Layer map and layer names

def read_map(path):
    """Metal and via layer numbers of a DEF-to-GDS layer map, by name."""
    numbers = {}
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"layer map {path}: {error}")
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise CheckError(f"layer map {path}, line {number}: unparsed: {line.strip()}")
        # NAME lines give the text layer of the layer named in their second column (Metal1/PIN).
        name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
        if METAL_NAME.match(name):
            numbers.setdefault(name, set()).add(int(words[2]))
    missing = [name for name in METAL_STACK if name not in numbers]
    if missing:
        raise CheckError(f"layer map {path} names no GDS layer for {' '.join(missing)}")
    shared = [name for name in numbers if len(numbers[name]) != 1]
    if shared:
        raise CheckError(f"layer map {path} gives several GDS layers for {' '.join(shared)}")
    return {name: numbers[name].pop() for name in numbers}


def read_layer_names(path, metal_numbers):
    """Names of the kit's layers by (layer, datatype), from the KLayout layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer names {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        found = re.match(r"^(\d+)/(\d+)(@\d+)?$", source.strip())
        if not found:
            continue
        names[(int(found.group(1)), int(found.group(2)))] = name.strip()
    if not names:
        raise CheckError(f"layer names {path}: no layer with a name and a GDS source")

    # The names must agree with the map's numbers, or the classification is not to be trusted.
    for (layer, datatype), name in names.items():
        stack_name = name.split(".")[0]
        if layer in metal_numbers and metal_numbers[layer] != stack_name:
            raise CheckError(f"{path} names {layer}/{datatype} {name}, the layer map gives {metal_numbers[layer]}")
        if stack_name in METAL_STACK and metal_numbers.get(layer) != stack_name:
            raise CheckError(f"{path} puts {name} on GDS layer {layer}, which the layer map does not")
    return names


# GDS

def read_gds(path, label):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{label} GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{label} GDS {path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")
    return layout


def compare_gds(base, eco, threads):
    """XOR of every layer of the two top cells, hierarchically, and the difference of their texts."""
    import klayout.db as db
    store = db.DeepShapeStore()
    store.threads = threads
    layers = sorted({(info.layer, info.datatype) for layout in (base, eco)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    dbu = base.dbu
    results = []
    for layer, datatype in layers:
        regions, marks, counts, text_counts = [], [], [], []
        for layout in (base, eco):
            index = layout.find_layer(layer, datatype)
            if index is None:
                index = layout.layer(layer, datatype)
            shapes = layout.top_cell().begin_shapes_rec(index)
            region = db.Region(shapes, store)
            texts = db.Texts(shapes, store)
            regions.append(region)
            counts.append(region.count())
            text_counts.append(texts.count())
            # Each text becomes a small box that carries its string as a property, so that a
            # boolean with the same-property constraint finds moved and renamed texts alike.
            marks.append(texts.polygons(1, 1))
        difference = regions[0] ^ regions[1]
        text_difference = (marks[0].not_(marks[1], db.Region.SamePropertiesConstraint).count() +
                           marks[1].not_(marks[0], db.Region.SamePropertiesConstraint).count())
        box = difference.bbox()
        results.append({
            "layer": (layer, datatype), "base": counts[0], "eco": counts[1],
            "xor": difference.count(), "area": difference.area() * dbu * dbu,
            "box": None if box.empty() else box.to_dtype(dbu),
            "texts": tuple(text_counts), "text_difference": text_difference,
        })
    return results


# DEF

HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "REGIONS",
            "GROUPS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "STYLES", "SLOTS", "PROPERTYDEFINITIONS"}
UNCOUNTED_SECTIONS = {"PROPERTYDEFINITIONS"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "POLYGON", "RECT", "VIA"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
               "FREQUENCY", "XTALK", "SHIELDNET", "VPIN", "SUBNET", "PROPERTY", "VOLTAGE"}


def def_statements(path):
    """(line number, section, tokens) of every statement of a DEF, in order."""
    try:
        file = open(path)
    except OSError as error:
        raise CheckError(f"DEF {path}: {error}")
    section = None
    pending = []
    start = 0
    ended = False
    with file:
        for number, line in enumerate(file, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise CheckError(f"DEF {path}, line {number}: text after END DESIGN")
            if not pending:
                start = number
                if words[0] == "END":
                    if len(words) != 2:
                        raise CheckError(f"DEF {path}, line {number}: unparsed: {line.strip()}")
                    if words[1] == "DESIGN" and section is None:
                        ended = True
                    elif words[1] != section:
                        raise CheckError(f"DEF {path}, line {number}: END {words[1]} inside {section}")
                    section = None
                    continue
                if section is None and words[0] in SECTIONS:
                    section = words[0]
                    if section not in UNCOUNTED_SECTIONS:
                        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                            raise CheckError(f"DEF {path}, line {number}: unparsed: {line.strip()}")
                        yield number, section, ["COUNT", words[1]]
                    continue
                if section is None and words[0] not in HEADER_STATEMENTS:
                    raise CheckError(f"DEF {path}, line {number}: unparsed: {line.strip()}")
                if section is not None and section not in UNCOUNTED_SECTIONS and words[0] != "-":
                    raise CheckError(f"DEF {path}, line {number}: unparsed in {section}: {line.strip()}")
            pending.extend(words)
            if pending[-1] == ";":
                yield start, section, pending
                pending = []
    if pending:
        raise CheckError(f"DEF {path}, line {start}: statement without its ';'")
    if not ended:
        raise CheckError(f"DEF {path}: no END DESIGN, the file is cut short")


def parse_component(words):
    if len(words) < 4:
        raise ValueError("too short")
    entry = {"master": words[2], "status": "UNPLACED", "location": None, "orientation": None}
    position = 3
    while words[position] != ";":
        if words[position] != "+":
            raise ValueError(f"'{words[position]}' where '+' was expected")
        key = words[position + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            bracket, x, y, close, orientation = words[position + 2:position + 7]
            if bracket != "(" or close != ")" or orientation not in ORIENTATIONS:
                raise ValueError(f"location of {key}")
            entry.update(status=key, location=(int(x), int(y)), orientation=orientation)
            position += 7
        elif key == "UNPLACED":
            position += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            position += 3
        elif key in ("HALO", "ROUTEHALO", "PROPERTY", "GENERATE"):
            position += 2
            while words[position] not in ("+", ";"):
                position += 1
        else:
            raise ValueError(f"unknown keyword + {key}")
    return entry


def parse_net(words):
    """Connections and wiring segments of a NETS or SPECIALNETS statement."""
    connections = set()
    position = 2
    while words[position] == "(" or words[position] == "MUSTJOIN":
        if words[position] == "MUSTJOIN":
            position += 1
        close = words.index(")", position)
        if close - position < 3:
            raise ValueError("connection without an instance and a pin")
        connections.add((words[position + 1], words[position + 2]))
        position = close + 1
    segments = []
    while words[position] != ";":
        if words[position] != "+":
            raise ValueError(f"'{words[position]}' where '+' was expected")
        key = words[position + 1]
        if key not in WIRING and key not in NET_OPTIONS:
            raise ValueError(f"unknown keyword + {key}")
        end = position + 2
        while not (words[end] == ";" or (words[end] == "+" and (words[end + 1] in WIRING or words[end + 1] in NET_OPTIONS))):
            end += 1
        if key in WIRING:
            kind = key
            segment = []
            for word in words[position + 2:end]:
                if word == "NEW":
                    segments.append((kind, " ".join(segment)))
                    segment = []
                else:
                    segment.append(word)
            segments.append((kind, " ".join(segment)))
        position = end
    return connections, Counter(segments)


def parse_pin(words):
    """Shapes, places and other clauses of a PINS statement, each in the order given."""
    entry = {"layers": [], "places": [], "rest": []}
    position = 2
    while words[position] != ";":
        if words[position] != "+":
            raise ValueError(f"'{words[position]}' where '+' was expected")
        end = position + 2
        while words[end] not in ("+", ";"):
            end += 1
        clause = " ".join(words[position + 1:end])
        key = words[position + 1]
        if key in ("LAYER", "POLYGON", "VIA"):
            entry["layers"].append(clause)
        elif key in ("PLACED", "FIXED", "COVER"):
            entry["places"].append(clause)
        else:
            entry["rest"].append(clause)
        position = end
    return entry


def read_def(path):
    design = {"header": {}, "grid": Counter(), "components": {}, "nets": {}, "specialnets": {}, "pins": {},
              "other": {}}
    counts = {}
    for number, section, words in def_statements(path):
        if section is None:
            if words[0] in ("ROW", "TRACKS", "GCELLGRID"):
                design["grid"][" ".join(words)] += 1
            else:
                design["header"][words[0]] = " ".join(words[1:])
            continue
        if words[0] == "COUNT":
            counts[section] = int(words[1])
            if section not in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                design["other"].setdefault(section, Counter())
            continue
        name = words[1] if len(words) > 1 else ""
        try:
            if section == "COMPONENTS":
                if name in design["components"]:
                    raise ValueError("instance listed twice")
                design["components"][name] = parse_component(words)
            elif section in ("NETS", "SPECIALNETS"):
                nets = design[section.lower()]
                if name in nets:
                    raise ValueError("net listed twice")
                nets[name] = parse_net(words)
            elif section == "PINS":
                if name in design["pins"]:
                    raise ValueError("pin listed twice")
                design["pins"][name] = parse_pin(words)
            else:
                design["other"].setdefault(section, Counter())[" ".join(words)] += 1
        except (ValueError, IndexError) as error:
            raise CheckError(f"DEF {path}, line {number}: unparsed {section} statement ({error}): "
                             f"{' '.join(words[:12])}")
    for section, count in counts.items():
        parsed = {"COMPONENTS": design["components"], "NETS": design["nets"], "SPECIALNETS": design["specialnets"],
                  "PINS": design["pins"]}
        found = len(parsed[section]) if section in parsed else sum(design["other"][section].values())
        if found != count:
            raise CheckError(f"DEF {path}: {section} declares {count} statements and holds {found}")
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if key not in design["header"]:
            raise CheckError(f"DEF {path} has no {key}")
    if "COMPONENTS" not in counts or "NETS" not in counts:
        raise CheckError(f"DEF {path} has no {'COMPONENTS' if 'COMPONENTS' not in counts else 'NETS'} section")
    return design


def master_change(before, after):
    """'resized' for another drive strength of the same function, 'swapped' otherwise."""
    strip = re.compile(r"_\d+$")
    return "resized" if strip.sub("", before) == strip.sub("", after) else "swapped"


def compare_instances(base, eco):
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    changes = {"moved": [], "flipped": [], "resized": [], "swapped": [], "status": []}
    for name in sorted(set(base) & set(eco)):
        before, after = base[name], eco[name]
        if before["master"] != after["master"]:
            changes[master_change(before["master"], after["master"])].append(
                f"{name} {before['master']} -> {after['master']}")
        if before["location"] != after["location"]:
            changes["moved"].append(f"{name} {before['location']} -> {after['location']}")
        if before["orientation"] != after["orientation"]:
            changes["flipped"].append(f"{name} {before['orientation']} -> {after['orientation']}")
        if before["status"] != after["status"]:
            changes["status"].append(f"{name} {before['status']} -> {after['status']}")
    return added, removed, changes


def segment_layers(segments):
    layers = set()
    for kind, text in segments:
        words = text.split()
        if kind in ("POLYGON", "RECT", "VIA"):
            layers.add(words[0])
        elif words:
            layers.add(words[0] if words[0] not in ("TAPER", "TAPERRULE") else words[2])
    return layers


def compare_nets(base, eco):
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    rerouted, reconnected = [], []
    layers = set()
    for name in sorted(set(base) & set(eco)):
        (connections_before, wiring_before), (connections_after, wiring_after) = base[name], eco[name]
        if connections_before != connections_after:
            reconnected.append(name)
        if wiring_before != wiring_after:
            rerouted.append(name)
            changed = (wiring_before - wiring_after) + (wiring_after - wiring_before)
            layers |= segment_layers(changed)
    for name in added:
        layers |= segment_layers(eco[name][1])
    for name in removed:
        layers |= segment_layers(base[name][1])
    return added, removed, rerouted, reconnected, layers


def compare_pins(base, eco):
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    changes = {"moved": [], "layer changed": [], "otherwise changed": []}
    for name in sorted(set(base) & set(eco)):
        before, after = base[name], eco[name]
        if before["places"] != after["places"]:
            changes["moved"].append(f"{name} {' '.join(before['places'])} -> {' '.join(after['places'])}")
        if before["layers"] != after["layers"]:
            changes["layer changed"].append(name)
        if before["rest"] != after["rest"]:
            changes["otherwise changed"].append(name)
    return added, removed, changes


def read_touched(path):
    """Nets that the ECO stage's report names as touched, freed spare ties included."""
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"touched nets {path}: {error}")
    names = set()
    declared = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "rerouted":
            names.add(words[1])
        elif len(words) == 2 and words[0] == "nets_touched" and words[1].isdigit():
            declared = int(words[1])
    # A report cut short would pass nets off as untouched.
    if declared is None:
        raise CheckError(f"touched nets {path}: no nets_touched line")
    if declared != len(names):
        raise CheckError(f"touched nets {path}: nets_touched {declared}, and {len(names)} nets listed")
    return names


# Report

def listed(names, limit):
    shown = list(names[:limit])
    if len(names) > limit:
        shown.append(f"... and {len(names) - limit} more")
    return shown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--map", action="append", required=True,
                        help="DEF-to-GDS layer map; every copy given must give the same metal layers")
    parser.add_argument("--layer-names", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--touched-nets", help="report of the ECO stage; a net that it does not list as rerouted "
                        "must keep its routing and connections")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--list", type=int, default=20, help="names listed for each kind of change")
    parser.add_argument("--out")
    args = parser.parse_args()

    report = []

    def say(line=""):
        report.append(line)
        print(line, flush=True)

    def finish(verdict, code):
        say(verdict)
        if args.out:
            with open(args.out, "w") as file:
                file.write("\n".join(report) + "\n")
        return code

    started = time.time()
    try:
        say(f"base-layer check: ECO {args.eco_gds} and {args.eco_def}")
        say(f"against the base {args.base_gds} and {args.base_def}")

        # Classes of the layers
        maps = [read_map(path) for path in args.map]
        for path, numbers in zip(args.map[1:], maps[1:]):
            if numbers != maps[0]:
                raise CheckError(f"layer maps {args.map[0]} and {path} give different metal layers")
        metal_numbers = {number: name for name, number in maps[0].items()}
        names = read_layer_names(args.layer_names, metal_numbers)
        say(f"metal and via layers from {' and '.join(args.map)}: " +
            " ".join(f"{name} {number}" for name, number in sorted(maps[0].items(), key=lambda item: item[1])))
        say("every other GDS layer is a base layer")

        def layer_name(layer):
            return names.get(layer, f"unnamed {layer[0]}/{layer[1]}")

        # The DEFs are read first, so that a bad DEF fails before the slower GDS reads.
        base_def = read_def(args.base_def)
        eco_def = read_def(args.eco_def)
        touched = read_touched(args.touched_nets) if args.touched_nets else None
        base_gds = read_gds(args.base_gds, "base")
        eco_gds = read_gds(args.eco_gds, "ECO")
        problems = []
        for key in ("DESIGN", "UNITS", "DIEAREA"):
            if base_def["header"][key] != eco_def["header"][key]:
                problems.append(f"DEF {key} differs: {base_def['header'][key]} against {eco_def['header'][key]}")
        design = base_def["header"]["DESIGN"].rstrip(" ;")
        tops = [layout.top_cell().name for layout in (base_gds, eco_gds)]
        if tops != [design, design]:
            raise CheckError(f"GDS top cells {tops[0]} and {tops[1]} are not the DEF's design {design}")
        if base_gds.dbu != eco_gds.dbu:
            raise CheckError(f"GDS database units differ: {base_gds.dbu} and {eco_gds.dbu}")
        say(f"design {design}, top cell of both GDS, database unit {base_gds.dbu} um")

        # GDS layers
        results = compare_gds(base_gds, eco_gds, args.threads)
        say()
        say("GDS base layers, flattened top cell (XOR must be empty)")
        say(f"{'layer':24} {'GDS':>7} {'base shapes':>12} {'ECO shapes':>12} {'XOR shapes':>11} "
            f"{'XOR um2':>11} {'texts':>9} {'text diff':>9}")
        changed_base, changed_metal = [], []
        for result in results:
            layer = result["layer"]
            if layer[0] in metal_numbers:
                continue
            say(f"{layer_name(layer):24} {layer[0]:>4}/{layer[1]:<2} {result['base']:>12} {result['eco']:>12} "
                f"{result['xor']:>11} {result['area']:>11.3f} {result['texts'][0]:>9} {result['text_difference']:>9}")
            if result["xor"] or result["text_difference"]:
                changed_base.append(result)
        drawn = {layer_name(result["layer"]).split(".")[0] for result in results}
        absent = sorted({name.split(".")[0] for layer, name in names.items() if layer[0] not in metal_numbers} - drawn)
        say(f"kit layers drawn in neither layout: {' '.join(absent)}")
        for result in changed_base:
            box = result["box"]
            where = f", XOR within ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um" if box else ""
            say(f"base layer changed: {layer_name(result['layer'])} {result['layer'][0]}/{result['layer'][1]}, "
                f"{result['xor']} XOR shapes of {result['area']:.3f} um2, {result['text_difference']} texts{where}")

        say()
        say("GDS metal and via layers")
        for result in results:
            layer = result["layer"]
            if layer[0] not in metal_numbers:
                continue
            if result["xor"] or result["text_difference"]:
                changed_metal.append(result)
                say(f"changed: {layer_name(layer)} {layer[0]}/{layer[1]}, {result['xor']} XOR shapes of "
                    f"{result['area']:.3f} um2, {result['text_difference']} texts")
        compared = sorted({layer_name(result["layer"]).split(".")[0] for result in results
                           if result["layer"][0] in metal_numbers}, key=lambda name: METAL_STACK.index(name)
                          if name in METAL_STACK else len(METAL_STACK))
        say(f"compared: {' '.join(compared)}, every datatype drawn")
        if not changed_metal:
            say("no metal or via layer changed")
        metal_layers = sorted({metal_numbers[result["layer"][0]] for result in changed_metal},
                              key=METAL_STACK.index)

        # DEF instances
        say()
        say("DEF instances (COMPONENTS, by instance name)")
        added, removed, changes = compare_instances(base_def["components"], eco_def["components"])
        say(f"{len(base_def['components'])} instances in the base, {len(eco_def['components'])} in the ECO")
        for kind, names_of_kind in [("added", added), ("removed", removed), ("moved", changes["moved"]),
                                    ("flipped", changes["flipped"]), ("resized", changes["resized"]),
                                    ("swapped", changes["swapped"])]:
            say(f"{kind}: {len(names_of_kind)}")
            for name in listed(names_of_kind, args.list):
                say(f"  {name}")
        instance_changes = len(added) + len(removed) + len({entry.split()[0] for kind in
                                                              ("moved", "flipped", "resized", "swapped")
                                                              for entry in changes[kind]})
        say(f"placement status changed (not a failure): {len(changes['status'])}")
        for name in listed(changes["status"], args.list):
            say(f"  {name}")

        # DEF routing
        say()
        say("DEF routing (NETS, by net name)")
        net_added, net_removed, rerouted, reconnected, layers = compare_nets(base_def["nets"], eco_def["nets"])
        say(f"{len(base_def['nets'])} nets in the base, {len(eco_def['nets'])} in the ECO")
        say(f"nets whose routing changed: {len(rerouted)}, on {' '.join(sorted(layers)) or 'no layer'}")
        for name in listed(rerouted, args.list):
            say(f"  {name}")
        say(f"nets whose connections changed: {len(reconnected)}")
        for name in listed(reconnected, args.list):
            say(f"  {name}")
        say(f"nets added: {len(net_added)}, removed: {len(net_removed)}")
        for name in listed(net_added + net_removed, args.list):
            say(f"  {name}")
        changed_nets = set(rerouted) | set(reconnected) | set(net_added) | set(net_removed)
        untouched = []
        if touched is None:
            say("touched nets of the ECO stage not given, so any net may change")
        else:
            ties = len([name for name in touched if name.startswith("spare_")])
            untouched = sorted(changed_nets - touched)
            say(f"nets that the ECO stage touched: {len(touched)} ({ties} spare ties), "
                f"{len(touched - changed_nets)} of them unchanged in the DEF")
            say(f"nets changed and not touched by the ECO stage: {len(untouched)}")
            for name in listed(untouched, args.list):
                say(f"  {name}")

        # DEF pins
        say()
        say("DEF pins (PINS, by pin name)")
        pin_added, pin_removed, pin_changes = compare_pins(base_def["pins"], eco_def["pins"])
        say(f"{len(base_def['pins'])} pins in the base, {len(eco_def['pins'])} in the ECO")
        for kind, names_of_kind in [("added", pin_added), ("removed", pin_removed)] + list(pin_changes.items()):
            say(f"{kind}: {len(names_of_kind)}")
            for name in listed(names_of_kind, args.list):
                say(f"  {name}")
        pin_count = len(pin_added) + len(pin_removed) + len({entry.split()[0] for entries in pin_changes.values()
                                                             for entry in entries})

        # Sections that are listed only
        say()
        say("DEF sections listed and not judged, since a metal-only ECO may change some of them")
        special = compare_nets(base_def["specialnets"], eco_def["specialnets"])
        say(f"special nets changed: {len(special[2]) + len(special[3])}, added {len(special[0])}, "
            f"removed {len(special[1])}")
        for section in sorted(set(base_def["other"]) | set(eco_def["other"])):
            before = base_def["other"].get(section, Counter())
            after = eco_def["other"].get(section, Counter())
            say(f"{section}: {sum(((before - after) + (after - before)).values())} statements differ")
        grid = base_def["grid"]
        grid_after = eco_def["grid"]
        say(f"ROW, TRACKS and GCELLGRID: {sum(((grid - grid_after) + (grid_after - grid)).values())} statements differ")

        # Verdict
        say()
        say(f"run time {time.time() - started:.1f} s")
        if changed_base:
            problems.append("base layers differ: " + " ".join(layer_name(result["layer"]) for result in changed_base))
        if instance_changes:
            problems.append(f"{instance_changes} instances differ in the DEF "
                            f"({len(added)} added, {len(removed)} removed, {len(changes['moved'])} moved, "
                            f"{len(changes['flipped'])} flipped, {len(changes['resized'])} resized, "
                            f"{len(changes['swapped'])} swapped)")
        if pin_count:
            problems.append(f"{pin_count} pins differ in the DEF ({len(pin_added)} added, {len(pin_removed)} removed, "
                            f"{len(pin_changes['moved'])} moved, {len(pin_changes['layer changed'])} on other layers, "
                            f"{len(pin_changes['otherwise changed'])} otherwise changed)")
        if untouched:
            problems.append(f"{len(untouched)} nets changed that the ECO stage did not touch: "
                            f"{' '.join(untouched[:5])}{' ...' if len(untouched) > 5 else ''}")
        # A layout whose GDS was not streamed from its DEF can hide its change in either.
        routed_in_def = len(rerouted) + len(special[2]) + len([name for name in net_added + net_removed
                                                              if segment_layers((eco_def["nets"].get(name) or
                                                                                 base_def["nets"][name])[1])])
        if routed_in_def and not changed_metal:
            problems.append(f"GDS and DEF disagree: {routed_in_def} nets rerouted in the DEF, "
                            "no metal or via layer differs in the GDS")
        if changed_metal and not routed_in_def:
            problems.append(f"GDS and DEF disagree: {' '.join(metal_layers)} differ in the GDS, "
                            "no net rerouted in the DEF")
        metal_summary = (f"metal changes on {' '.join(metal_layers) or 'no layer'}, "
                         f"{len(rerouted)} nets rerouted, {len(reconnected)} reconnected")
        if problems:
            return finish(f"FAIL base layers of {design}: {'; '.join(problems)}; {metal_summary}", 1)
        base_count = sum(1 for result in results if result["layer"][0] not in metal_numbers)
        return finish(f"PASS base layers of {design}: {base_count} base layers, {len(base_def['components'])} "
                      f"instances and {len(base_def['pins'])} pins equal; {metal_summary}", 0)
    except CheckError as error:
        return finish(f"FAIL base-layer check could not run: {error}", 2)
    except ImportError as error:
        return finish(f"FAIL base-layer check could not run: the KLayout Python module is missing ({error})", 2)
    except Exception as error:
        traceback.print_exc()
        return finish(f"FAIL base-layer check could not run: {type(error).__name__}: {error}", 2)


if __name__ == "__main__":
    sys.exit(main())
