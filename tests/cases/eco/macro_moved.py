# check: frozen_grid
# expected: FAIL macro u_rdbuf_lo.u_ram was fakeram7_64x256 at (25.0560 21.6000) R0, is fakeram7_64x256 at (25.1100 21.6000) R0
# a read buffer macro one site east of its frozen place, as a legalizer free to move macros could leave it
inst = block.findInst("u_rdbuf_lo.u_ram")
status = inst.getPlacementStatus()
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + 54, y)
inst.setPlacementStatus(status)
