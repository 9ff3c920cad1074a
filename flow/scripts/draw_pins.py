# Pin shapes drawn in a level's GDS
# The platform's technology file has KLayout write each DEF pin on the metal's
# pin datatype (251) alone, so the level's drawn metal stops where its route
# reaches the pin, while the LEF abstract shows the whole pin as metal. The
# top's router connects anywhere on a tile's pin: a top via 25 nm past the
# end of a tile's drawn wire left a gap on drawn metal between them.
# This copies every pin shape of the top cell onto its metal's drawn
# datatype (0), keeping the pin datatype, and rewrites the GDS in place.
# Run with: klayout -zz -rd gds=<file> -r draw_pins.py
import pya

PIN_DATATYPE = 251

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
if top is None:
    raise RuntimeError(f"draw_pins: {gds} has no single top cell")

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1

if copied == 0:
    raise RuntimeError(f"draw_pins: {gds} has no pin shape on datatype {PIN_DATATYPE} in {top.name}")
layout.write(gds)
print(f"draw_pins: {copied} pin shapes of {top.name} drawn on datatype 0 in {gds}")
