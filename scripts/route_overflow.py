#!/usr/bin/env python3
"""Global-route overflow of a level's routing stage, from the stage's log.

    route_overflow.py LOG --level NAME [--out FILE] [--target-edges 0]

The first global route is the first call that routes every net (its log
has pattern routes), up to its 'global_route:' run-time line. Its figure is the number of gcell edges over the adjusted
capacity (GRT-9010), or 0 when the call ends without that line. Fails when
that figure is above the target, and when the log has no global route or a
line of the router's overflow messages that cannot be read.
"""
import argparse
import re
import sys

FIRST = re.compile(r"\[INFO GRT-9038\] Overflow of the first routes: (\d+) tracks on (\d+) gcell edges, (\d+) edges short")
ROUND = re.compile(r"\[INFO GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short")
OVER = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
CALL_END = re.compile(r"\[INFO LPN-0001\] global_route: ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out")
    parser.add_argument("--target-edges", type=int, default=0)
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit(f"route_overflow: {error}")

    calls = []
    current = {"first": None, "short": None, "over": None}
    updates = []
    for line in lines:
        if "GRT-9038" in line:
            match = FIRST.search(line) or ROUND.search(line)
            if not match:
                sys.exit(f"route_overflow: unparsed line: {line}")
            if FIRST.search(line) and current["first"] is None:
                current["first"] = (int(match.group(1)), int(match.group(2)))
            current["short"] = int(match.group(3))
        elif "GRT-9010" in line:
            match = OVER.search(line)
            if not match:
                sys.exit(f"route_overflow: unparsed line: {line}")
            current["over"] = (int(match.group(1)), int(match.group(2)))
        elif CALL_END.search(line):
            # An incremental update routes only what changed, with no pattern routes of its own.
            if current["first"] is None:
                updates.append(current["over"] or (0, 0))
            else:
                calls.append(current)
            current = {"first": None, "short": None, "over": None}

    if not calls:
        sys.exit(f"route_overflow: {args.log} holds no global route")

    report = [f"{args.level}: global routes in {args.log}"]
    for number, call in enumerate(calls, start=1):
        edges, tracks = call["over"] or (0, 0)
        first_tracks, first_edges = call["first"]
        name = "first global route" if number == 1 else f"global route {number}"
        report.append(f"{name}: {edges} edges over by {tracks} tracks; {call['short']} edges short of tracks "
                      f"in the last round it reported; pattern routes {first_tracks} tracks on {first_edges} edges")
    for edges, tracks in updates:
        report.append(f"incremental update: {edges} edges over by {tracks} tracks")

    first_edges = (calls[0]["over"] or (0, 0))[0]
    ok = first_edges <= args.target_edges
    report.append(f"{'PASS' if ok else 'FAIL'}: first global route of {args.level} has {first_edges} edges "
                  f"over capacity (target {args.target_edges})")
    text = "\n".join(report) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
