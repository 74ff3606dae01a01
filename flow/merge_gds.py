# Stream a routed DEF to GDS with the layouts of its cells, in KLayout:
#   klayout -zz -r merge_gds.py -rd def=D -rd out=G -rd tech=LYT -rd lefs="..." -rd gds="..." -rd allow_empty=REGEX
import os
import re
import sys

import pya

# The LEF/DEF reader takes relative LEF paths from the DEF's folder, where a
# path given from the project's root finds nothing and leaves the block's
# abstract empty (its mirrored copies then land off their places)
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in gds.split()]
empty_allowed = re.compile(allow_empty) if allow_empty else None

masters = set()
for lef in lef_files:
    with open(lef) as handle:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# LEF abstracts of the masters give way to their real layouts
waiting = {}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
        waiting[cell.name] = cell


def fill(target, source):
    scale = pya.ICplxTrans(source.layout().dbu / layout.dbu, 0, False, 0, 0)
    for index in source.layout().layer_indexes():
        shapes = source.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.layout().get_info(index))).insert(shapes, scale)
    for instance in source.each_inst():
        child_source = instance.cell
        child = layout.cell(child_source.name)
        if child is None:
            child = layout.create_cell(child_source.name)
            fill(child, child_source)
        elif child_source.name in waiting:
            fill(waiting.pop(child_source.name), child_source)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        array.transform(scale)
        target.insert(array)


for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in waiting:
            fill(waiting.pop(cell.name), cell)

missing = sorted(name for name in waiting if not (empty_allowed and empty_allowed.fullmatch(name)))
if missing:
    print("merge_gds: no layout for " + " ".join(missing))
    sys.exit(1)
if waiting:
    print("merge_gds: left empty: " + " ".join(sorted(waiting)))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
# No timestamps, so the same layout always gives the same file, which sign-off
# compares between a block's own run and the top's
save.gds2_write_timestamps = False
layout.write(out, save)
print("merge_gds: wrote %s, %d cells" % (out, layout.cells()))
