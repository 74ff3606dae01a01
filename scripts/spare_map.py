"""Map of a level's spare cells from its DEF: the macros (or lanes) and the
spares by kind, written as SVG and turned into PNG by ImageMagick."""

import argparse
import re
import subprocess
from pathlib import Path


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, components = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def box(x, y, w, h, fill, opacity=1.0):
        return (f'<rect x="{(x - die[0]) * scale:.2f}" y="{height - (y - die[1] + h) * scale:.2f}" '
                f'width="{max(w * scale, 0.6):.2f}" height="{max(h * scale, 0.6):.2f}" '
                f'fill="{fill}" fill-opacity="{opacity}"/>')

    shapes = [f'<rect width="{args.width}" height="{height}" fill="white" stroke="black"/>']
    spares = []
    counts = {"gate": 0, "flop": 0, "reserve": 0, "tie": 0}
    for name, master, x, y, _ in components:
        if master not in sizes:
            raise SystemExit(f"spare map: no size for {master}")
        w, h = sizes[master]
        if name.startswith("spare_"):
            spares.append((name, master, x, y, w, h))
            continue
        if w * h > 50:
            shapes.append(box(x, y, w, h, "#c8c8c8"))
    for name, master, x, y, w, h in spares:
        if "_tie" in name:
            kind, colour = "tie", "#00a000"
        elif master.startswith("SDFH"):
            kind, colour = "flop", "#d00000"
        elif name.startswith("spare_reserve"):
            kind, colour = "reserve", "#ff8c00"
        else:
            kind, colour = "gate", "#0040ff"
        counts[kind] += 1
        # Spares are small, so each is drawn at least 3 px wide
        pad = max(0.0, 1.5 / scale - w / 2)
        shapes.append(box(x - pad, y - pad, w + 2 * pad, h + 2 * pad, colour))
    svg = Path(args.png).with_suffix(".svg")
    svg.parent.mkdir(parents=True, exist_ok=True)
    svg.write_text(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">'
                   + "".join(shapes) + "</svg>\n")
    subprocess.run(["convert", str(svg), "-strip", "-colors", "64", f"PNG8:{args.png}"], check=True)
    print(f"spare map: {len(spares)} spares, {counts['gate'] + counts['reserve']} gates "
          f"({counts['reserve']} in the reserve), {counts['flop']} flops, {counts['tie']} ties, {args.png}")


if __name__ == "__main__":
    main()
