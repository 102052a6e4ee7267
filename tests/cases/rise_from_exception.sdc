source constraints/hde_func.sdc

# an edge-specific exception point, which the endpoint count must refuse rather than count as both edges
set_max_delay 1250 -ignore_clock_latency -rise_from [get_ports rst_core_n]
