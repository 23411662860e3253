import pya

# Pin shapes are streamed on the pin datatype only. The PDK's DRC deck reads metal from the drawing
# datatype, so the top cell gets a drawing copy of each pin shape, or wires would end short of them.
PIN_TO_DRAWING = {(67, 16): (67, 20), (68, 16): (68, 20), (69, 16): (69, 20),
                  (70, 16): (70, 20), (71, 16): (71, 20), (72, 16): (72, 20)}

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
copied = 0
for (pin_layer, pin_type), (layer, datatype) in PIN_TO_DRAWING.items():
    source = layout.find_layer(pin_layer, pin_type)
    if source is None:
        continue
    target = layout.layer(layer, datatype)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1
if copied == 0:
    raise SystemExit("gds_pins: no pin shape found in " + top.name)
layout.write(output)
print("gds_pins: %d pin shapes copied to drawing in %s" % (copied, top.name))
