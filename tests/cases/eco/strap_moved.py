# check: frozen_grid
# expected: FAIL VDD: 1 shape missing from the ECO database, such as M6 STRIPE
import odb

# the lowest M6 VDD strap redrawn one strap width further north, as a grid script run again with
# another offset would leave it
net = block.findNet("VDD")
straps = [(sbox.yMin(), sbox.xMin(), sbox) for swire in net.getSWires() for sbox in swire.getWires()
          if not sbox.isVia() and sbox.getTechLayer().getName() == "M6"]
_, _, strap = min(straps, key=lambda entry: entry[:2])
swire, layer = strap.getSWire(), strap.getTechLayer()
x0, y0, x1, y1 = strap.xMin(), strap.yMin(), strap.xMax(), strap.yMax()
shape = strap.getWireShapeType()
odb.dbSBox.destroy(strap)
odb.dbSBox.create(swire, layer, x0, y0 + (y1 - y0), x1, y1 + (y1 - y0), shape)
