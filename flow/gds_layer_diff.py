import re
import sys

import klayout.db as db

if len(sys.argv) not in (3, 4):
    sys.exit("usage: gds_layer_diff.py OLD.gds NEW.gds [LAYER_PROPERTIES.lyp]")

# layer names from the kit's layer properties, where given
names = {}
if len(sys.argv) == 4:
    text = open(sys.argv[3]).read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit("no layer names in %s" % sys.argv[3])


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


old = load(sys.argv[1])
new = load(sys.argv[2])
if old.top_cell() is None or new.top_cell() is None:
    sys.exit("a GDS file has no top cell")


def layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


old_layers = layers(old)
new_layers = layers(new)

# each layer flattened and merged, compared by XOR in hierarchical mode
print("layer    old shapes   new shapes   xor area um2  name")
differing = []
for key in sorted(set(old_layers) | set(new_layers)):
    shapes = []
    regions = []
    for layout, table in ((old, old_layers), (new, new_layers)):
        if key in table:
            region = db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), table[key]))
            shapes.append(region.count())
            regions.append(region)
        else:
            shapes.append(0)
            regions.append(db.Region())
    area = (regions[0] ^ regions[1]).area() * old.dbu * old.dbu
    # a filler placed anew can merge or split shapes without changing the drawn area
    mark = ""
    if area > 0:
        differing.append("%d/%d %s" % (key + (names.get(key, ""),)))
        mark = "  differs"
    elif shapes[0] != shapes[1]:
        mark = "  same geometry, other shape count"
    print("%-8s %10d   %10d   %12.6f  %s%s" % ("%d/%d" % key, shapes[0], shapes[1], area, names.get(key, ""), mark))

print("layers whose geometry differs: %s" % (", ".join(differing) if differing else "none"))
