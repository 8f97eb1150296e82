# Register port budgets resolved at FF
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_propagated_clock [all_clocks]
set_input_delay -clock clk_reg -max 5199.8 [get_ports {reg_wdata[*]}]
set_input_delay -clock clk_reg -min 205.0 [get_ports {reg_wdata[*]}]
