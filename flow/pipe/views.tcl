# Pipe abstract and timing views

source $::env(FLOW_DIR)/common.tcl

set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# Write the abstract
# Every layer from M1 to M6 is blocked over the whole partition, since the top crosses it on M7 alone. Signal pins
# stay where they are on the south edge (M5) and the supply pins on the M6 straps.
if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "flow: wrote $design.lef"
    exit
}

# Read the final design at one corner
# Each corner has a session of its own: with several loaded, every view would get the slow clock-to-output.
set process [dict get $corner_process $view]
open_stage final $view
set_wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# Read the constraints without their port drivers
# The model would otherwise count the driving cell of the clock port into every arc.
set view_sdc $view_dir/$design.func.view.sdc
set source [open $::env(SDC_FUNC)]
set sink [open $view_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    puts $sink $line
}
close $source
close $sink
if {$dropped == 0} {
    error "the constraints have no set_driving_cell line to leave out"
}
set ::clock_tree_built 1
read_sdc $view_sdc

# Write the timing model
report_corners views_$process $view
write_timing_model -library_name ${design}_$process -cell_name $design $view_dir/${design}_$process.lib
puts "flow: wrote ${design}_$process.lib"
