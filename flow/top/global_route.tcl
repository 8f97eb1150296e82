# Top global route and repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout_constraints.tcl]
source [file join [file dirname [info script]] tree.tcl]

set corners {slow fast}
open_top_stage 7_cts $corners
set ::clock_tree_built 1
read_top_constraints
set_top_wires
set_top_repair

# Give the entry lines their spaced rule from the first route on, in release 1.2
set release12 [expr {[info exists ::env(RELEASE)] && $::env(RELEASE) eq "1.2"}]
if {$release12} {
    source [file join [file dirname [info script]] entry_spacing.tcl]
}

# Route and report congestion
set_global_routing_layer_adjustment $route_layers $route_adjustment
set guides $build_dir/8_global_route.guide
set congestion $build_dir/reports/8_global_route.congestion.rpt
global_route -guide_file $guides -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing

# Read the constraints again on the routes, in release 1.2
# The port budgets take their reference register's clock arrival as they are read, and read on the tree's cell
# delays alone they picked a register 22 ps after the mean in the reduced outline, whose output hold then took
# some 13,000 buffers at this stage.
if {$release12} {
    read_top_constraints
    estimate_parasitics -global_routing
}
report_corners 8_global_route_first $corners

# Repair on the routes' parasitics at both corners and route the changes again
set hold_margin 10
global_route -start_incremental

# Buffer the long wires afresh in release 1.2
# The slew and repeater buffers of placement were sized for release 1.1's tree and ideal clocks. Taken out and put
# back where the routes' slew and setup need them, about 2,000 fewer stand at the same slack.
if {$release12} {
    set repeaters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(load_slew|rebuffer)} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] ||
            [$inst isDoNotTouch]} continue
        # Keep a buffer that stands at a port, because sign-off wants one between every port and its logic
        set at_port 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
                set at_port 1
            }
        }
        if {!$at_port} {
            lappend repeaters [$inst getName]
        }
    }
    remove_buffers $repeaters
    puts "flow: took out [llength $repeaters] placement buffers to buffer the long wires afresh"

    # Take out placement's inverter pairs as well
    # Placement's setup repair buffered with two inverters side by side: some 5,800 pairs, 650 um2 of the spine, which
    # the buffer removal above can't take. A pair goes where the first inverter drives the second alone and neither
    # stands at a port; its loads join the first inverter's input net.
    set block [ord::get_db_block]
    set firsts {}
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]] && [string match INV* [[$inst getMaster] getName]]} {
            lappend firsts [$inst getName]
        }
    }
    proc signal_loads {net} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        return $loads
    }
    set pairs 0
    foreach name $firsts {
        set first [$block findInst $name]
        if {$first eq "NULL" || [$first isDoNotTouch]} continue
        set input_net [[$first findITerm A] getNet]
        set middle_net [[$first findITerm Y] getNet]
        if {$input_net eq "NULL" || $middle_net eq "NULL" || [llength [$input_net getBTerms]] ||
            [llength [$middle_net getBTerms]]} continue
        set middle_loads [signal_loads $middle_net]
        if {[llength $middle_loads] != 1} continue
        set second [[lindex $middle_loads 0] getInst]
        if {![string match rebuffer* [$second getName]] || ![string match INV* [[$second getMaster] getName]] ||
            [$second isDoNotTouch]} continue
        set output_net [[$second findITerm Y] getNet]
        if {$output_net eq "NULL" || [llength [$output_net getBTerms]]} continue
        foreach iterm [signal_loads $output_net] {
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $first
        odb::dbInst_destroy $second
        odb::dbNet_destroy $middle_net
        odb::dbNet_destroy $output_net
        incr pairs
    }
    puts "flow: took out $pairs inverter pairs of placement"
}
repair_top_design
router_repair_setup 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Route again from scratch and repair what the new routes change
# The update after the first repair routes only the changed nets, and left some hundred gcells one track over.
global_route -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing
if {$release12} {
    read_top_constraints
    estimate_parasitics -global_routing
}
global_route -start_incremental
router_repair_setup 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion

