# expected: chain lengths differ by
# the last two flops of chain 11 are moved to the end of chain 10
def flop_ahead(net):
    while not net.getBTerms() or net.getBTerms()[0].getIoType() == "OUTPUT":
        source = [pin for pin in net.getITerms() if pin.isOutputSignal()][0].getInst()
        if source.getMaster().getName().startswith("SDFH"):
            return source
        net = [pin for pin in source.getITerms() if pin.isInputSignal()][0].getNet()
    return None


short = block.findBTerm("scan_out[11]")
long = block.findBTerm("scan_out[10]")
last = flop_ahead(short.getNet())
before = flop_ahead(last.findITerm("SI").getNet())
rest = before.findITerm("SI").getNet()
end = last.findITerm("QN").getNet()
short.disconnect()
short.connect(rest)
before.findITerm("SI").disconnect()
before.findITerm("SI").connect(long.getNet())
long.disconnect()
long.connect(end)
print(f"edit: {before.getName()} and {last.getName()} moved to chain 10")
