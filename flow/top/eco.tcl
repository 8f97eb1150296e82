# Top port-register skew ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout_constraints.tcl]
source [file join [file dirname [info script]] tree.tcl]

# Read the routed top at both corners
set source_dir $::env(ECO_SOURCE)
set corners {slow fast}
puts "flow: reading $source_dir/final.odb at [join $corners {, }]"
read_top_timing $corners
read_db $source_dir/final.odb
set block [ord::get_db_block]

# Time on extracted wires
# Read the SDC ahead of the extraction. Its port budgets ask for clock arrivals, after which the timer keeps the
# wire models it holds, so parasitics loaded earlier would miss the SDC's port loads.
set ::clock_tree_built 1
read_top_constraints
set_top_wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# Port skew at each corner, and the registers over the target at any of them
proc report_port_skew {label registers target} {
    lassign [measure_port_skew $registers] offsets worst
    set over [llength [lmap {register offset} $offsets {expr {$offset > $target ? 1 : [continue]}}]]
    dict for {corner entry} $worst {
        lassign $entry gap register time mean
        puts [format "flow: %s port skew %s %.1f ps at %s (%.1f ps, mean %.1f ps)" $label $corner $gap $register $time $mean]
    }
    puts [format "flow: %s %d of %d port registers over %.0f ps" $label $over [llength $registers] $target]
    return $offsets
}

proc report_slack {label} {
    puts [format "flow: %s worst setup %.1f ps, worst hold %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Measure before the ECO
# Sign-off allows 5% of the period, 50 ps. The ECO aims 15 ps lower, for the spread between the router's
# extraction and sign-off's.
set bound 50.0
set target 35.0
set registers [find_port_registers]
puts "flow: [llength $registers] port registers on the core clock"
set offsets [report_port_skew before $registers $target]
report_slack before
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Clock cells from a register up to its clock gate, leaf first
proc clock_cells {register} {
    set block [ord::get_db_block]
    set cells {}
    set net [[[$block findInst $register] findITerm CLK] getNet]
    for {set level 0} {$level < 6} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend cells [$inst getName]
        if {[string match ICG* $master]} break
        if {![string match BUF* $master]} { return {} }
        set net [[$inst findITerm A] getNet]
    }
    return $cells
}

# Group the late registers by their clock gate
set groups {}
dict for {register offset} $offsets {
    if {$offset <= $target} continue
    set cells [clock_cells $register]
    if {![llength $cells]} continue
    dict lappend groups [lindex $cells end] [list $register $cells]
}

# Drive strengths to step through, weakest first
set families {
    ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
}

# Next size of a clock cell up (step 1) or down (step -1)
proc next_size {inst step} {
    global families
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+)(x[0-9a-z]+)_(ASAP7_75t_\w+)$} $master -> family size flavour]} { return "" }
    if {![dict exists $families $family]} { return "" }
    set sizes [dict get $families $family]
    set at [lsearch -exact $sizes $family$size]
    if {$at < 0 || $at + $step < 0 || $at + $step >= [llength $sizes]} { return "" }
    return [lindex $sizes $at+$step]_$flavour
}

proc group_worst {members} {
    lassign [measure_port_skew [lmap member $members {lindex $member 0}]] offsets
    return [tcl::mathfunc::max {*}[dict values $offsets]]
}

