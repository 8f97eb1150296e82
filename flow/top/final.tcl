# Top fill and final database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout_constraints.tcl]

set corners {slow typical fast}
# Release 1.2 ends on its hold trim and power recovery
set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "9_route"}]
open_top_stage $source_stage $corners
set block [ord::get_db_block]

# Fill every row
# Each threshold flavour has its own implant layer, so each gets fillers of its own flavour.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check the routing with the router's own rules
set drc_report $build_dir/reports/final_drc.rpt
detailed_route -check_only -output_drc $drc_report
set violations [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
puts "flow: router reports $violations violations on the final database"
if {$violations > 0} {
    error "the final database has $violations routing violations, see $drc_report"
}
puts "flow: wiring check finds [check_wiring] faults"

# Check that no signal wire leaves M1 to M7
set top_routing [[[$block getTech] findLayer M7] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_routing} {
            incr high
        }
    }
}
puts "flow: $high signal wire shapes above M7"
if {$high > 0} {
    error "$high signal wire shapes lie above M7"
}

# Report the tree at every corner on extracted wires, as sign-off measures the port registers' skew
read_top_constraints
set ::clock_tree_built 1
read_top_constraints
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
source [file join [file dirname [info script]] tree.tcl]
report_top_tree final $corners

# Write the final database, DEF and netlist
report_design_area
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_master $fillers] $build_dir/final.v
