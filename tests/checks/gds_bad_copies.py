# Small layouts for the GDS layer comparison, in KLayout:
#   klayout -zz -r gds_bad_copies.py -rd cells=KIT_CELLS.gds -rd out=FOLDER
# base.gds holds a row of the kit's cells with an M2 and an M3 wire.
# metal.gds moves the M3 wire and adds an M2 wire, base_layer.gds adds a gate
# shape in the top cell, and moved.gds moves one cell by one site.
import os

import pya

library = pya.Layout()
library.read(cells)
names = ["INVx2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L"]
site = 54
os.makedirs(out, exist_ok=True)


def build(variant):
    layout = pya.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("top")
    x = 0
    for index, name in enumerate(names * 3):
        source = library.cell(name)
        if source is None:
            raise SystemExit(f"{cells}: no cell {name}")
        target = layout.cell(name)
        if target is None:
            target = layout.create_cell(name)
            target.copy_tree(source)
        shift = site if variant == "moved" and index == 5 else 0
        top.insert(pya.CellInstArray(target.cell_index(), pya.Trans(x + shift, 0)))
        x += source.bbox().width() + site
    metal2 = layout.layer(20, 0)
    metal3 = layout.layer(30, 0)
    top.shapes(metal2).insert(pya.Box(0, 100, x, 118))
    m3_x = 2 * site if variant == "metal" else site
    top.shapes(metal3).insert(pya.Box(m3_x, 0, m3_x + 18, 270))
    if variant == "metal":
        top.shapes(metal2).insert(pya.Box(0, 200, x, 218))
    if variant == "base_layer":
        top.shapes(layout.layer(7, 0)).insert(pya.Box(site, 0, site + 16, 270))
    layout.write(os.path.join(out, f"{variant}.gds"))


for variant in ("base", "metal", "base_layer", "moved"):
    build(variant)
print(f"gds_bad_copies: base, metal, base_layer and moved in {out}")
