# Pipe placed timing report

source $::env(FLOW_DIR)/common.tcl

# Read the placed design in one mode
set mode $::env(REPORT_MODE)
open_stage 6_placed
read_constraints $mode
set_wires
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
set prefix $report_dir/6_$mode

# Report setup and hold at the slow corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

# List the worst setup paths by start and end
set table [open ${prefix}_worst.rpt w]
puts $table [format "%-8s  %-60s  %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $table [format "%-8.1f  %-60s  %s" [get_property $path slack] $start $end]
}
close $table

# List the worst setup path between each pair of units
# A unit is the first level of the hierarchy in the flat names (u_match, u_bsid1 and so on), or the pipe's own ports.
proc unit_of {name} {
    if {[regexp {^(g_stage[0-9]+\.)?([^./]+)[./]} $name -> generate unit]} {
        return $generate$unit
    }
    return srh_pipe
}
set seen {}
set table [open ${prefix}_units.rpt w]
puts $table [format "%-8s  %-14s  %-14s  %-50s  %s" slack from to startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key [list [unit_of $start] [unit_of $end]]
    if {$key in $seen} {
        continue
    }
    lappend seen $key
    puts $table [format "%-8.1f  %-14s  %-14s  %-50s  %s" [get_property $path slack] {*}$key $start $end]
}
close $table

# Summarize
set summary [open ${prefix}_summary.rpt w]
puts $summary "mode $mode, corner SS 0.63 V 100 C, placed, ideal clocks"
puts $summary [format "setup wns %.1f ps" [expr {min(0, [worst_slack -max])}]]
puts $summary [format "setup tns %.1f ps" [total_negative_slack -max]]
puts $summary [format "setup worst slack %.1f ps" [worst_slack -max]]
puts $summary [format "hold worst slack %.1f ps" [worst_slack -min]]
close $summary
puts "flow: placed timing at the slow corner, $mode mode"
puts [exec cat ${prefix}_summary.rpt]
puts [exec head -11 ${prefix}_worst.rpt]
