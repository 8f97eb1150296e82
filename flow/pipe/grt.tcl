# Pipe global routing and repair

source $::env(FLOW_DIR)/common.tcl

# Read the design behind the tree at both corners
set corners {slow fast}
open_stage 7_cts $corners
set ::clock_tree_built 1
read_constraints func
set_wires
set_flow_dont_use

# Route globally on M2 to M6
global_route -congestion_report_file $build_dir/reports/8_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 8_grt_routed $corners

# Repair on the global routes and update them
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/8_grt_congestion.rpt

# Report and save
estimate_parasitics -global_routing
report_design_area
report_corners 8_grt $corners
report_tree 8_grt clk_core
save_stage 8_grt
