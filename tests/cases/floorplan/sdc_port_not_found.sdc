# expected: STA-0366
source constraints/fmi_func.sdc
set_output_delay -clock clk_core -max 450 [get_ports host_rsp_valid_typo]
