#!/usr/bin/env python3
"""Approved cell list, derived from the kit's slow-corner Liberty."""

import argparse
import itertools
import re
import sys
from pathlib import Path

# A delay cell has the function and drive of a small buffer but at least twice its
# light-load delay (2.6 to 7 times on SG13G2, where drive variants stay within 1.4).
DELAY_CELL_RATIO = 2.0
DRIVE_TIE_MARGIN = 0.02


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\[\]\']+|[(){}:;,]')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    position = 0
    tokens = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read {gap.strip()[:20]!r}")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise LibertyError("text after the last statement")
    return tokens


def unquote(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def parse_group(tokens, index, kind):
    if tokens[index] != "(":
        raise LibertyError(f"expected '(' after {kind}")
    index += 1
    args = []
    while tokens[index] != ")":
        if tokens[index] != ",":
            args.append(unquote(tokens[index]))
        index += 1
    index += 1
    group = Group(kind, args)
    if tokens[index] == ";":
        return group, index + 1, False
    if tokens[index] != "{":
        raise LibertyError(f"expected '{{' or ';' after {kind}({', '.join(args)})")
    index += 1
    while tokens[index] != "}":
        name = tokens[index]
        following = tokens[index + 1]
        if following == ":":
            value = []
            index += 2
            while tokens[index] != ";":
                value.append(unquote(tokens[index]))
                index += 1
            group.attrs[name] = " ".join(value)
            index += 1
        elif following == "(":
            child, index, has_body = parse_group(tokens, index + 1, name)
            if has_body:
                group.children.append(child)
            else:
                group.attrs.setdefault(name, child.args)
        else:
            raise LibertyError(f"unexpected {following!r} after {name!r}")
    return group, index + 1, True


def read_liberty(path):
    tokens = tokenize(Path(path).read_text())
    if len(tokens) < 4 or tokens[0] != "library":
        raise LibertyError(f"{path} does not start with a library group")
    library, _, _ = parse_group(tokens, 1, "library")
    return library


# Boolean functions

class Expression:
    """Liberty function syntax: ' and ! invert, ^ xor, * & or space and, + | or."""

    def __init__(self, text, inputs):
        self.text = text
        self.inputs = inputs
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]|\S", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise LibertyError(f"cannot parse function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise LibertyError(f"unbalanced parentheses in {self.text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*", token):
            if token not in self.inputs:
                raise LibertyError(f"function {self.text!r} names {token}, which is no input")
            node = ("pin", token)
        else:
            raise LibertyError(f"cannot parse function {self.text!r} at {token!r}")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "pin":
            return values[node[1]]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def truth_table(text, inputs):
    expression = Expression(text, inputs)
    rows = []
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        rows.append(expression.evaluate(dict(zip(inputs, bits))))
    return tuple(rows)


# Cell classes and figures

SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


def classify(cell):
    pins = cell.find("pin")
    outputs = [pin for pin in pins if pin.attr("direction") in ("output", "inout")]
    inputs = sorted(pin.args[0] for pin in pins if pin.attr("direction") == "input")
    if cell.attr("clock_gating_integrated_cell"):
        return "clock_gate", inputs, None
    if any(cell.find(kind) for kind in SEQUENTIAL_GROUPS):
        return "sequential", inputs, None
    if not any(pin.attr("function") for pin in outputs):
        return "physical", inputs, None
    signature = []
    for pin in sorted(outputs, key=lambda pin: pin.args[0]):
        function = pin.attr("function")
        if function is None:
            raise LibertyError(f"{cell.args[0]}: output {pin.args[0]} has no function")
        enable = pin.attr("three_state")
        signature.append((pin.args[0], truth_table(function, inputs),
                          truth_table(enable, inputs) if enable else None))
    if not inputs:
        kind = "tie"
    elif len(inputs) == 1 and len(signature) == 1 and signature[0][2] is None:
        kind = {(0, 1): "buffer", (1, 0): "inverter"}.get(signature[0][1], "logic")
    else:
        kind = "logic"
    return kind, inputs, (tuple(inputs), tuple(signature))


def table_values(group):
    values = group.attr("values")
    index = group.attr("index_2")
    if values is None:
        return None, None
    rows = [[float(number) for number in row.split(",")] for row in values]
    loads = [float(number) for number in index[0].split(",")] if index else None
    return rows, loads


def arc_figures(cell):
    """Output resistance (ns/pF) and light-load delay (ns), averaged over the arcs."""
    slopes = []
    delays = []
    for pin in cell.find("pin"):
        if pin.attr("direction") != "output":
            continue
        for timing in pin.find("timing"):
            for table in timing.find("cell_rise") + timing.find("cell_fall"):
                rows, loads = table_values(table)
                if not rows or not loads or len(loads) < 2:
                    continue
                first = rows[0]
                slopes.append((first[-1] - first[0]) / (loads[-1] - loads[0]))
                delays.append(first[0])
    if not slopes:
        raise LibertyError(f"{cell.args[0]}: no delay tables to judge its drive")
    return sum(slopes) / len(slopes), sum(delays) / len(delays)


# The rule

def derive(library):
    cells = library.find("cell")
    if not cells:
        raise LibertyError("the library holds no cells")
    names = [cell.args[0] for cell in cells]
    if len(set(names)) != len(names):
        raise LibertyError("the library defines a cell twice")

    verdicts = {}
    kinds = {}
    families = {}
    for cell in cells:
        name = cell.args[0]
        kind, inputs, signature = classify(cell)
        kinds[name] = kind
        if signature and len(inputs) >= 4:
            verdicts[name] = ("drop", f"combinational with {len(inputs)} inputs")
            continue
        verdicts[name] = ("keep", "")
        if signature and inputs:
            families.setdefault(signature, []).append(cell)

    for members in families.values():
        figures = {cell.args[0]: arc_figures(cell) for cell in members}
        fastest = min(delay for _, delay in figures.values())
        drives = []
        for name, (resistance, delay) in figures.items():
            if delay > DELAY_CELL_RATIO * fastest:
                verdicts[name] = ("drop", f"delay cell ({delay:.3f} ns against {fastest:.3f} ns)")
            else:
                drives.append((resistance, name))
        if len(drives) < 2:
            continue
        drives.sort(reverse=True)
        weakest, runner_up = drives[0], drives[1]
        if weakest[0] < runner_up[0] * (1 + DRIVE_TIE_MARGIN):
            raise LibertyError(f"{weakest[1]} and {runner_up[1]} share a function and drive alike")
        others = ", ".join(name for _, name in sorted(drives[1:]))
        verdicts[weakest[1]] = ("drop", f"weakest drive ({weakest[0]:.2f} ns/pF) beside {others}")
    return names, kinds, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True, help="folder for approved.txt, dont_use.txt and cells.txt")
    options = parser.parse_args()

    try:
        library = read_liberty(options.liberty)
        names, kinds, verdicts = derive(library)
    except (LibertyError, IndexError, ValueError) as error:
        print(f"cell_list: {options.liberty}: {error}", file=sys.stderr)
        return 1

    approved = sorted(name for name in names if verdicts[name][0] == "keep")
    dropped = sorted(name for name in names if verdicts[name][0] == "drop")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in dropped))
    report = [f"{name:24} {verdicts[name][0]:5} {kinds[name]:11} {verdicts[name][1]}".rstrip()
              for name in sorted(names)]
    (out / "cells.txt").write_text("\n".join(report) + "\n")
    print(f"cell_list: {len(approved)} approved, {len(dropped)} dropped of {len(names)} in {Path(options.liberty).name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
