# srh_pipe scan shift mode

set port_budget_max 500
set port_budget_min 0
set scan_budget_max 5000

# Core clock at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Shift holds every scan flop on its scan input and every clock gate open, so only the chains are timed as data.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
# The partition's limits name no port driver, so every input is driven by a BUFx2 and every output carries 4 fF, about a BUFx2 input and 15 um of wire in the spine.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The spine's retiming registers sit on the other side of every data port, so these keep the functional budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set data_inputs [get_ports {in_valid in_cfg in_data[*] rst_n}]
set data_outputs [get_ports {out_valid out_cfg out_tag[*] out_status[*] out_count[*] out_stack[*]}]
set_input_delay {*}$outside -max $port_budget_max $data_inputs
set_input_delay {*}$outside -min $port_budget_min $data_inputs
set_output_delay {*}$outside -max $port_budget_max $data_outputs
set_output_delay {*}$outside -min $port_budget_min $data_outputs

# Scan chain ports
# The chains run through the spine without retiming, so the chain ports get half of the shift cycle outside.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_budget_max $scan_inputs
set_input_delay {*}$outside -min $port_budget_min $scan_inputs
set_output_delay {*}$outside -max $scan_budget_max $scan_outputs
set_output_delay {*}$outside -min $port_budget_min $scan_outputs