# Resize the gate or the buffers shared by the whole group, one step at a time
# A group can arrive early or late, so each shared cell is tried one size up and one down, save the dont_touch
# turn repeaters from global placement. Each step keeps the size that pulls the group in most, and stops once the
# group is inside the target or setup or hold would go below zero. The group's own registers move together, so
# paths inside it keep their slack.
set resized {}
dict for {gate members} $groups {
    set shared [lindex $members 0 1]
    foreach member $members {
        set shared [lmap cell $shared {expr {$cell in [lindex $member 1] ? $cell : [continue]}}]
    }
    set worst [group_worst $members]
    puts [format "flow: group of %s, %d registers over, worst %.1f ps, shared clock cells %s" \
        $gate [llength $members] $worst [join $shared {, }]]
    while {$worst > $target} {
        set best {}
        foreach name $shared {
            set inst [$block findInst $name]
            if {[$inst isDoNotTouch]} continue
            set original [[$inst getMaster] getName]
            foreach step {1 -1} {
                set next [next_size $inst $step]
                if {$next eq ""} continue
                replace_cell $name $next
                set trial [group_worst $members]
                set setup [sta::worst_slack_cmd max]
                set hold [sta::worst_slack_cmd min]
                replace_cell $name $original
                puts [format "flow: try %s %s to %s, worst %.1f ps, setup %.1f ps, hold %.1f ps" \
                    $name $original $next $trial [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
                if {$setup < min(0, $setup_before) || $hold < min(0, $hold_before)} continue
                if {![llength $best] || $trial < [lindex $best 0]} {
                    set best [list $trial $name $original $next]
                }
            }
        }
        if {![llength $best] || [lindex $best 0] > $worst - 1.0} break
        lassign $best worst name original next
        replace_cell $name $next
        if {![dict exists $resized $name]} {
            dict set resized $name $original
        }
        puts [format "flow: resized %s from %s to %s, group worst %.1f ps" $name $original $next $worst]
    }
}
set offsets [report_port_skew sized $registers $target]
report_slack sized

# Keep the routed layout as it is when no resize helped
# The stage then writes the routed database unchanged, and says so.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
if {![dict size $resized]} {
    set worst [tcl::mathfunc::max {*}[dict values $offsets]]
    if {$worst > $bound} {
        error [format "port registers reach %.1f ps from the mean clock arrival, over %.0f ps, and no resize helps" $worst $bound]
    }
    puts [format "flow: ECO changed nothing: every port register lies within %.1f ps of the mean clock arrival" $worst]
    set report [open $build_dir/reports/eco.changes.rpt w]
    puts $report "no changes"
    close $report
    save_stage final
    write_def $build_dir/final.def
    write_verilog -remove_cells [concat $tap_master $fillers] $build_dir/final.v
    exit
}

# Take the edits back onto the layout
# The edits are undone and made again inside the router's incremental session, which then knows every net
# that they touch. The fillers go first, so that the larger cells can be legalized.
set sizes {}
dict for {name original} $resized {
    dict set sizes $name [[[$block findInst $name] getMaster] getName]
    replace_cell $name $original
}
remove_fillers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -start_incremental

# Record where every cell stands
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# Resize and legalize
dict for {name master} $sizes {
    replace_cell $name $master
}
detailed_placement
check_placement -verbose

# Release the wires of every net on a resized or moved cell
set touched [dict keys $sizes]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation] && $name ni $touched} {
        lappend touched $name
    }
}
set nets {}
foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
router_release_wires [dict values $nets]
puts "flow: [dict size $sizes] cells resized, [expr {[llength $touched] - [dict size $sizes]}] cells moved, [dict size $nets] nets to route again"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion.rpt
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build_dir/reports/eco_route_drc.rpt \
    -droute_time_limit 1800 -verbose 1

# Fill every row again, each threshold flavour with its own fillers
filler_placement $fillers
global_connect
check_placement -verbose

# Check the routing with the router's own rules
# On the reduced outline the router's clean-up after an incremental route leaves a few violations away from the
# edited cells, whatever the edits, and moves them about when asked again. The whole design is then routed
# again from a new global route, with every signal wire taken off first.
set drc_report $build_dir/reports/eco_drc.rpt
for {set round 0} {1} {incr round} {
    detailed_route -check_only -output_drc $drc_report
    set violations [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
    puts "flow: router reports $violations violations after the ECO, round $round"
    if {$violations == 0 || $round == 1} break

    puts "flow: routing the whole design again"
    remove_fillers
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set_global_routing_layer_adjustment $route_layers $route_adjustment
    global_route -congestion_report_file $build_dir/reports/eco_full.congestion.rpt
    detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build_dir/reports/eco_route_drc.rpt \
        -droute_time_limit 3600 -verbose 1
    filler_placement $fillers
    global_connect
}
set faults [check_wiring]
puts "flow: wiring check finds $faults faults"
if {$violations > 0 || $faults > 0} {
    error "the ECO left $violations routing violations and $faults wiring faults, see $drc_report"
}

# Measure after the ECO on extracted wires
extract_parasitics -for_timing
set offsets [report_port_skew after $registers $target]
report_slack after
set worst [tcl::mathfunc::max {*}[dict values $offsets]]
if {$worst > $bound} {
    error [format "port registers still reach %.1f ps from the mean clock arrival, over %.0f ps" $worst $bound]
}

# List the changes
set report [open $build_dir/reports/eco.changes.rpt w]
dict for {name master} $sizes {
    puts $report "resized $name [dict get $resized $name] -> $master"
    puts "flow: ECO changed $name from [dict get $resized $name] to $master"
}
foreach name [lrange $touched [dict size $sizes] end] {
    puts $report "moved $name"
}
dict for {name net} $nets {
    puts $report "rerouted $name"
}
close $report

# Write the database, DEF and netlist
report_design_area
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_master $fillers] $build_dir/final.v
