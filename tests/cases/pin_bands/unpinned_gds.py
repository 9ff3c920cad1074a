# Writes a one-cell GDS with drawn M4 and no pin shape, the bad input of
# make pin-bands-fault. Run with: klayout -zz -rd out=<file> -r unpinned_gds.py
import pya

layout = pya.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("unpinned")
cell.shapes(layout.layer(40, 0)).insert(pya.Box(0, 0, 4000, 96))
layout.write(out)
