# expected: without a lockup latch on clk_reg
# simulation: FAIL chain 0 of
# the lockup latch of chain 0 is taken out and the clk_core flop behind it joined straight to the clk_reg flop
latch = block.findInst("scan_lockup_0")
launch_net = latch.findITerm("D").getNet()
capture_net = latch.findITerm("Q").getNet()
loads = [pin for pin in capture_net.getITerms() if pin.isInputSignal()]
odb.dbInst_destroy(latch)
for pin in loads:
    pin.disconnect()
    pin.connect(launch_net)
odb.dbNet_destroy(capture_net)
print(f"edit: scan_lockup_0 removed, {len(loads)} loads moved to {launch_net.getName()}")
