# Pipe flow checks

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl

# Read the stitched design
open_stage 5_stitch
set_wires

# Apply a deliberate fault, for the check's own test
if {[info exists ::env(CHECK_EDIT)]} {
    puts "check: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

# Check the mode's constraints
set mode $::env(CHECK_MODE)
guard_queries
if {[info exists ::env(CHECK_SDC)]} {
    read_sdc $::env(CHECK_SDC)
} else {
    read_constraints $mode
}
check_constraints $mode

# Check macros and supplies
check_macros
check_supplies {VDD VSS}
check_placement
puts "check: srh_pipe passes the flow checks"
