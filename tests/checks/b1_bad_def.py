#!/usr/bin/env python3
"""A bad copy of revision B1's final DEF for the floorplan check's B0 comparison.

b1_bad_def.py B1_DEF OUT_FOLDER writes moved.def, in which the first placed
cell of the function (fill and taps aside) stands one site east.
"""
import re
import sys
from pathlib import Path

b1_def, out = Path(sys.argv[1]), Path(sys.argv[2])
text = b1_def.read_text()
out.mkdir(parents=True, exist_ok=True)

start = text.index("\nCOMPONENTS ")
cell = re.compile(r"(\n    - (?!FILLER|TAP|spare_)(\S+) \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( )(\d+) (\d+)( \))")
match = cell.search(text, start)
if not match:
    sys.exit(f"{b1_def}: no placed cell")
moved = text[:match.start()] + f"{match.group(1)}{int(match.group(3)) + 54} {match.group(4)}{match.group(5)}" + text[match.end():]
(out / "moved.def").write_text(moved)
print(f"moved.def: {match.group(2)} one site east")
