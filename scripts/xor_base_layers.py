import sys
import pya


# KLayout ends with status 0 on sys.exit with a message, so a fault prints its line and exits with 1.
def fail(message):
    print(message)
    sys.exit(1)

# Layers from mcon upward may change in a metal-only respin: mcon (67/44), and every datatype of
# met1 to met5 and their vias (68 to 72). Every other layer of either file is compared.
def is_metal_stack(layer, datatype):
    return (layer, datatype) == (67, 44) or 68 <= layer <= 72

def load(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail("xor: FAIL %s has %d top cells" % (path, len(layout.top_cells())))
    return layout

first = load(first_gds)
second = load(second_gds)
if first.top_cell().name != second.top_cell().name:
    fail("xor: FAIL top cells differ: %s and %s" % (first.top_cell().name, second.top_cell().name))

layers = set()
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not is_metal_stack(info.layer, info.datatype):
            layers.add((info.layer, info.datatype))
if not layers:
    fail("xor: FAIL no layer below mcon found")

store = pya.DeepShapeStore()
store.threads = int(threads)
faults = 0
report = open(report_file, "w")
for layer, datatype in sorted(layers):
    regions = []
    for layout in (first, second):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    line = "%d/%d shapes %d %d difference %d" % (layer, datatype, regions[0].count(), regions[1].count(), count)
    report.write(line + "\n")
    if count > 0:
        faults += 1
        box = difference.bbox()
        print("xor: FAIL layer %d/%d differs in %d shapes within (%.3f %.3f) (%.3f %.3f) um"
              % (layer, datatype, count, box.left * first.dbu, box.bottom * first.dbu,
                 box.right * first.dbu, box.top * first.dbu))
report.close()
if faults:
    print("xor: FAIL %d of %d layers below mcon differ" % (faults, len(layers)))
    sys.exit(1)
print("xor: pass, %d layers below mcon are equal" % len(layers))
