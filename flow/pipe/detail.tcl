# Pipe detailed placement and timing repair

source $::env(FLOW_DIR)/common.tcl

# Read the stitched design
open_stage 5_stitch
read_constraints func
set_wires
set_flow_dont_use

# Repair design rules and setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalize and refine
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

report_design_area
report_worst_slack -max
save_stage 6_placed
write_def $build_dir/6_placed.def
