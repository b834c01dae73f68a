# expected: SLVT share 36.00% above 35%
import math

libraries = {library.getName(): library for library in block.getDataBase().getLibs()}
slvt = libraries["asap7sc7p5t_28_SL_1x_220121a"]


def counted(inst):
    master = inst.getMaster()
    name = master.getName()
    return not master.isBlock() and master.getType() != "CORE_WELLTAP" and not name.startswith(("TAPCELL", "FILLER", "DECAP"))


# LVT cells take their SLVT twins, in database order, until 36% of the placed cells are SLVT
cells = [inst for inst in block.getInsts() if inst.isPlaced() and counted(inst)]
wanted = math.ceil(0.36 * len(cells))
swapped = 0
for inst in cells:
    if swapped == wanted:
        break
    name = inst.getMaster().getName()
    twin = slvt.findMaster(name[:-1] + "SL") if name.endswith("_ASAP7_75t_L") else None
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"slvt_swap: {swapped} of {len(cells)} cells now SLVT")
