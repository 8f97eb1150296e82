# Pipe detailed routing

source $::env(FLOW_DIR)/common.tcl

# Read the globally routed design at both corners
set corners {slow fast}
open_stage 8_grt $corners
set ::clock_tree_built 1
read_constraints func
set_wires
set_flow_dont_use

# Route in detail on M1 to M6
# M7 and above belong to the top, which crosses the partition there.
detailed_route -top_routing_layer M6 -output_drc $build_dir/reports/9_route_drc.rpt -droute_time_limit 2400 -verbose 1

# Repair timing on extracted wires at both corners
set hold_margin 10
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -hold_margin $hold_margin -route_args {-top_routing_layer M6}
extract_parasitics -for_timing

# Report and save
report_design_area
report_corners 9_route $corners
report_tree 9_route clk_core
save_stage 9_route
