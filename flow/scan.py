import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings

flow = os.path.dirname(os.path.abspath(__file__))
out = os.environ["FLOW_OUT"]
setup = settings.load("common", "synth")

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow}/platform.tcl")
design.evalTclString("read_lef $tech_lef")
for lef in design.evalTclString("concat [cell_lefs {L SL}] [macro_lefs]").split():
    design.evalTclString(f"read_lef {lef}")
for lib in design.evalTclString("concat [cell_libs L SS] [macro_libs]").split():
    design.evalTclString(f"read_liberty {lib}")
design.evalTclString(f"read_verilog {out}/1_synth.v")
design.evalTclString(f"link_design {setup['design_top']}")
block = design.getBlock()
db = design.getDb()

scan_enable = block.findBTerm("scan_en").getNet()
plain_flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")

# scan flops
# SI takes the flop's own QN until the chains are stitched by location after global placement.
# A tie cell for each flop would add thousands of cells, and one shared tie net would pull on the placement.
replaced = 0
for inst in list(block.getInsts()):
    match = plain_flop.match(inst.getMaster().getName())
    if not match:
        continue
    scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_L")
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    if nets["QN"] is not None:
        scan.findITerm("SI").connect(nets["QN"])
    replaced += 1

# clock gate test enables
gates = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    test_pin = inst.findITerm("SE")
    if test_pin.getNet() != scan_enable:
        test_pin.disconnect()
        test_pin.connect(scan_enable)
        gates += 1

# tie cells left without loads
removed = 0
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    net = inst.findITerm("L" if "TIELO" in inst.getMaster().getName() else "H").getNet()
    if net is None or len(net.getITerms()) + len(net.getBTerms()) <= 1:
        odb.dbInst_destroy(inst)
        if net is not None and len(net.getITerms()) + len(net.getBTerms()) == 0:
            odb.dbNet_destroy(net)
        removed += 1

left = sum(1 for inst in block.getInsts() if plain_flop.match(inst.getMaster().getName()))
print(f"scan: {replaced} flops replaced, {gates} clock gate test pins on scan_en, {removed} tie cells removed, {left} plain flops left")
if left:
    sys.exit("scan: plain flops are left")
design.writeDb(f"{out}/2_1_scan.odb")
