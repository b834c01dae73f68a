# expected: lie on no chain
# simulation: FAIL chain 5 of
# chain 5 skips its 500th flop from the end, as one wrong SI connection would do
def flop_ahead(net):
    while not net.getBTerms() or net.getBTerms()[0].getIoType() == "OUTPUT":
        source = [pin for pin in net.getITerms() if pin.isOutputSignal()][0].getInst()
        if source.getMaster().getName().startswith("SDFH"):
            return source
        net = [pin for pin in source.getITerms() if pin.isInputSignal()][0].getNet()
    return None


flop = flop_ahead(block.findBTerm("scan_out[5]").getNet())
for _ in range(499):
    behind = flop
    flop = flop_ahead(flop.findITerm("SI").getNet())
serial = behind.findITerm("SI")
serial.disconnect()
serial.connect(flop.findITerm("SI").getNet())
print(f"edit: {behind.getName()} now shifts past {flop.getName()}")
