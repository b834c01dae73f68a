include = "signoff/fmi.limits.toml"
design = "design.json"

# the flow's output folder, which holds the frozen database, the kit update and the ECO
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/eco/6_eco.odb"
gds = "$flow/eco/6_eco.gds"

# the kit update: Liberty without the xp33 and SLVT sequential cells, so that a banned cell
# cannot link, and extraction rules with 12% more capacitance on M1 to M7
[[corner]]
name = "SS"
lib = ["$flow/kit/lib/asap7sc7p5t_*_SS_*.lib"]
rcx = "$flow/kit/rcx_SS.rules"

[[corner]]
name = "TT"
lib = ["$flow/kit/lib/asap7sc7p5t_*_TT_*.lib"]
rcx = "$flow/kit/rcx_TT.rules"

[[corner]]
name = "FF"
lib = ["$flow/kit/lib/asap7sc7p5t_*_FF_*.lib"]
rcx = "$flow/kit/rcx_FF.rules"

# Outline, pins and logic stay as frozen. No change needs an except entry, because every swap of a
# banned cell is a resize and repair buffers are allowed under logic. Macro placement and the grid
# are held by scripts/check_frozen_grid.py, since keeping placement here would also hold every cell
# that the ECO moves.
[frozen]
start = "$flow/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macro_models/fakeram_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fmi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmi_shift.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from the clk_reg flops to the clk_core flops"

# port bits that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = ["fab_tx_hdr[3]", "fab_tx_hdr[67]"]
reason = "the transmit opcodes are 1 to 4, so opcode bit 3 is 0 in both header slots (the interface's section Header format)"

[[allow]]
what = "constant_output"
names = ["fab_tx_hdr[65]", "fab_tx_hdr[66]"]
reason = "slot 1 carries only a WRITE or a BI_RSP, opcode 2 or 3, so its opcode bits 1 and 2 are 1 and 0 (the interface's section Fabric channels); an unused slot 1 holds a BI_RSP header"

[[allow]]
what = "constant_output"
names = ["reg_rdata[56]", "reg_rdata[57]", "reg_rdata[58]", "reg_rdata[59]", "reg_rdata[60]", "reg_rdata[61]", "reg_rdata[62]"]
reason = "no register has bits 62 to 56, which read 0 (the interface's section Register port)"

[[allow]]
what = "unread_input"
names = ["fab_rx_hdr[4]", "fab_rx_hdr[5]", "fab_rx_hdr[68]", "fab_rx_hdr[69]"]
reason = "the vc field of both receive header slots is ignored by every receive opcode (the interface's section Header format)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
         "reg_wdata[56]", "reg_wdata[57]", "reg_wdata[58]", "reg_wdata[59]", "reg_wdata[60]", "reg_wdata[61]", "reg_wdata[62]"]
reason = "no register stores bits 31 to 24 or 62 to 56 of a write (the interface's section Register port)"

# crossings between clk_reg and clk_core, and the reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_q_reg"]
reason = "asynchronous core reset, synchronized for assertion and release by its own two flops"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage1_q_reg"]
reason = "asynchronous register port reset, synchronized for assertion and release by its own two flops"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_q_reg", "u_reg_reset_sync.stage2_q_reg"]
reason = "each domain's in-reset state enters the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q_reg", "u_reg_port.acknowledge_q_reg"]
reason = "the four-phase request and acknowledge levels, each through fmi_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write_q_reg", "u_reg_port.request_addr_q[*]_reg", "u_reg_port.request_wdata_q[*]_reg"]
to = ["u_reg_port.core_access_write_reg", "u_reg_port.core_access_addr[*]_reg", "u_reg_port.core_access_wdata[*]_reg"]
reason = "held stable from the request's rise until its acknowledge returns, and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.response_q[*]_reg"]
to = ["u_reg_port.reg_rdata[*]_reg"]
reason = "held stable by the core from the acknowledge's rise until the request falls, and taken on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# drivers and loads: the host controller sits beside the west edge, while the fabric port drives a
# channel to the switch, so its inputs come from a stronger driver and its outputs see a longer wire
[[timing.port]]
name = "host_*"
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fab_*"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name = "reg_*"
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4f_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "test_mode"
driver = "BUFx4f_ASAP7_75t_L"
