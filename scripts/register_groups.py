#!/usr/bin/env python3
"""Largest register groups of a synthesis, by RTL name with the indexes taken out, and how many are clock gated."""

import argparse
import collections
import re
import sys
from pathlib import Path

HEADER = ["# source", "fate", "instance", "pin", "polarity", "detail"]


def read_record(path):
    groups = collections.defaultdict(lambda: {"bits": 0, "gated": 0})
    lines = Path(path).read_text().splitlines()
    header = [number for number, line in enumerate(lines) if line.split("\t") == HEADER]
    if not header:
        raise ValueError(f"{path}: no register record header")
    for number, line in enumerate(lines[header[0] + 1:], start=header[0] + 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        source, fate, _, _, _, detail = fields
        if fate != "kept":
            continue
        group = groups[re.sub(r"\[\d+\]", "[]", source)]
        group["bits"] += 1
        if detail.startswith("behind the clock gate"):
            group["gated"] += 1
    if not groups:
        raise ValueError(f"{path}: no kept register")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="register record of the synthesis")
    parser.add_argument("--count", type=int, default=12)
    options = parser.parse_args()

    try:
        groups = read_record(options.record)
    except (ValueError, OSError, UnicodeDecodeError) as error:
        print(f"register_groups: {error}", file=sys.stderr)
        return 2

    total = sum(group["bits"] for group in groups.values())
    gated = sum(group["gated"] for group in groups.values())
    largest = sorted(groups.items(), key=lambda item: (-item[1]["bits"], item[0]))[:options.count]
    rows = [(name, f"{group['bits']:,}", f"{group['gated']:,}") for name, group in largest]
    rows.append((f"all {len(groups)} groups", f"{total:,}", f"{gated:,}"))
    header = ("Register group", "Bits", "Gated")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths)))

    print("\n".join([rule, line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1]), rule]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
