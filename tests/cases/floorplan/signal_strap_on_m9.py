# expected: such as net test_mode on M9, where only power may be
import odb

# a signal net drawn as a special wire on M9, as a hand-edited grid script could leave it
layer = tech.findLayer("M9")
net = block.findNet("test_mode")
swire = odb.dbSWire.create(net, "ROUTED")
odb.dbSBox.create(swire, layer, 10000, 100000, 140000, 101600, "STRIPE")
