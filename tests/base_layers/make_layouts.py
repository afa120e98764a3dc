#!/usr/bin/env python3
"""Small routed DEF of kit cells for the base-layer check, and its copies with one change each."""

import argparse
import re
from pathlib import Path

SITE = 480
ROW_HEIGHT = 3780
# Two rows of logic with fill and decap between, as the flow leaves them
ROWS = [
    ["sg13g2_inv_1", "sg13g2_fill_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_decap_4", "sg13g2_buf_1",
     "sg13g2_fill_1", "sg13g2_inv_1", "sg13g2_fill_2"],
    ["sg13g2_nand2_1", "sg13g2_decap_4", "sg13g2_inv_1", "sg13g2_fill_1", "sg13g2_nor2_1", "sg13g2_buf_1",
     "sg13g2_fill_2", "sg13g2_decap_4"],
]
WIDTHS = {"sg13g2_inv_1": 3, "sg13g2_nand2_1": 4, "sg13g2_nor2_1": 4, "sg13g2_buf_1": 4, "sg13g2_decap_4": 4,
          "sg13g2_fill_1": 1, "sg13g2_fill_2": 2}
OUTPUT = {"sg13g2_buf_1": "X"}
CORE_X = 4800
CORE_Y = 3780


def layout():
    components = []
    logic = []
    for row, masters in enumerate(ROWS):
        x = CORE_X
        y = CORE_Y + row * ROW_HEIGHT
        orientation = "N" if row % 2 == 0 else "FS"
        for column, master in enumerate(masters):
            if "fill" in master or "decap" in master:
                name = f"FILLER_{row}_{column}"
            else:
                name = f"u_cell_{len(logic)}"
                logic.append((name, master, x, y))
            components.append((name, master, x, y, orientation))
            x += WIDTHS[master] * SITE

    # A chain from each output to the next cell's A, on Metal2 between two Via1 drops
    nets = []
    for number, ((driver, driver_master, driver_x, driver_y), (load, _, load_x, load_y)) in enumerate(
            zip(logic, logic[1:])):
        net = f"n{number}"
        out_x = driver_x + 960
        in_x = load_x + 480
        track = driver_y + 1260 + 420 * (number % 3)
        wiring = [f"ROUTED Metal2 ( {out_x} {track} ) ( {in_x} * )"]
        if load_y != driver_y:
            wiring = [f"ROUTED Metal2 ( {out_x} {track} ) ( * {load_y + 1680} )",
                      f"NEW Metal2 ( {out_x} {load_y + 1680} ) ( {in_x} * )"]
        wiring += [f"NEW Metal1 ( {out_x} {track} ) Via1_XY",
                   f"NEW Metal1 ( {in_x} {load_y + 1680 if load_y != driver_y else track} ) Via1_XY"]
        nets.append((net, [(driver, OUTPUT.get(driver_master, "Y")), (load, "A")], wiring))

    width = max(sum(WIDTHS[master] for master in masters) for masters in ROWS) * SITE + 2 * CORE_X
    height = len(ROWS) * ROW_HEIGHT + 2 * CORE_Y

    # Ports on Metal2 at the bottom and top edges, left unrouted
    first, last = logic[0], logic[-1]
    pins = [("data_in", "INPUT", (first[0], "A"), first[2] + 480, 0, "N"),
            ("data_out", "OUTPUT", (last[0], OUTPUT.get(last[1], "Y")), last[2] + 960, height, "S")]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN eco_block ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for row in range(len(ROWS)):
        sites = sum(WIDTHS[master] for master in ROWS[row])
        lines.append(f"ROW ROW_{row} CoreSite {CORE_X} {CORE_Y + row * ROW_HEIGHT} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO {sites} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orientation in components:
        source = " + SOURCE DIST" if name.startswith("FILLER") else ""
        lines.append(f"    - {name} {master}{source} + PLACED ( {x} {y} ) {orientation} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, _, x, y, orientation in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( {x} {y} ) {orientation} ;")
    lines.append("END PINS")
    lines.append("SPECIALNETS 2 ;")
    for net, offset in (("VDD", ROW_HEIGHT), ("VSS", 0)):
        lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        rails = sorted({CORE_Y + row * ROW_HEIGHT + (offset if row % 2 == 0 else ROW_HEIGHT - offset)
                        for row in range(len(ROWS))})
        segments = [f"Metal1 440 + SHAPE FOLLOWPIN ( {CORE_X} {y} ) ( {width - CORE_X} {y} )" for y in rails]
        lines.append("      + ROUTED " + "\n      NEW ".join(segments) + " ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets) + len(pins)} ;")
    for name, _, (instance, pin), _, _, _ in pins:
        lines.append(f"    - {name} ( PIN {name} ) ( {instance} {pin} ) + USE SIGNAL ;")
    for net, connections, wiring in nets:
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {net} {pins} + USE SIGNAL")
        lines.append("      + " + "\n      ".join(wiring) + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def component(text, name):
    found = re.search(rf"^    - {name} (\S+).*? \( (\d+) (\d+) \) (\S+) ;$", text, re.M)
    return found


def copies(base):
    """One change each: a metal wire, a moved cell, a swapped master, a flipped cell, a removed fill
    cell, a moved pin, and two that the check cannot read."""
    result = {"base": base, "identical": base}

    # A Metal2 stub added to one net, away from the other wires
    result["metal"] = base.replace("( u_cell_2 A ) + USE SIGNAL\n      + ROUTED",
                                   "( u_cell_2 A ) + USE SIGNAL\n      + ROUTED Metal2 ( 6240 10500 ) ( 8160 * )\n      NEW", 1)

    cell = component(base, "u_cell_1")
    x, y = int(cell.group(2)), int(cell.group(3))
    result["moved"] = base.replace(cell.group(0), cell.group(0).replace(f"( {x} {y} )", f"( {x + 2 * SITE} {y} )"))
    result["swapped"] = base.replace(cell.group(0), cell.group(0).replace("sg13g2_nand2_1", "sg13g2_nor2_1"))
    result["flipped"] = base.replace(cell.group(0), cell.group(0)[:-4] + " FN ;")

    fill = component(base, "FILLER_0_6")
    count = int(re.search(r"^COMPONENTS (\d+) ;", base, re.M).group(1))
    result["fill_removed"] = base.replace(fill.group(0) + "\n", "").replace(
        f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;")

    pin = re.search(r"^      \+ LAYER Metal2 .* \+ PLACED \( (\d+) 0 \) N ;$", base, re.M)
    result["pin_moved"] = base.replace(pin.group(0), pin.group(0).replace(f"( {pin.group(1)} 0 )",
                                                                          f"( {int(pin.group(1)) + 2 * SITE} 0 )"))

    result["unparsed"] = base.replace(cell.group(0), cell.group(0).replace("+ PLACED", "+ PLACD"))
    result["cut_short"] = base[:base.index("END NETS")]
    for name, text in result.items():
        if text == base and name not in ("base", "identical"):
            raise SystemExit(f"make_layouts: the {name} copy did not change")
    return result


def add_shape(source, target, layer, datatype):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(6000, 8000, 6300, 8800))
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(target, save)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    defs = commands.add_parser("defs", help="write base.def and its copies")
    defs.add_argument("folder")
    shape = commands.add_parser("add-shape", help="copy a GDS with one box added to its top cell")
    shape.add_argument("source")
    shape.add_argument("target")
    shape.add_argument("layer", type=int)
    shape.add_argument("datatype", type=int)
    args = parser.parse_args()

    if args.command == "defs":
        folder = Path(args.folder)
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in copies(layout()).items():
            (folder / f"{name}.def").write_text(text)
    else:
        add_shape(args.source, args.target, args.layer, args.datatype)


if __name__ == "__main__":
    main()
