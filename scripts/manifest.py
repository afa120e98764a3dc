#!/usr/bin/env python3
"""Manifest of a hand-off folder: each file's hash, size and origin, checked against the sign-off records."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def utc(path):
    stamp = datetime.datetime.fromtimestamp(os.stat(path).st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S")


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", help="the hand-off folder")
    parser.add_argument("--file", action="append", default=[], metavar="NAME=SOURCE",
                        help="a file under root and the build file it was copied or made from")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a level's sign-off report, whose inputs the copies must equal")
    parser.add_argument("--open", action="append", default=[], metavar="LEVEL",
                        help="a level whose sign-off may be OPEN; its open checks go into the manifest")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    root = Path(options.root)
    errors = []

    # Sign-off records: verdict, run time and the hash of each input
    recorded = {}
    runs = []
    for entry in options.signoff:
        level, _, report = entry.partition("=")
        try:
            data = json.loads(Path(report).read_text())
        except (OSError, ValueError) as error:
            errors.append(f"sign-off report of {level}: {error}")
            continue
        verdict = data.get("verdict", "none")
        if verdict != "PASS" and not (verdict == "OPEN" and level in options.open):
            errors.append(f"sign-off of {level} says {verdict}")
        runs.append(f"sign-off {level}: {verdict}, report written {utc(report)} UTC ({report})")
        if verdict == "OPEN":
            checks = data.get("checks", {})
            open_checks = sorted(name for name, check in checks.items()
                                 if isinstance(check, dict) and check.get("status") == "open")
            if not open_checks:
                errors.append(f"sign-off of {level} says OPEN but names no open check")
            runs.append(f"  open at {level}: {', '.join(open_checks)} (on the sign-off's pending list)")
        for path, digest in data.get("inputs", {}).items():
            recorded.setdefault(os.path.normpath(path), []).append((level, digest))

    rows = []
    listed = set()
    for entry in options.file:
        name, _, source = entry.partition("=")
        path = root / name
        listed.add(name)
        if not path.is_file():
            errors.append(f"{name} is missing")
            continue
        if not Path(source).is_file():
            errors.append(f"{name}: source {source} is missing")
            continue
        digest = sha256(path)
        source_digest = sha256(source)
        copied = digest == source_digest
        written = utc(source) if copied else utc(path)
        how = "copy" if copied else "made from"

        # The source in the build must be the file that sign-off read.
        key = os.path.normpath(source)
        if key in recorded:
            levels = [level for level, signed in recorded[key] if signed == source_digest]
            others = [level for level, signed in recorded[key] if signed != source_digest]
            if others:
                state = f"DIFFERS from sign-off ({', '.join(others)})"
                errors.append(f"{source} is not the file that sign-off of {', '.join(others)} read")
            else:
                state = f"{'signed off' if copied else 'source signed off'} ({', '.join(levels)})"
        else:
            state = "not a sign-off input"
        rows.append((name, str(path.stat().st_size), digest, f"{how} {source}", written, state))

    for path in sorted(root.rglob("*")):
        name = path.relative_to(root).as_posix()
        if path.is_file() and name not in listed and path != Path(options.out):
            errors.append(f"{name} is in {root} but not in the manifest")

    try:
        commit = git("rev-parse", "HEAD")
        dirty = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        errors.append(f"git: {error}")
        commit, dirty = "unknown", ""

    header = ("File", "Bytes", "SHA-256", "Origin", "Written (UTC)", "Sign-off")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [f"hand-off of {root}, made {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M:%S} UTC",
             f"commit {commit}{' with uncommitted changes' if dirty else ', clean tree'}"]
    lines += runs
    lines += ["Written is the time the build wrote the source of a copy, or the time this",
              "hand-off made a derived file.", ""]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    if errors:
        lines += [""] + [f"ERROR: {error}" for error in errors]
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {options.out}")
    for error in errors:
        print(f"manifest: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
