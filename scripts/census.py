#!/usr/bin/env python3
"""Census of a netlist or layout against the approved cell list."""

import argparse
import collections
import re
import sys
from pathlib import Path


class CensusError(Exception):
    pass


# Verilog netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam", "specify", "endspecify", "function",
            "endfunction", "initial", "always", "genvar", "generate", "endgenerate", "integer"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def split_statements(body):
    """Statements of a module body, as token lists."""
    statements = []
    current = []
    for token in VERILOG_TOKEN.findall(body):
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise CensusError("a module body ends without ';'")
    return statements


# Spare cells are counted apart, under "spare CELL"
SPARE_PREFIX = "spare_"


def spare_key(instance, cell):
    return f"spare {cell}" if instance.lstrip("\\").startswith(SPARE_PREFIX) else cell


def read_verilog(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1)
        body = match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise CensusError(f"module {name} has no header")
        instances = collections.Counter()
        for statement in split_statements(body[header_end + 1:]):
            if not statement or statement[0] in KEYWORDS:
                continue
            cell = statement[0]
            rest = statement[1:]
            if rest and rest[0] == "#":
                depth = 0
                for position, token in enumerate(rest[1:], start=1):
                    depth += {"(": 1, ")": -1}.get(token, 0)
                    if depth == 0:
                        rest = rest[position + 1:]
                        break
            if len(rest) < 2 or rest[1] not in ("(", "["):
                raise CensusError(f"module {name}: cannot read statement '{' '.join(statement[:6])} ...'")
            instances[spare_key(rest[0], cell)] += 1
        modules[name] = instances
    if not modules:
        raise CensusError("no module found")
    return modules


def flatten(modules, top):
    if top is None:
        used = {cell for instances in modules.values() for cell in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CensusError(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}: give --top")
        top = tops[0]
    if top not in modules:
        raise CensusError(f"module {top} is not in the netlist")

    totals = collections.Counter()

    def visit(name, multiplicity, path):
        if name in path:
            raise CensusError(f"module {name} instantiates itself")
        for cell, count in modules[name].items():
            if cell in modules:
                visit(cell, multiplicity * count, path + (name,))
            else:
                totals[cell] += multiplicity * count

    visit(top, 1, ())
    return top, totals


# DEF layouts

def read_def(path):
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise CensusError("no COMPONENTS section")
    declared = int(section.group(1))
    totals = collections.Counter()
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), flags=re.M):
        totals[spare_key(match.group(1), match.group(2))] += 1
    if sum(totals.values()) != declared:
        raise CensusError(f"COMPONENTS declares {declared} and lists {sum(totals.values())}")
    return design.group(1) if design else "?", totals


# Cell classes from the cell list

def read_cell_list(path):
    approved = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[1] == "keep":
            approved[fields[0]] = fields[2]
    if not approved:
        raise CensusError(f"{path} approves no cell")
    return approved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural Verilog (.v) or DEF (.def)")
    parser.add_argument("--cells", required=True, help="cells.txt written by cell_list.py")
    parser.add_argument("--macro", action="append", default=[], help="a macro or hardened block allowed by name")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--out", help="also write the census here")
    options = parser.parse_args()

    try:
        approved = read_cell_list(options.cells)
        if options.design.endswith(".def"):
            top, totals = read_def(options.design)
        else:
            top, totals = flatten(read_verilog(options.design), options.top)
        if not totals:
            raise CensusError("no instance found")
    except (CensusError, OSError, UnicodeDecodeError) as error:
        print(f"census: {options.design}: {error}", file=sys.stderr)
        return 2

    kinds = {}
    for cell in totals:
        if cell.startswith("spare "):
            kinds[cell] = "spare" if cell.split()[1] in approved else "OFF-LIST"
        elif cell in approved:
            kinds[cell] = approved[cell]
        elif cell in options.macro:
            kinds[cell] = "macro"
        else:
            kinds[cell] = "OFF-LIST"

    by_kind = collections.Counter()
    for cell, count in totals.items():
        by_kind[kinds[cell]] += count
    logic = sum(count for kind, count in by_kind.items() if kind not in ("buffer", "tie", "physical", "macro", "spare", "OFF-LIST"))

    lines = [f"census of {top} in {options.design}", ""]
    lines += [f"{cell:40} {kinds[cell]:11} {count:8}" for cell, count in sorted(totals.items())
              if kinds[cell] != "spare"]
    spares = sorted((cell, count) for cell, count in totals.items() if kinds[cell] == "spare")
    if spares:
        lines += ["", "spare cells, fixed and tied, no fanout"]
        lines += [f"{cell.split()[1]:40} {'spare':11} {count:8}" for cell, count in spares]
    lines += ["", f"{'instances':40} {'':11} {sum(totals.values()):8}"]
    lines += [f"{kind:40} {'':11} {count:8}" for kind, count in sorted(by_kind.items())]
    lines += [f"{'logic cells (no buffers, ties, macros)':40} {'':11} {logic:8}"]
    off_list = sorted(cell for cell, kind in kinds.items() if kind == "OFF-LIST")
    verdict = f"FAIL: {len(off_list)} off-list cells: {', '.join(off_list)}" if off_list else "PASS: no off-list instance"
    lines += ["", verdict]
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if options.out:
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text(report)
    return 1 if off_list else 0


if __name__ == "__main__":
    sys.exit(main())
