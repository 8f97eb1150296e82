# Functional constraints with one result bit left without its output delay

source constraints/srh_pipe.func.sdc
unset_output_delay -clock clk_core [get_ports {out_stack[7]}]
