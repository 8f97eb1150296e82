# Pipe global placement

source $::env(FLOW_DIR)/common.tcl

# Read the design
open_stage 3_scan
read_constraints func
set_wires
set_flow_dont_use

# Buffer the ports
buffer_ports

# Place timing-driven
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Repair slew, capacitance and fan-out
# The scan enable reaches every flop, so this is where it gets its buffer tree.
estimate_parasitics -placement
repair_design

report_design_area
report_worst_slack -max
save_stage 4_gplace
