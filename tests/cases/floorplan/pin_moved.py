# expected: pins changed since placement, such as host_req_valid
import odb

# a pin moved 0.864 um along its edge after placement, as a late pin script would leave it
bterm = block.findBTerm("host_req_valid")
pin = next(iter(bterm.getBPins()))
shape = next(iter(pin.getBoxes()))
layer, x0, y0, x1, y1 = shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
status = pin.getPlacementStatus()
odb.dbBPin.destroy(pin)
moved = odb.dbBPin.create(bterm)
odb.dbBox.create(moved, layer, x0, y0 + 864, x1, y1 + 864)
moved.setPlacementStatus(status)
