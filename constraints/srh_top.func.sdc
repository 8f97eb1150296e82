# srh_top functional mode

set core_period 1000
set reg_period 10000

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mission mode holds shift off, which also frees the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their view is typical only. They are visible here only in flat timing.
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
}

# The partition's views are made for each corner, so it takes the 5% above like any cell.

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

# Descriptors from the parser
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 450 [get_ports {desc_valid[*] desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid[*] desc_data[*]}]

# Stacks to the header editor
set_output_delay {*}$core_outside -max 400 [get_ports {stack_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {stack_*}]

# Register port on clk_reg
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports on clk_core, save chain 69, which holds the register port's flops
# They carry nothing in this mode, so a short budget keeps them timed and leaves the wire to the partitions most of the cycle.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 69} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max 1000 [get_ports {scan_in[69]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[69]}]
set_output_delay {*}$reg_outside -max 1000 [get_ports {scan_out[69]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[69]}]

# Crossings between clk_reg and clk_core
set crossing_bound $core_period

# Bound the crossing from clk_reg to clk_core to one core period. The
# request, address and data are held by the handshake and stable for two synchronizer cycles
# before the core samples them, so only their spread in delay counts, and one period keeps it small.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Drop the hold check of that crossing, which the bound above covers
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Bound the crossing from clk_core to clk_reg alike. Completion and read data are held until the
# register half has seen the synchronized acknowledge, two clk_reg cycles after they settle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Drop the hold check of that crossing, which the bound above covers
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Asynchronous resets

# Bound both reset pins to one core period. Each is asserted asynchronously at its reset
# synchronizer and at the output gate of stack_valid or reg_ack, and reaches the other clock's
# logic only through a two-flop synchronizer, so only the wire to those first stages counts.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Drop the reset pins' hold check, since their release is synchronized inside
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
