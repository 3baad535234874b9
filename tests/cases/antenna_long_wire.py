# An inverter whose input climbs to a 400 um Metal2 wire with no diode.
import pya

layout = pya.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_long_wire")
top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0, 0)))

via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
top.shapes(via1).insert(pya.DBox(0.3725, 1.59, 0.5625, 1.78))
top.shapes(metal2).insert(pya.DBox(0.3225, 1.535, 400.3225, 1.835))

layout.write(gds, pya.SaveLayoutOptions())
