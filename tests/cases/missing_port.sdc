source constraints/hde_flow.sdc

# a port the design does not have, which the flow must refuse
set_input_delay 0 -clock clk_core [get_ports req_missing]
