# Top entry-line ECO of release 1.1

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout_constraints.tcl]
source [file join [file dirname [info script]] tree.tcl]

# Read the routed release 1.0 top at both corners
set source_dir $::env(ECO_SOURCE)
set corners {slow fast}
puts "flow: reading $source_dir/final.odb at [join $corners {, }]"
read_top_timing $corners
read_db $source_dir/final.odb
set block [ord::get_db_block]

# Time on extracted wires, with the constraints read ahead of the extraction as in the other routed stages
set ::clock_tree_built 1
read_top_constraints
set_top_wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

proc report_slack {label} {
    puts [format "flow: %s worst setup %.1f ps, worst hold %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Wire length of a net by layer, in microns
proc net_layers {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set length [um [expr {max([$shape getDX], [$shape getDY])}]]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
    }
    return $lengths
}

# Driver delay and wire of each entry line, for the report
proc report_entry {label nets file} {
    set block [ord::get_db_block]
    foreach name $nets {
        set net [$block findNet $name]
        set lengths [net_layers $net]
        set total 0.0
        dict for {layer length} $lengths { set total [expr {$total + $length}] }
        set layers [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] ", "]
        puts $file [format "%-8s %-18s %7.1f um  %s" $label $name $total $layers]
    }
}

set registers [find_port_registers]
report_slack before
foreach name {clk_core clk_reg} { report_net -digits 2 $name }
lassign [measure_port_skew $registers] offsets
puts [format "flow: before, port registers within %.1f ps of the mean clock arrival" \
    [tcl::mathfunc::max {*}[dict values $offsets]]]

# Give the entry lines their rule and take off their wires, and those of the other south-edge inputs, inside the
# router's incremental session, which then routes them again globally; the detailed route loads every other wire
# as it stands and moves one only to make way
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -start_incremental
source [file join [file dirname [info script]] entry_spacing.tcl]
set report [open $build_dir/reports/entry.lines.rpt w]
report_entry before $entry_nets $report
foreach name [concat $entry_nets $entry_neighbours] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "flow: wires of [llength $entry_nets] entry lines and [llength $entry_neighbours] other south-edge inputs taken off"
global_route -end_incremental -congestion_report_file $build_dir/reports/entry.congestion.rpt

# Route in detail on M1 to M7, the clock lines first, with antennas cured by metal alone so that no cell is added
router_route_metal_eco {clk_core clk_reg} $build_dir/reports/entry_route_drc.rpt 1800

# Check the routing with the router's own rules
set drc_report $build_dir/reports/entry_drc.rpt
detailed_route -check_only -output_drc $drc_report
set violations [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
puts "flow: router reports $violations violations after the entry-line ECO"
set faults [check_wiring]
puts "flow: wiring check finds $faults faults"
set open 0
foreach name $entry_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} { incr open }
}
if {$violations > 0 || $faults > 0 || $open > 0} {
    error "the entry-line ECO left $violations routing violations, $faults wiring faults and $open unrouted entry lines, see $drc_report"
}
report_entry after $entry_nets $report
close $report

# Measure after the ECO on extracted wires
extract_parasitics -for_timing
report_slack after
foreach name {clk_core clk_reg} { report_net -digits 2 $name }
lassign [measure_port_skew $registers] offsets
set worst [tcl::mathfunc::max {*}[dict values $offsets]]
puts [format "flow: after, port registers within %.1f ps of the mean clock arrival" $worst]
if {$worst > 50.0} {
    error [format "port registers reach %.1f ps from the mean clock arrival, over 50 ps" $worst]
}

# Write the database, DEF and netlist
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
report_design_area
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_master $fillers] $build_dir/final.v
