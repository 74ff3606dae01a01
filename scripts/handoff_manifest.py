#!/usr/bin/env python3
"""Manifest of the hand-off views, one CSV row a file and corner."""

import argparse
import csv
import hashlib
import os
import sys

COLUMNS = ["path", "bytes", "sha256", "view", "revision", "corner", "mode",
           "target", "rule", "source", "commit", "note"]
ROW_FIELDS = ["path", "view", "revision", "corner", "mode", "rule", "source", "note"]


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="hand-off folder, which row paths are relative to")
    parser.add_argument("--target", required=True, help="make target of the run")
    parser.add_argument("--commit", required=True, help="commit of the checkout, with +changes if it differs")
    parser.add_argument("--out", required=True)
    parser.add_argument("rows", nargs="+", help="PATH|VIEW|REVISION|CORNER|MODE|RULE|SOURCE|NOTE")
    args = parser.parse_args()

    digests = {}
    listed = set()
    table = []
    for text in args.rows:
        fields = text.split("|")
        if len(fields) != len(ROW_FIELDS):
            sys.exit(f"manifest: row needs {len(ROW_FIELDS)} fields: {text}")
        row = dict(zip(ROW_FIELDS, fields))

        # The grades share file names, so a level sent to another's folder
        # would overwrite its files and show up here as a second row
        key = (row["path"], row["corner"], row["mode"])
        if key in listed:
            sys.exit(f"manifest: {row['path']} is listed twice for corner {row['corner']} and mode {row['mode']}")
        listed.add(key)

        full_path = os.path.join(args.root, row["path"])
        if not os.path.isfile(full_path):
            sys.exit(f"manifest: {full_path} is missing")

        # A file listed for several corners is read once
        if row["path"] not in digests:
            digests[row["path"]] = (os.path.getsize(full_path), sha256_of(full_path))
        row["bytes"], row["sha256"] = digests[row["path"]]
        row["source"] = os.path.normpath(row["source"])
        row["target"] = args.target
        row["commit"] = args.commit
        table.append(row)

    with open(args.out + ".tmp", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)
    os.replace(args.out + ".tmp", args.out)
    print(f"{args.out}: {len(table)} rows, {len(digests)} files")


if __name__ == "__main__":
    main()
