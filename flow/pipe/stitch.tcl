# Pipe scan stitching

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

# Read the placed design
open_stage 4_gplace
set_wires

# Stitch eight chains by location
set chain_count 8
set lengths [stitch_scan_chains $chain_count {scan_in[%d]} {scan_out[%d]} BUFx2_ASAP7_75t_R {*.stage1*}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "scan: chain lengths $lengths"
if {[llength $lengths] != $chain_count || $spread > 1} {
    error "chains are not balanced: $lengths"
}

# Legalize the scan port buffers
detailed_placement
save_stage 5_stitch
