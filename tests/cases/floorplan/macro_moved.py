# expected: u_rdbuf_lo.u_ram moved since placement
# a read buffer macro two rows higher than at placement
inst = block.findInst("u_rdbuf_lo.u_ram")
status = inst.getPlacementStatus()
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x, y + 2 * 270)
inst.setPlacementStatus(status)
