source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 830 [get_ports {up0_ready up1_ready}]
