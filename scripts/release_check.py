#!/usr/bin/env python3
"""Release check: compare the GDS files of a rebuild with a release's sums.

Reads the table 'Release N, GDS of each level' of doc/releases.rst, whose rows
give a level, its GDS path and the SHA-256 sum of that GDS, and hashes each file
under the project's root (or --root). Fails on a missing table, a missing or
unreadable file, a row that can't be parsed, or any sum that differs.
"""
import argparse
import hashlib
import re
import sys
from pathlib import Path


def release_rows(text, release):
    """Rows (level, path, sum) of the release's GDS table."""
    lines = text.splitlines()
    title = f"Release {release}, GDS of each level"
    start = next((i for i, line in enumerate(lines) if line.strip().endswith(title)), None)
    if start is None:
        raise ValueError(f"no table '{title}'")
    cells = []
    for line in lines[start + 1:]:
        if line.strip() and not line.startswith(" "):
            break
        match = re.match(r"^\s+(\*)?\s+- (.*)$", line)
        if match:
            cells.append((bool(match.group(1)), match.group(2).strip()))
    rows, row = [], None
    for new_row, cell in cells:
        if new_row:
            row = []
            rows.append(row)
        if row is None:
            raise ValueError(f"cell outside a row: {cell}")
        row.append(cell)
    if not rows or rows[0] != ["Level", "GDS", "SHA-256"]:
        raise ValueError("the table's header is not Level, GDS, SHA-256")
    body = rows[1:]
    for row in body:
        if len(row) != 3 or not re.fullmatch(r"[0-9a-f]{64}", row[2]):
            raise ValueError(f"row can't be parsed: {row}")
    if not body:
        raise ValueError("the table has no rows")
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True)
    parser.add_argument("--list", default="doc/releases.rst", type=Path)
    parser.add_argument("--root", default=".", type=Path, help="folder that the table's paths count from")
    args = parser.parse_args()
    try:
        rows = release_rows(args.list.read_text(), args.release)
    except (OSError, ValueError) as problem:
        print(f"RELEASE FAIL: {args.list}: {problem}")
        return 1
    failed = 0
    for level, path, expected in rows:
        file = args.root / path
        try:
            digest = hashlib.sha256(file.read_bytes()).hexdigest()
        except OSError as problem:
            print(f"FAIL {level}: {file}: {problem}")
            failed += 1
            continue
        if digest == expected:
            print(f"same {level}: {path} {digest}")
        else:
            print(f"FAIL {level}: {path} is {digest}, release {args.release} has {expected}")
            failed += 1
    verdict = "RELEASE SAME" if not failed else "RELEASE FAIL"
    print(f"{verdict}: {len(rows) - failed} of {len(rows)} GDS files equal to release {args.release}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
