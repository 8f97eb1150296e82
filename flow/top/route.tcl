# Top detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout_constraints.tcl]
source [file join [file dirname [info script]] tree.tcl]

set corners {slow fast}
open_top_stage 8_global_route $corners
set ::clock_tree_built 1
read_top_constraints
set_top_wires
set_top_repair

# Route in detail up to M7
# M8 and M9 carry the supply straps alone. A route that has not closed in an hour is stopped with its violations.
# Release 1.2 routes from M2 up, as the partition does, and M1 keeps the wire that reaches the cells' pins: wires on
# M1 beside a pin widened the pin's metal over its contact, which the deck's V0.M1.AUX.3 rule forbids.
set bottom_layer [expr {[info exists ::env(RELEASE)] && $::env(RELEASE) eq "1.2" ? "M2" : "M1"}]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer M7 -output_drc $build_dir/reports/9_route_drc.rpt \
    -droute_time_limit 3600 -verbose 1

# Repair setup and hold on extracted wires at both corners
# scan_en is left free here too, so that the repair sees the scan enable's slew.
set hold_margin 10
set_extraction_rules_file $platform/rcx_patterns.rules

# Read the constraints again on extracted wires in release 1.2, so that the port budgets' reference is the routed one
if {[info exists ::env(RELEASE)] && $::env(RELEASE) eq "1.2"} {
    extract_parasitics -for_timing
    read_top_constraints
}
unset_case_analysis [get_ports scan_en]
router_repair_routed $hold_margin M7
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -for_timing

# Report and save
report_design_area
report_corners 9_route $corners
report_top_tree 9_route $corners
save_stage 9_route
