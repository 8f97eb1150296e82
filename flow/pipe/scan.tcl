# Pipe scan flop swap

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

# Swap the flops
open_stage 2_floorplan
swap_scan_flops scan_en

# Check that no plain flop with a scan twin is left
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx} [[$inst getMaster] getName]]} {
        error "flop [$inst getName] was not swapped"
    }
}

report_design_area
save_stage 3_scan
