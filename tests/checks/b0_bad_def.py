#!/usr/bin/env python3
"""A bad copy of a revision B0 DEF for the floorplan check's spare rules.

b0_bad_def.py B0_DEF OUT_FOLDER writes spares.def, in which the first spare
inverter stands one site east and is no longer fixed, and the first spare
flop's D is off its tie net.
"""
import re
import sys
from pathlib import Path

b0_def, out = Path(sys.argv[1]), Path(sys.argv[2])
text = b0_def.read_text()
out.mkdir(parents=True, exist_ok=True)

gate = re.compile(r"(\n    - spare_\S+_INVx2 \S+ )\+ FIXED \( (\d+) (\d+) \)")
match = gate.search(text)
if not match:
    sys.exit(f"{b0_def}: no fixed spare inverter")
text = gate.sub(lambda m: f"{m.group(1)}+ PLACED ( {int(m.group(2)) + 54} {m.group(3)} )", text, count=1)

flop = re.search(r"\n    - (spare_\S+_flop) SDFHx1_\S+ ", text)
if not flop:
    sys.exit(f"{b0_def}: no spare flop")
pin = f" ( {flop.group(1)} D )"
tie = re.compile(r"(\n    - spare_\S+_low [^;]*?)" + re.escape(pin))
if not tie.search(text):
    sys.exit(f"{b0_def}: {flop.group(1)} D is on no tie net")
(out / "spares.def").write_text(tie.sub(lambda m: m.group(1), text, count=1))
print(f"spares.def: {match.group(0).split()[1]} moved and not fixed, {flop.group(1)} D off its tie")
