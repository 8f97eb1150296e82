# Top hold trim and power recovery

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout_constraints.tcl]
source [file join [file dirname [info script]] tree.tcl]

set corners {slow fast}
open_top_stage 9_route $corners
set block [ord::get_db_block]
set ::clock_tree_built 1
read_top_constraints
set_top_wires
set_top_repair
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# Read the constraints again on the extracted wires, for the port budgets' reference, and extract with their loads
read_top_constraints
extract_parasitics -for_timing

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "flow: %s %s worst setup %.1f ps, worst hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

proc hold_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
            lappend found $inst
        }
    }
    return $found
}

# Hold slack behind a cell, the worst over the corners, and the cell's own delay at the fast corner
proc spare_hold {name} {
    set output [get_pins $name/Y]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    return [expr {[get_property $output slack_min] - $delay}]
}

report_slack before
set setup_before [worst_slack -max -corner slow]
set cells_before [llength [hold_cells]]
puts "flow: $cells_before hold cells from the tree and route stages"

# Give the setup slack beyond the margin back as smaller and slower cells
# The tree in LVT left most paths with some 100 ps at the slow corner. The margin keeps what the route after the
# changes takes and the 26 ps of the release's setup goal: at a margin of 30 ps the router read +32.0 ps where
# sign-off read +23.4 ps.
# The clock tree and the lane gates keep their cells, so that the port budgets' reference stays where it was read.
# The turn repeaters of global placement may be sized now, since their dont_touch only kept them through placement.
set recovery_margin 45
unset_dont_touch [get_cells -quiet turn*]
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|pipe_clock)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [string map {\\ ""} [$inst getName]]]
    }
}
repair_timing -recover_power 100 -setup_margin $recovery_margin

# Take the registers that setup repair made larger back to the smallest size that keeps the margin
set registers_sized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFHx)[2-4](_ASAP7_75t_\w+)$} $master -> family flavour]} continue
    set name [string map {\\ ""} [$inst getName]]
    replace_cell $name ${family}1$flavour
    if {[get_property [get_pins $name/QN] slack_max] < $recovery_margin} {
        replace_cell $name $master
    } else {
        incr registers_sized
    }
}
puts "flow: $registers_sized registers back to their smallest size"
report_slack recovered

# Take out the padding that routed timing shows unneeded
# A cell goes when the hold slack behind it, less its own delay, stays above the margin. Cells
# are taken one to a net in each round, since two on one path each count the other's slack. The margin stays above
# the last repair's.
set hold_margin 16
set removed_total 0
for {set round 1} {$round <= 3} {incr round} {
    set taken {}
    set touched {}
    foreach inst [hold_cells] {
        set name [$inst getName]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        if {[dict exists $touched [$input_net getName]] || [dict exists $touched [$output_net getName]]} continue
        if {[spare_hold $name] < $hold_margin} continue
        lappend taken $name
        dict set touched [$input_net getName] 1
        dict set touched [$output_net getName] 1
    }
    if {![llength $taken]} break
    remove_buffers $taken
    incr removed_total [llength $taken]
    puts "flow: round $round took out [llength $taken] hold cells"
    estimate_parasitics -placement
}
puts "flow: $removed_total of $cells_before hold cells taken out"

# Mend slew with a wider margin than the other stages
# After the recovery, sign-off read up to 0.332 ns on long nets that the router's extraction had within 85% of the
# 0.32 ns limit.
unset_case_analysis [get_ports scan_en]
router_repair_design 25
set_case_analysis 0 [get_ports scan_en]

# Route the changed nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/10_recover_drc.rpt \
    -droute_time_limit 3600 -verbose 1

# Check hold and setup on extracted wires, and pad again where a path fell under the margin
extract_parasitics -for_timing
read_top_constraints
extract_parasitics -for_timing
report_slack trimmed
# Sign-off read hold at FF up to 8.3 ps below the router on the partitions' outputs into the result registers,
# so the last repair keeps 14 ps: the hold goal of 5 ps and that gap.
# The result registers keep 6 ps more, 20 ps. Where the router read under 25 ps, sign-off read the partitions'
# outputs into them 6.8 to 13.1 ps lower, and the paths between the spine's registers 0.7 ps lower: its tree into
# the lanes reads some 4% longer, while the partitions' trunk that launches these paths reads alike. Their clock
# pins take the constraints' 8 ps of hold uncertainty and these 6 ps during the repair. At 10 ps the base outline's
# spine took 677 more hold cells, and its area rose 57 um2 beyond the release's goal.
set result_clock_pins [get_pins -of_objects [get_cells u_lane*.result_*] -filter "name == CLK"]
if {![llength $result_clock_pins]} {
    error "no result register's clock pin found"
}
set_clock_uncertainty -hold [expr {8 + 6}] $result_clock_pins
unset_case_analysis [get_ports scan_en]
router_repair_routed 14 M7
set_case_analysis 0 [get_ports scan_en]
unset_clock_uncertainty -hold $result_clock_pins
extract_parasitics -for_timing
report_slack after
set setup_after [worst_slack -max -corner slow]
puts "flow: [llength [hold_cells]] hold cells stand after the trim"
if {$setup_after < min($setup_before, 0.0)} {
    error [format "the hold trim left setup at %.1f ps, below %.1f ps before it" $setup_after $setup_before]
}

report_design_area
report_corners 10_recover $corners
report_top_tree 10_recover $corners
save_stage 10_recover
