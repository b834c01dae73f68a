# expected: signal net fab_rx_ready has a M7 shape on the reserved track at x = 115.216
import odb
import settings

setup = settings.load("floorplan")
layer = tech.findLayer(setup["reserved_layer"])
below = tech.findRoutingLayer(layer.getRoutingLevel() - 1)
tracks = block.findTrackGrid(layer).getGridX()
track = tracks[setup["reserved_phase"] + 600 * setup["reserved_every"]]
via = next(via for via in tech.getVias() if via.getBottomLayer() == below and via.getTopLayer() == layer)

# an M6 wire that ends in a via up to M7 on a reserved track, with no M7 segment of its own
net = block.findNet("fab_rx_ready")
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(below, "ROUTED")
encoder.addPoint(track + 4000, 90000)
encoder.addPoint(track, 90000)
encoder.addTechVia(via)
encoder.end()
