#!/usr/bin/env python3
"""Bad copies of the eight-lane derivative's DEF for the floorplan and targets checks.

p8_bad_def.py P8_DEF OUT_FOLDER writes middle.def, in which the m_axis pins
stand at the middle of the south edge in their own order and spacing, and
two_channels.def, in which the channel between the two west lanes of the
south row has rows like the logic channel's.
"""
import re
import sys
from pathlib import Path

p8_def, out = Path(sys.argv[1]), Path(sys.argv[2])
text = p8_def.read_text()
out.mkdir(parents=True, exist_ok=True)

# Output stream pins, moved as one group
area = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
if not area:
    sys.exit(f"{p8_def}: no DIEAREA")
middle = (int(area.group(1)) + int(area.group(3))) // 2
place = re.compile(r"(\n    - m_axis_\S+ \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
xs = [int(match.group(2)) for match in place.finditer(text)]
if len(xs) != 75:
    sys.exit(f"{p8_def}: {len(xs)} m_axis pins, not 75")
shift = middle - (min(xs) + max(xs)) // 2
(out / "middle.def").write_text(place.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + shift} {m.group(3)}{m.group(4)}", text))
print(f"middle.def: 75 m_axis pins moved {shift / 1000:.3f} um, to x = {(min(xs) + shift) / 1000:.3f} to {(max(xs) + shift) / 1000:.3f} um")

# Rows of the logic channel, copied into the south row's first channel
lanes = sorted((int(x), int(y), name) for name, x, y in
               re.findall(r"\n    - (g_lane\\\[\d\\\]\.u_lane) lane \+ FIXED \( (\d+) (\d+) \) N ;", text))
if len(lanes) != 4:
    sys.exit(f"{p8_def}: {len(lanes)} lanes in the south row, not 4")
rows = re.findall(r"\nROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text)
logic_x0, second_x0 = lanes[3][0], lanes[1][0]
# The channel's own rows run up from the lanes' south edge without a gap. The
# spine's rows, which the lanes' halo cuts at the same x, are left out.
candidates = sorted((row for row in rows if lanes[2][0] < int(row[2]) < logic_x0), key=lambda row: int(row[3]))
channel_rows = []
for row in candidates:
    if int(row[3]) != lanes[3][1] + 270 * len(channel_rows):
        break
    channel_rows.append(row)
if not channel_rows:
    sys.exit(f"{p8_def}: no rows in the logic channel")
shift = second_x0 - logic_x0
shift -= shift % 54
added = "".join(f"\nROW {name}_copy {site} {int(x) + shift} {y} {orient} DO {count} BY 1 STEP {step} 0 ;"
                for name, site, x, y, orient, count, step in channel_rows)
end = text.index("\n", text.index("\nROW "))
(out / "two_channels.def").write_text(text[:end] + added + text[end:])
print(f"two_channels.def: {len(channel_rows)} rows of the logic channel copied {shift / 1000:.3f} um west")
