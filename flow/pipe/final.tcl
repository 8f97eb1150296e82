# Pipe fill and final database

source $::env(FLOW_DIR)/common.tcl

# Read the routed design
open_stage 9_route
set block [ord::get_db_block]

# Fill every row
# Filler cells hold only the rails, so they go in after routing; decap cells would bring M1 shapes next to the wires.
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
set faults [check_wiring]
puts "flow: wiring check finds $faults faults"

# Check that no wire leaves M1 to M6
set top_routing [[[$block getTech] findLayer M6] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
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
puts "flow: $high wire shapes above M6"
if {$high > 0} {
    error "$high wire shapes lie above M6"
}

# Write the final database, DEF and netlist
report_design_area
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_master $fillers] $build_dir/final.v
