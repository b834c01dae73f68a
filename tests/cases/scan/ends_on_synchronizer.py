# expected: ends on synchronizer first stage
# the first stage of the core reset synchronizer is moved to the end of its own chain
def flop_ahead(net):
    while not net.getBTerms() or net.getBTerms()[0].getIoType() == "OUTPUT":
        source = [pin for pin in net.getITerms() if pin.isOutputSignal()][0].getInst()
        if source.getMaster().getName().startswith("SDFH"):
            return source
        net = [pin for pin in source.getITerms() if pin.isInputSignal()][0].getNet()
    return None


stage = block.findInst("u_core_reset_sync.stage1_q_reg")
ahead = stage.findITerm("SI").getNet()
output = stage.findITerm("QN").getNet()
behind = [pin for pin in output.getITerms() if pin.getMTerm().getName() == "SI"][0]
behind.disconnect()
behind.connect(ahead)

chain = None
for index in range(12):
    port = block.findBTerm(f"scan_out[{index}]")
    flop = flop_ahead(port.getNet())
    while flop is not None:
        if flop.getName() == behind.getInst().getName():
            chain = index
            break
        flop = flop_ahead(flop.findITerm("SI").getNet())
    if chain is not None:
        break
port = block.findBTerm(f"scan_out[{chain}]")
last = port.getNet()
stage.findITerm("SI").disconnect()
stage.findITerm("SI").connect(last)
port.disconnect()
port.connect(output)
print(f"edit: u_core_reset_sync.stage1_q_reg now ends chain {chain}")
