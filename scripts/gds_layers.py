# Layer by layer comparison of two GDS files of one design, in KLayout:
#   klayout -zz -r gds_layers.py -rd base=A.gds -rd revised=B.gds -rd layers=LYP [-rd report=FILE]
# Cells are matched by name. A layer differs where a cell's own shapes on it
# differ, or where instances that one file alone has bring other shapes onto
# it. Fails when a layer below M1 differs, or when the files can't be compared.
import collections
import re
import sys
import xml.etree.ElementTree
from pathlib import Path

import pya

# Layers below M1 in the kit's layer map (asap7.lyp), every datatype of each:
# wells and substrate, fins, gate and dummy poly, gate cut, active, the
# implants, the local interconnects, V0, the source-drain trench and the
# threshold layers. The marker layers (SRAMDRC, BOUNDARY, TEXT, the die area)
# are no masks.
BASE_LAYERS = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active",
    12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT",
    97: "SLVT", 98: "LVT", 110: "SRAMVT",
}

# Differing instances beyond this are not flattened: the layers under them
# are then reported as differing by the instances alone
FLATTEN_LIMIT = 20000

MASK = (1 << 64) - 1


def layer_names(path):
    """(layer, datatype) -> name, from the kit's layer properties, and from
    the layer map of the technology file beside them where those give none."""
    names = {}
    technology = Path(path).with_suffix(".lyt")
    if technology.exists():
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read_text()):
            names[(int(layer), int(datatype))] = name
    for entry in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def counted(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


def shape_hash(shape, trans=None):
    if shape.is_text():
        text = shape.text if trans is None else shape.text.transformed(trans)
        return hash(str(text)) & MASK
    polygon = shape.polygon
    if polygon is None:
        return hash(str(shape)) & MASK
    if trans is not None:
        polygon = polygon.transformed(trans)
    return polygon.hash() & MASK


class Side:
    """One layout: each cell's own shapes as a digest a layer, its instances
    as a multiset, and the layers under each cell."""

    def __init__(self, path):
        self.layout = pya.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.keys = {index: (info.layer, info.datatype)
                     for index, info in ((index, self.layout.get_info(index)) for index in self.layout.layer_indexes())}
        self.digests = {}
        self.instances = {}
        self.under = {}
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            digests = {}
            for index, key in self.keys.items():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                total = 0
                mixed = 0
                for shape in shapes.each():
                    value = shape_hash(shape)
                    total = (total + value) & MASK
                    mixed ^= value
                digests[key] = (shapes.size(), total, mixed)
            members = collections.Counter()
            under = set(digests)
            for instance in cell.each_inst():
                child = self.layout.cell(instance.cell_index)
                under |= self.under[child.name]
                for trans in instance.cell_inst.each_cplx_trans():
                    members[(child.name, str(trans))] += 1
            self.digests[cell.name] = digests
            self.instances[cell.name] = members
            self.under[cell.name] = under
        self.reached = {self.top.name} | {self.layout.cell(index).name for index in self.top.called_cells()}

    def flat_hashes(self, members, key):
        """Hashes of the shapes on a layer of the given instances, flattened."""
        hashes = collections.Counter()
        index = next((index for index, value in self.keys.items() if value == key), None)
        if index is None:
            return hashes
        for (name, trans_text), count in members.items():
            if key not in self.under[name]:
                continue
            trans = pya.ICplxTrans.from_s(trans_text)
            shapes = self.layout.cell(name).begin_shapes_rec(index)
            while not shapes.at_end():
                hashes[shape_hash(shapes.shape(), trans * shapes.trans())] += count
                shapes.next()
        return hashes


def main():
    names = layer_names(layers)
    base_side = Side(base)
    revised_side = Side(revised)
    if abs(base_side.layout.dbu - revised_side.layout.dbu) > 1e-12:
        raise ValueError(f"database units differ: {base_side.layout.dbu} and {revised_side.layout.dbu}")
    if base_side.top.name != revised_side.top.name:
        raise ValueError(f"top cells differ: {base_side.top.name} and {revised_side.top.name}")

    # Instances that one file has and the other lacks, in the cells that both
    # tops reach. A cell that one file alone has is reached through such an
    # instance, so its shapes count there.
    common = sorted(base_side.reached & revised_side.reached)
    removed = {}
    added = {}
    for name in common:
        if base_side.instances[name] != revised_side.instances[name]:
            removed[name] = base_side.instances[name] - revised_side.instances[name]
            added[name] = revised_side.instances[name] - base_side.instances[name]

    keys = sorted(set(base_side.keys.values()) | set(revised_side.keys.values()))
    lines = []
    differing = []
    for key in keys:
        reasons = []
        own = [name for name in common if base_side.digests[name].get(key) != revised_side.digests[name].get(key)]
        if own:
            reasons.append(f"own shapes of {counted(len(own), 'cell')} ({', '.join(own[:3])}{', ...' if len(own) > 3 else ''})")

        # Instances placed in one file only, flattened on this layer where few enough
        moved = 0
        for name in removed:
            moved += sum(count for (child, _), count in removed[name].items() if key in base_side.under[child])
            moved += sum(count for (child, _), count in added[name].items() if key in revised_side.under[child])
        if moved > FLATTEN_LIMIT:
            reasons.append(f"{counted(moved, 'instance')} placed differently")
        elif moved:
            # Flattened relative to each parent cell; a parent reached through
            # other instances carries its difference to every copy alike
            shapes_removed = collections.Counter()
            shapes_added = collections.Counter()
            for name in removed:
                shapes_removed += base_side.flat_hashes(removed[name], key)
                shapes_added += revised_side.flat_hashes(added[name], key)
            gone = sum((shapes_removed - shapes_added).values())
            new = sum((shapes_added - shapes_removed).values())
            if gone or new:
                reasons.append(f"{counted(gone, 'shape')} only in the base and {new} only in the revision, "
                               f"under {counted(moved, 'instance')} placed differently")

        label = f"{key[0]}/{key[1]} {names.get(key) or BASE_LAYERS.get(key[0], 'not in the layer map')}"
        below = key[0] in BASE_LAYERS
        if reasons:
            differing.append((label, below, reasons))
            lines.append(f"{label}: differs{' (below M1)' if below else ''}: {'; '.join(reasons)}")
        else:
            lines.append(f"{label}: same")

    if "report" in globals() and report:
        with open(report, "w") as handle:
            handle.write(f"base {base}\nrevised {revised}\n" + "\n".join(lines) + "\n")
    for label, below, reasons in differing:
        print(f"GDS LAYER {label}: differs{' (below M1)' if below else ''}: {'; '.join(reasons)}")
    base_differing = [label for label, below, reasons in differing if below]
    print(f"GDS layers: {len(keys)} compared, {len(differing)} differ, {len(base_differing)} of them below M1")
    if base_differing:
        for label in base_differing:
            print(f"GDS FAIL: {label} is below M1 and differs")
        return 1
    print("GDS PASS: no layer below M1 differs")
    return 0


try:
    status = main()
except (ValueError, RuntimeError, OSError) as error:
    print(f"GDS FAIL: {error}")
    status = 1
sys.exit(status)
