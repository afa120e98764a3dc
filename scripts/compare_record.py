#!/usr/bin/env python3
"""Compare the figures of sign-off reports with rows of the sign-off record.

    compare_record.py --record runs/signoff.csv --report NAME=report.json ...
                      [--tolerance 1e-4] [--out FILE]

Every row of the record whose name is given must have its figure in that
report, equal within the relative tolerance (the record keeps six
significant digits). A missing report, a missing figure, a name with no
rows or an unparsed row fails. The verdict of each report is printed too.
"""
import argparse
import csv
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--report", action="append", required=True, metavar="NAME=FILE")
    parser.add_argument("--tolerance", type=float, default=1e-4)
    parser.add_argument("--out")
    args = parser.parse_args()

    reports = {}
    for entry in args.report:
        name, _, path = entry.partition("=")
        if not name or not path:
            sys.exit(f"compare_record: --report {entry} is not NAME=FILE")
        try:
            reports[name] = json.load(open(path))
        except (OSError, ValueError) as error:
            sys.exit(f"compare_record: {name}: cannot read {path}: {error}")

    rows = {name: [] for name in reports}
    with open(args.record, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [cell.strip() for cell in header[:3]] != ["name", "figure", "value"]:
            sys.exit(f"compare_record: {args.record}: header is not name,figure,value")
        for number, row in enumerate(reader, start=2):
            cells = [cell.strip() for cell in row]
            while cells and cells[-1] == "":
                cells.pop()
            if len(cells) != 3:
                sys.exit(f"compare_record: {args.record}:{number}: unparsed row {row}")
            if cells[0] in rows:
                try:
                    rows[cells[0]].append((cells[1], float(cells[2])))
                except ValueError:
                    sys.exit(f"compare_record: {args.record}:{number}: value {cells[2]} is not a number")

    lines = []
    failures = 0
    for name, report in reports.items():
        lines.append(f"{name}: verdict {report.get('verdict')}")
        if not rows[name]:
            lines.append(f"  FAIL no rows for {name} in {args.record}")
            failures += 1
            continue
        figures = report.get("figures") or {}
        for figure, recorded in rows[name]:
            if figure not in figures:
                lines.append(f"  FAIL {figure}: recorded {recorded:g}, not in the report")
                failures += 1
                continue
            value = float(figures[figure])
            scale = max(abs(recorded), abs(value))
            deviation = 0.0 if scale == 0 else abs(value - recorded) / scale
            ok = math.isfinite(value) and deviation <= args.tolerance
            failures += not ok
            lines.append(f"  {'pass' if ok else 'FAIL'} {figure}: recorded {recorded:g}, "
                         f"rebuilt {value:g} ({deviation:.2e})")
    total = sum(len(rows[name]) for name in reports)
    verdict = "RECORD MATCH" if failures == 0 else "RECORD MISMATCH"
    lines.append(f"{verdict}: {total - failures} of {total} figures within {args.tolerance:g}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
