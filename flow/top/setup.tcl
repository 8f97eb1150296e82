# Top flow setup

source [file join [file dirname [info script]] .. common.tcl]

set pipe_master srh_pipe
set pipe_lef $::env(PIPE_LEF)
set pipe_lib $::env(PIPE_LIB)

# Router settings shared by the outline and the route
set route_layers M2-M7
set route_adjustment 0.25

# M7 straps of the core grid, shared by the outline and the grid
# A pair of straps every 40 rows takes about a tenth of the vertical tracks, with the via stacks below them.
set m7_strap_width 0.544
set m7_strap_pitch 10.8

# Read technology, cells and the partition's abstract
proc read_top_physical {} {
    global pipe_lef
    read_physical
    read_lef $pipe_lef
}

# Read the cells' and the partition's views for the named corners
# Each corner reads the partition's own view of that corner, which stands beside the slow one.
proc read_top_timing {{corners slow}} {
    global pipe_lib corner_process
    read_timing $corners
    foreach corner $corners {
        set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$options [string map [list _SS. _[dict get $corner_process $corner].] $pipe_lib]
    }
}

# Open the checkpoint of an earlier stage
proc open_top_stage {name {corners slow}} {
    global build_dir
    puts "flow: reading $name at [join $corners {, }]"
    read_top_timing $corners
    read_db $build_dir/$name.odb
}

# Set wire parasitics and routing layers
# Clock wires are estimated on M5, whose resistance is about a third of the platform's default clock estimate.
proc set_top_wires {} {
    global platform route_layers
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $route_layers -clock M4-M7
}

# Router settings that no OpenROAD command gives, kept with the tools
source $::env(PNR_SETTINGS)

# Bar cells and restructuring from repair
proc set_top_repair {} {
    set_flow_dont_use
    router_repair_settings
}

# Repair slew, load and fanout with scan_en free
# The router's timer gives a net under case analysis no slew, while sign-off measures the scan enable's slew at
# every flop, so the design rules are repaired with scan_en timed like any input.
proc repair_top_design {} {
    unset_case_analysis [get_ports scan_en]
    router_repair_design 15
    set_case_analysis 0 [get_ports scan_en]
}

# Report setup and hold at the slow corner
proc report_top_timing {stage} {
    global build_dir
    set report $build_dir/reports/$stage.timing.rpt
    file mkdir [file dirname $report]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
    report_checks -path_delay min -group_path_count 5 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    puts [format "flow: %s slow corner WNS %.1f ps TNS %.1f ps" $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
    puts "flow: timing report $report"
}

# Micrometres from database units and back
proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Greatest common divisor of two whole numbers
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

# A figure that the floorplan recorded in the database
proc floorplan_value {name} {
    return [[odb::dbDoubleProperty_find [ord::get_db_block] floorplan_$name] getValue]
}
