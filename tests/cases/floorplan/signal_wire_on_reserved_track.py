# expected: signal net host_req_valid has a M7 shape on the reserved track at x = 19.216
import odb
import settings

setup = settings.load("floorplan")
layer = tech.findLayer(setup["reserved_layer"])
tracks = block.findTrackGrid(layer).getGridX()
track = tracks[setup["reserved_phase"] + 100 * setup["reserved_every"]]

# a router that ignored the blockage: one vertical M7 segment along the 101st reserved track
net = block.findNet("host_req_valid")
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(track, 40000)
encoder.addPoint(track, 52000)
encoder.end()
