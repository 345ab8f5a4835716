# XOR of the base and respin GDS on every layer that the respin must keep
# Run: klayout -b -r eco/gds_xor.py -rd base=A.gds -rd respin=B.gds [-rd out=diff.gds]
# A metal-only respin may change V1 and M2 upwards. Every other layer of
# the ASAP7 map (M1, V0, the labels of both and everything under them) must
# give an empty XOR of the flattened top cells.
import sys

import pya

# layer numbers of V1, M2 to M9 and V2 to V9, all datatypes
CHANGEABLE = {21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
# layers that must hold shapes in any real block, so that a misread file fails
REQUIRED = [(19, 0), (18, 0), (7, 0)]


def fail(message):
    print("gds xor: FAIL " + message)
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def flat_region(layout, top, key):
    index = layout.find_layer(pya.LayerInfo(*key))
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


for name in ("base", "respin"):
    if name not in globals():
        fail("-rd %s=FILE is missing" % name)

base_layout, base_top = read(base)
respin_layout, respin_top = read(respin)
if base_top.name != respin_top.name:
    fail("top cells differ: %s and %s" % (base_top.name, respin_top.name))
if base_layout.dbu != respin_layout.dbu:
    fail("database units differ")

keys = set()
for layout in (base_layout, respin_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
kept = sorted(key for key in keys if key[0] not in CHANGEABLE)
for key in REQUIRED:
    if key not in kept:
        fail("layer %d/%d is in neither file" % key)

diff_layout = pya.Layout()
diff_layout.dbu = base_layout.dbu
diff_top = diff_layout.create_cell(base_top.name + "_XOR")
total = 0
for key in kept:
    base_shapes = flat_region(base_layout, base_top, key)
    respin_shapes = flat_region(respin_layout, respin_top, key)
    if key in REQUIRED and base_shapes.is_empty():
        fail("layer %d/%d is empty in the base" % key)
    difference = base_shapes ^ respin_shapes
    count = difference.count()
    total += count
    print("gds xor: layer %3d/%-3d base %9d respin %9d xor %6d" % (
        key[0], key[1], base_shapes.count(), respin_shapes.count(), count))
    if count:
        diff_top.shapes(diff_layout.layer(*key)).insert(difference)
        box = difference.bbox()
        print("gds xor:   first difference within %s um" % box.to_dtype(base_layout.dbu))

print("gds xor: %d layers compared, %d left out as V1, M2 and above" % (
    len(kept), len(keys) - len(kept)))
if total:
    if "out" in globals():
        diff_layout.write(out)
        print("gds xor: differences written to %s" % out)
    fail("%d polygons differ on layers that the respin must keep" % total)
print("gds xor: PASS, no difference on M1 and below")
