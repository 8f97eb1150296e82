# Descriptor budget left on the clock-arrival helper
create_clock -name clk_core -period 1000 [get_ports clk_core]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 450 [get_ports {desc_valid[*] desc_data[*]}]
