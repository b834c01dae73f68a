# check: banned_cells
# expected: FAIL 1 instance of banned masters: SDFHx1_ASAP7_75t_SL
# one LVT scan flop swapped to its SLVT twin, as a Vt repair that left flops free would do
masters = {master.getName(): master for library in block.getDataBase().getLibs() for master in library.getMasters()}
inst = min((inst for inst in block.getInsts() if inst.getMaster().getName() == "SDFHx1_ASAP7_75t_L"), key=lambda inst: inst.getName())
if not inst.swapMaster(masters["SDFHx1_ASAP7_75t_SL"]):
    raise RuntimeError(f"{inst.getName()} does not take SDFHx1_ASAP7_75t_SL")
