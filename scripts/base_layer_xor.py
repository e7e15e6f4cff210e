# XOR of two GDS files on every layer below Metal1 (Contact and the layers under it).
# Layer numbers come from the kit: its layer properties name every layer, and its
# stream map lists the interconnect layers from Metal1 up, which a metal-only change may alter.
import re
import sys

import pya

names = {}
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", open(properties).read()):
    layer, datatype = (int(value) for value in source.split("/"))
    names[(layer, datatype)] = name

# Rows of the map: layer name, object types, GDS layer and datatype. NAME (labels)
# and COMP (cell boundaries) rows are not layers of the stack.
interconnect = set()
for line in open(stream_map):
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[0] not in ("NAME", "COMP"):
        interconnect.add(int(fields[2]))
if not interconnect:
    raise RuntimeError(f"no interconnect layers in {stream_map}")


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise RuntimeError(f"{path} has {len(layout.top_cells())} top cells")
    return layout


first = read(a)
second = read(b)
store = pya.DeepShapeStore()
store.threads = int(threads)

layers = set()
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in interconnect:
            layers.add((info.layer, info.datatype))


def region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(index), store)


lines = [f"{'layer':<10} {'name':<22} {'shapes A':>10} {'shapes B':>10} {'XOR':>8}"]
different = 0
for layer, datatype in sorted(layers):
    first_region = region(first, layer, datatype)
    second_region = region(second, layer, datatype)
    difference = (first_region ^ second_region).count()
    different += difference > 0
    name = names.get((layer, datatype), "(not in the kit)")
    lines.append(f"{layer}/{datatype:<7} {name:<22} {first_region.count():>10} {second_region.count():>10} {difference:>8}")
verdict = "PASS" if different == 0 else "FAIL"
lines.append(f"{verdict} {len(layers)} layers below Metal1 compared, {different} differ")

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if different == 0 else 1)