# Count the routes that cross the spine's east end
# The cut stands where the spine meets the east strip. A guide that spans it on a horizontal layer
# within the spine's height marks a net there; guides are wider than wires, so the count per layer is an upper bound.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die_width [um [[$block getDieArea] xMax]]
set cut_x [dbu [expr {$die_width - [floorplan_value strip_width]}]]
set spine_low [dbu [floorplan_value pipe_height]]
set spine_high [dbu [floorplan_value north_y]]
set demand {}
set crossing {}
set file [open $guides]
set net ""
while {[gets $file line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $line ni {( )}} {
        set net [string trim $line]
        continue
    }
    if {[llength $words] != 5} continue
    lassign $words x1 y1 x2 y2 layer
    if {$x1 < $cut_x && $x2 > $cut_x && $y2 > $spine_low && $y1 < $spine_high} {
        dict set demand $layer $net 1
        dict set crossing $net 1
    }
}
close $file
set report [open $build_dir/reports/8_global_route.east_end.rpt w]
puts $report [format "%-6s %8s %8s %8s %7s" layer tracks usable routes use%]
set total_routes 0
set total_usable 0
foreach layer {M2 M4 M6} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks 0
    foreach y [$grid getGridY] {
        if {$y > $spine_low && $y < $spine_high} { incr tracks }
    }
    set usable [expr {int($tracks * (1.0 - $route_adjustment))}]
    set routes [expr {[dict exists $demand $layer] ? [dict size [dict get $demand $layer]] : 0}]
    incr total_routes $routes
    incr total_usable $usable
    set line [format "%-6s %8d %8d %8d %6.1f%%" $layer $tracks $usable $routes [expr {100.0 * $routes / max($usable, 1)}]]
    puts $report $line
    puts "flow: east end $line"
}
set line [format "%-6s %8s %8d %8d %6.1f%%" all "" $total_usable $total_routes [expr {100.0 * $total_routes / $total_usable}]]
puts $report $line
puts "flow: east end $line"
puts $report "nets crossing the cut: [dict size $crossing]"
puts "flow: [dict size $crossing] nets cross the spine's east end"
close $report

# Sum the router's overflow by area and direction
# Each entry of the congestion report is one gcell and direction, with its overflow in tracks.
set strip [floorplan_value strip_width]
set low_um [um $spine_low]
set high_um [um $spine_high]
proc area_of {x1 y1 x2 y2} {
    global die_width strip low_um high_um
    if {$x2 > $die_width - $strip} { return east_strip }
    if {$x1 < $strip} { return west_strip }
    if {$y2 > $low_um && $y1 < $high_um} { return spine }
    return rows
}
set overflow {}
foreach area {west_strip spine east_strip rows} {
    foreach direction {Horizontal Vertical} {
        dict set overflow $area $direction 0
    }
}
set hottest {}
set file [open $congestion]
while {[gets $file line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} continue
    if {[regexp {congestion:(\d+)} $line -> tracks]} continue
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        set area [area_of $x1 $y1 $x2 $y2]
        dict set overflow $area $direction [expr {[dict get $overflow $area $direction] + $tracks}]
        lappend hottest [list $tracks $x1 $y1 $direction]
    }
}
close $file
set report [open $build_dir/reports/8_global_route.overflow.rpt w]
puts $report [format "%-11s %10s %10s" area horizontal vertical]
dict for {area counts} $overflow {
    set line [format "%-11s %10d %10d" $area [dict get $counts Horizontal] [dict get $counts Vertical]]
    puts $report $line
    puts "flow: overflow $line"
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $hottest] 0 4] {
    set line [format "hot gcell at %.1f %.1f um, %d tracks over, %s" {*}[lrange $entry 1 2] [lindex $entry 0] [lindex $entry 3]]
    puts $report $line
    puts "flow: $line"
}
close $report

# Report timing on the routes' parasitics
estimate_parasitics -global_routing
report_design_area
report_corners 8_global_route $corners
report_top_tree 8_global_route $corners

save_stage 8_global_route
write_def $build_dir/8_global_route.def
