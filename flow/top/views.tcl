# Top abstract and timing views

source [file join [file dirname [info script]] setup.tcl]

set view $::env(VIEW)
set final_db $::env(VIEW_DB)
file mkdir $build_dir

# Write the abstract
# Every layer in use is blocked over the whole die. Signal pins stay on the die's edges, and the supply pins are
# the M9 straps of the top's grid.
if {$view eq "lef"} {
    read_db $final_db
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    puts "flow: wrote $design.lef"
    exit
}

# Read the signed-off layout at one corner
# Each corner has a session of its own: with several loaded, every view would get the slow clock-to-output.
set process [dict get $corner_process $view]
puts "flow: reading $final_db at $view"
read_top_timing $view
read_db $final_db

# Leave out the port drivers
# The model would otherwise count the clock port's driving cell into every arc.
set view_sdc $build_dir/$design.func.view.sdc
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

# Read the constraints before the parasitics
# The SDC measures clock arrivals for its port budgets as it is read, and the timer then keeps the wire models
# it has. Parasitics read first would therefore lack the SDC's port loads.
set ::clock_tree_built 1
read_sdc $view_sdc

# Read sign-off's parasitics of the corner
# They go into the hand-off as they are, so that the model and the parasitics beside it agree with sign-off.
read_spef $::env(VIEW_SPEF)

# Read the constraints again on these parasitics
# The port budgets take the reference register's clock arrival as they are read, and read before the wires they
# put the inputs' launch up to 15 ps off, either way. The loads of the first reading stay.
read_sdc $view_sdc

# Report the corner's timing
report_corners views_$process $view

# Report hold from every data input, with no driver and a minimum input delay of 0 as the model is timed
set holds {}
foreach port [all_inputs -no_clocks] {
    set path [lindex [find_timing_paths -from $port -path_delay min] 0]
    if {$path ne ""} {
        lappend holds [list [sta::time_sta_ui [$path slack]] [get_full_name $port]]
    }
}
set holds [lsort -real -index 0 $holds]
set below [llength [lmap entry $holds {expr {[lindex $entry 0] < 0 ? 1 : [continue]}}]]
lassign [lindex $holds 0] worst port
puts [format "flow: inputs at %s: worst hold %.1f ps at %s, %d of %d timed inputs below 0" $view $worst $port $below [llength $holds]]
foreach group {desc_* reg_* scan_in*} {
    set entry [lindex [lmap entry $holds {expr {[string match $group [lindex $entry 1]] ? $entry : [continue]}}] 0]
    puts [format "flow: inputs at %s: worst hold of %s %.1f ps at %s" $view $group {*}$entry]
}

# Write the timing model
write_timing_model -library_name ${design}_$process -cell_name $design $build_dir/${design}_$process.lib
puts "flow: wrote ${design}_$process.lib"
