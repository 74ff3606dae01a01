#!/usr/bin/env python3
"""Bad copies of the faster top's floorplan DEF for the floorplan and targets checks.

fast_bad_def.py FAST_DEF OUT_FOLDER writes moved.def, in which clk stands one
M7 track east of the base top's place, and outline.def, in which the die is
one placement site wider.
"""
import re
import sys
from pathlib import Path

fast_def, out = Path(sys.argv[1]), Path(sys.argv[2])
text = fast_def.read_text()
out.mkdir(parents=True, exist_ok=True)

place = re.compile(r"(\n    - clk \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
if not place.search(text):
    sys.exit(f"{fast_def}: no pin clk")
(out / "moved.def").write_text(place.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 64} {m.group(3)}{m.group(4)}", text, count=1))

area = re.compile(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
match = area.search(text)
if not match:
    sys.exit(f"{fast_def}: no DIEAREA")
x0, y0, x1, y1 = (int(value) for value in match.groups())
(out / "outline.def").write_text(area.sub(f"\nDIEAREA ( {x0} {y0} ) ( {x1 + 54} {y1} ) ;", text, count=1))
