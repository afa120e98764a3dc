#!/usr/bin/env python3
"""Worst slack by port group and by capturing clock, in two timing runs of one block."""

import argparse
import re
import sys
from pathlib import Path

# Groups of each level in order. The first pattern that matches a port decides.
LEVEL_GROUPS = {
    "top": (
        ("resets", r"rst_n|reg_rst_n"),
        ("ingress", r"in_valid|in_data\[\d+\]|in_ready|pulse_strobe"),
        ("egress", r"out_valid|out_gate\[\d+\]|out_data\[\d+\]"),
        ("register port", r"reg_\w+(\[\d+\])?"),
        ("test", r"scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode"),
    ),
    "lane": (
        ("resets", r"rst_n"),
        ("lane number", r"lane_id\[\d+\]"),
        ("snapshot", r"snap_valid|snap_word\[\d+\]|snap_start|snap_new_dir|snap_data\[\d+\]"),
        ("scalar", r"(sreq|srsp)_\w+(\[\d+\])?"),
        ("results", r"res_valid|res_gate\[\d+\]|res_last|res_data\[\d+\]|res_credit"),
        ("control", r"cfg_\w+(\[\d+\])?|stat_sat"),
        ("test", r"scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode"),
    ),
}
GROUPS = LEVEL_GROUPS["top"]


class InputError(Exception):
    pass


def read_table(path):
    """Rows of port_timing.tcl: a port (in, out) or an endpoint (end:CLOCK), then setup and hold slack."""
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#") or line.split()[0] == "port":
            continue
        fields = line.split()
        if len(fields) != 4 or not re.fullmatch(r"in|out|end:\S+", fields[1]):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        values = []
        for field in fields[2:]:
            if field == "none":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line}'") from None
        key = (fields[0], fields[1])
        if key in slacks:
            raise InputError(f"{path}:{number}: {fields[0]} appears twice")
        slacks[key] = values
    if not slacks:
        raise InputError(f"{path}: no port")
    return slacks


def group_of(key):
    name, kind = key
    if kind.startswith("end:"):
        return f"ends on {kind[4:]}"
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, name):
            return group
    raise InputError(f"port {name} is in no group")


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LEFT", "RIGHT"),
                        help="a corner (or mode and corner) and the tables of the run under test and of the reference")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--names", default="model,flat", help="names of the two runs, for the report")
    parser.add_argument("--optimistic-only", action="store_true",
                        help="fail only where the run under test reads better than the reference")
    parser.add_argument("--each", action="store_true", help="hold every port and endpoint to the tolerance too")
    parser.add_argument("--groups", choices=sorted(LEVEL_GROUPS), default="top",
                        help="the level whose port groups the ports fall into")
    parser.add_argument("--title", default="model against layout")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    left_name, right_name = options.names.split(",")
    global GROUPS
    GROUPS = LEVEL_GROUPS[options.groups]

    def outside(difference_ps):
        if options.optimistic_only:
            return difference_ps > options.tolerance_ps
        return abs(difference_ps) > options.tolerance_ps

    header = ("corner", "group", "items", "check", f"{left_name}_ns", f"{right_name}_ns", "diff_ps", "item_max_ps",
              "result")
    rows = []
    misses = []
    try:
        for corner, left_path, right_path in options.corner:
            left = read_table(left_path)
            right = read_table(right_path)
            if set(left) != set(right):
                odd = sorted(f"{name} ({kind})" for name, kind in set(left) ^ set(right))
                raise InputError(f"{corner}: the two runs time different ports or endpoints: {', '.join(odd[:5])}")
            members = {}
            for key in left:
                members.setdefault(group_of(key), []).append(key)
            port_groups = [group for group, _ in GROUPS]
            for group in port_groups:
                if group not in members:
                    raise InputError(f"{corner}: no port in group {group}")
            for group in port_groups + sorted(set(members) - set(port_groups)):
                keys = members[group]
                for column, check in enumerate(("setup", "hold")):
                    left_worst = worst(left[key][column] for key in keys)
                    right_worst = worst(right[key][column] for key in keys)
                    one_sided = [key[0] for key in keys if (left[key][column] is None) != (right[key][column] is None)]
                    if one_sided:
                        misses.append(f"{corner} {group} {check}: timed in one run only: {', '.join(one_sided[:3])}")
                        rows.append((corner, group, str(len(keys)), check, "-", "-", "-", "-", "MISS"))
                        continue
                    if left_worst is None:
                        rows.append((corner, group, str(len(keys)), check, "none", "none", "-", "-", "not timed"))
                        continue
                    difference = 1000.0 * (left_worst - right_worst)
                    apart = {key[0]: 1000.0 * (left[key][column] - right[key][column]) for key in keys
                             if left[key][column] is not None}
                    largest = max(apart.values(), key=abs)
                    result = "pass"
                    if outside(difference):
                        result = "MISS"
                        misses.append(f"{corner} {group} {check}: {left_name} {left_worst:.3f} ns, "
                                      f"{right_name} {right_worst:.3f} ns")
                    if options.each:
                        items = [name for name, value in apart.items() if outside(value)]
                        if items:
                            result = "MISS"
                            misses.append(f"{corner} {group} {check}: {len(items)} items apart, "
                                          f"such as {', '.join(sorted(items)[:3])}")
                    rows.append((corner, group, str(len(keys)), check, f"{left_worst:.3f}", f"{right_worst:.3f}",
                                 f"{difference:+.1f}", f"{largest:+.1f}", result))
    except (InputError, OSError) as error:
        print(f"compare_ports: {error}", file=sys.stderr)
        Path(options.out).write_text(f"ERROR: {error}\n")
        return 2

    rule = (f"{left_name} better than {right_name} by at most" if options.optimistic_only
            else "within")
    scope = "each group's worst slack" + (" and every item" if options.each else "")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [f"{rule} {options.tolerance_ps:g} ps on {scope}; diff_ps is {left_name} less {right_name}, "
             "item_max_ps the largest difference at one port or endpoint", ""]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append("")
    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"{options.title}: {'FAIL' if misses else 'pass'} ({len(misses)} misses)")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
