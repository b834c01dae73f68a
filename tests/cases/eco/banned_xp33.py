# check: banned_cells
# expected: FAIL 1 instance of banned masters: INVxp33_ASAP7_75t_L
# one LVT inverter sized down to the drive strength that the kit update bans
masters = {master.getName(): master for library in block.getDataBase().getLibs() for master in library.getMasters()}
inst = min((inst for inst in block.getInsts() if inst.getMaster().getName() == "INVx1_ASAP7_75t_L"), key=lambda inst: inst.getName())
if not inst.swapMaster(masters["INVxp33_ASAP7_75t_L"]):
    raise RuntimeError(f"{inst.getName()} does not take INVxp33_ASAP7_75t_L")
