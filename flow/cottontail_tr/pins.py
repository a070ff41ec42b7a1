# Top GDS pins

import pya

# The platform's layer map puts pin shapes on datatype 251 and metal on datatype 0
PIN_DATATYPE = 251
METAL_DATATYPE = 0

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
print(f"Pins: {top.name} read from {in_file}")

# Draw every pin of the top cell on its metal too
# Ports that no logic reads get no wire from the router, so their pins would exist only
# on the pin datatype, which the rule and connectivity decks do not read as metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    metal = layout.layer(info.layer, METAL_DATATYPE)
    pins = pya.Region(top.shapes(index))
    bare = pins - pya.Region(top.shapes(metal))
    if bare.is_empty():
        continue
    top.shapes(metal).insert(pins.interacting(bare))
    copied += pins.interacting(bare).count()
    print(f"Pins: layer {info.layer}, {pins.interacting(bare).count()} of {pins.count()} pins drawn on metal")

layout.write(out_file)
print(f"Pins: {copied} pins drawn, {out_file} written")
