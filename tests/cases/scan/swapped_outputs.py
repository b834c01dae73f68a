# expected: chain 1 starts at scan_in
# scan_out[1] and scan_out[2] are swapped at the ports
first = block.findBTerm("scan_out[1]")
second = block.findBTerm("scan_out[2]")
first_net = first.getNet()
second_net = second.getNet()
first.disconnect()
second.disconnect()
first.connect(second_net)
second.connect(first_net)
print("edit: scan_out[1] and scan_out[2] swapped")
