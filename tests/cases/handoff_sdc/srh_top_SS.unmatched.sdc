# Descriptor budget on a port that the block does not have
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_delay -clock clk_core -max 1107.3 [get_ports {desc_data[*] desc_ready}]
