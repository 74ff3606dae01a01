#!/usr/bin/env python3
"""Bad copies of the ECO revision's DEF for the floorplan and targets checks.

eco_bad_def.py ECO_DEF OUT_FOLDER writes order.def, in which two stream pins
have changed places, moved.def, in which clk stands one M7 track east, and
sink.def, in which the input skid buffer's ready flop, a clock sink, is sized up.
"""
import re
import sys
from pathlib import Path

eco_def, out = Path(sys.argv[1]), Path(sys.argv[2])
text = eco_def.read_text()
out.mkdir(parents=True, exist_ok=True)

place = r"(\n    - {name} \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))"


def place_of(name):
    match = re.search(place.format(name=re.escape(name)), text)
    if not match:
        sys.exit(f"{eco_def}: no pin {name}")
    return match


def set_place(source, name, x, y):
    return re.sub(place.format(name=re.escape(name)), lambda m: f"{m.group(1)}{x} {y}{m.group(4)}", source, count=1)


first, second = place_of("s_axis_tdata[0]"), place_of("s_axis_tdata[1]")
swapped = set_place(text, "s_axis_tdata[0]", second.group(2), second.group(3))
swapped = set_place(swapped, "s_axis_tdata[1]", first.group(2), first.group(3))
(out / "order.def").write_text(swapped)

clock = place_of("clk")
(out / "moved.def").write_text(set_place(text, "clk", int(clock.group(2)) + 64, clock.group(3)))

sink = re.compile(r"(\n    - u_input_path\.u_skid\.in_ready\S* )SDFHx1_ASAP7_75t_L ")
if not sink.search(text):
    sys.exit(f"{eco_def}: no ready flop of cell SDFHx1_ASAP7_75t_L")
(out / "sink.def").write_text(sink.sub(lambda m: f"{m.group(1)}SDFHx4_ASAP7_75t_SL ", text, count=1))
