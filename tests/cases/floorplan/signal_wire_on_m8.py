# expected: a signal shape lies on M8
import odb

# a net promoted to M8 by a router left without its top layer
layer = tech.findLayer("M8")
net = block.findNet("host_req_ready")
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(20000, 60000)
encoder.addPoint(60000, 60000)
encoder.end()
