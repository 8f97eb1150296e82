# Spine cell breakdown

set flow_dir [file normalize [file join [file dirname [info script]] .. flow top]]
source $flow_dir/setup.tcl
source $flow_dir/layout_constraints.tcl
source $flow_dir/tree.tcl

proc fail {text} {
    puts "breakdown: FAIL $text"
    exit 1
}

# Check the inputs
foreach name {BREAKDOWN_BUILD BREAKDOWN_OUTLINE BREAKDOWN_STEP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "missing input $name"
    }
}
set layout_dir $::env(BREAKDOWN_BUILD)
set outline $::env(BREAKDOWN_OUTLINE)
set step $::env(BREAKDOWN_STEP)
if {$outline ni {base reduced}} {
    fail "BREAKDOWN_OUTLINE must be base or reduced, not '$outline'"
}
if {$step ni {names reference fast slow}} {
    fail "BREAKDOWN_STEP must be names, reference, fast or slow, not '$step'"
}
if {[string match *_reduced [file tail $layout_dir]] != ($outline eq "reduced")} {
    fail "$layout_dir is not a layout folder of the $outline outline"
}
if {$step in {names reference} && (![info exists ::env(BREAKDOWN_STAGE)] || $::env(BREAKDOWN_STAGE) eq "")} {
    fail "the $step step needs BREAKDOWN_STAGE"
}

# Keep every output out of the layout folders
# The constraints are rewritten into BUILD_DIR as they are read, so BUILD_DIR must be a scratch folder that
# lies in no folder holding a stage database.
set folder [file normalize $build_dir]
while {1} {
    if {[file exists $folder/final.odb] || [file exists $folder/2_floorplan.odb]} {
        fail "BUILD_DIR $build_dir lies inside the layout folder $folder"
    }
    if {[file dirname $folder] eq $folder} break
    set folder [file dirname $folder]
}
file mkdir $build_dir
puts "breakdown: $outline outline, $step step, layout $layout_dir, output $build_dir"

set stages {2_floorplan 4_scan 5_global_place 5_stitch 6_detail_place 7_cts 8_global_route 9_route final eco/final entry/final}
set layout_db $layout_dir/entry/final.odb

proc stage_file {stage} {
    global build_dir
    return $build_dir/names/[string map {/ _} $stage].tsv
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
    return $path
}

# Classify cells by master as the outline record does
proc cell_kind {master} {
    switch -regexp -- $master {
        {^(S?DFF|SDF|DHL|DLL)} { return register }
        {^ICG} { return "clock gate" }
        {^HB} { return delay }
        {^BUF} { return buffer }
        {^(INV|CKINV)} { return inverter }
        default { return logic }
    }
}

proc is_repeater {kind} {
    return [expr {$kind in {buffer delay inverter}}]
}

# Skip partitions, fill and taps
proc spine_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# List one stage's names and masters
if {$step eq "names"} {
    set stage $::env(BREAKDOWN_STAGE)
    if {$stage ni $stages} {
        fail "BREAKDOWN_STAGE must be one of $stages"
    }
    read_db [need_file $layout_dir/$stage.odb]
    file mkdir $build_dir/names
    set path [stage_file $stage]
    set sink [open $path.tmp w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spine_cell $inst]} continue
        puts $sink "[$inst getName]\t[[$inst getMaster] getName]"
        incr count
    }
    close $sink
    file rename -force $path.tmp $path
    puts "breakdown: $stage holds $count spine cells, listed in $path"
    exit
}

# Find the register that the port budgets refer to
proc reference_register {} {
    set words [at_mean_arrival clk_core]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        fail "the constraints give clk_core no reference register: $words"
    }
    return [string map {\\ ""} [get_full_name [get_property [lindex $words $at+1] instance]]]
}

# Pick the reference register as a routing stage picks it
# The global and detailed route stages read the constraints on the stage before them, at both corners and
# before any wire estimate, and their repair times the port budgets against that register.
if {$step eq "reference"} {
    set stage $::env(BREAKDOWN_STAGE)
    read_top_timing {slow fast}
    read_db [need_file $layout_dir/$stage.odb]
    set ::clock_tree_built 1
    read_top_constraints
    set register [reference_register]
    set path $build_dir/reference_[string map {/ _} $stage].txt
    set sink [open $path w]
    puts $sink $register
    close $sink
    puts "breakdown: constraints read on $stage refer the port budgets to $register"
    exit
}

# Read the signed-off layout at one corner
set corner [expr {$step eq "fast" ? "fast" : "slow"}]
if {$corner eq "fast"} {
    foreach stage $stages {
        need_file [stage_file $stage]
    }
}
read_top_timing $corner
read_db [need_file $layout_db]
set block [ord::get_db_block]

# Time on extracted wires
set ::clock_tree_built 1
read_top_constraints
set references [list "first reading" [reference_register]]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# Read the constraints again on the extracted wires
# Read before the wires, the port budgets take the register nearest the mean clock arrival on cell delays alone,
# which can lie 20 ps or more from the mean once wires count. The port loads of the first reading stay, as in the
# hand-off sessions, which read them twice for the same reason.
read_top_constraints
lappend references "on extracted wires" [reference_register]
foreach path [lsort [glob -nocomplain $build_dir/reference_*.txt]] {
    set file [open $path]
    set register [string trim [read $file]]
    close $file
    regexp {reference_(.*)\.txt$} [file tail $path] -> stage
    lappend references "read on $stage" $register
}
set side [expr {$corner eq "fast" ? "min" : "max"}]
puts [format "breakdown: %s corner, worst setup %.1f ps, worst hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

proc write_table {name header rows} {
    global build_dir
    set path $build_dir/$name.tsv
    set sink [open $path w]
    puts $sink [join $header \t]
    foreach row $rows {
        puts $sink [join $row \t]
    }
    close $sink
    puts "breakdown: wrote $path, [llength $rows] rows"
}

proc pin_name {inst iterm} {
    return "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
}

# Measure each reference register against the mean clock arrival
# Both are taken midway between early and late arrival, as the constraints take them.
set mean [mean_clock_arrival clk_core]
set rows {}
foreach {reading register} $references {
    set pin [get_pins $register/CLK]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    lappend rows [list $reading $register [format %.1f $arrival] [format %.1f $mean] [format %.1f [expr {$arrival - $mean}]]]
    puts [format "breakdown: reference %-20s %-40s %6.1f ps, mean %6.1f ps, offset %+6.1f ps" $reading $register \
        $arrival $mean [expr {$arrival - $mean}]]
}
write_table references_$corner {reading register arrival_ps mean_ps offset_ps} $rows

# Trace the clock networks
# Each clock runs from its port through buffers, inverters and the gates' clock pins to registers and partitions.
set clock_cells {}
set clock_sinks {}
foreach clock {clk_core clk_reg} {
    set queue [list [list [[$block findBTerm $clock] getNet] 0 $clock 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level parent inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set kind [expr {[$master isBlock] ? "partition" : [cell_kind [$master getName]]}]
            if {$kind in {partition register}} {
                dict lappend clock_sinks $clock [list $inst $iterm $parent $level]
                continue
            }
            if {$kind eq "clock gate" && [[$iterm getMTerm] getName] ne "CLK"} continue
            set name [$inst getName]
            if {[dict exists $clock_cells $name]} continue
            set polarity [expr {$inverted ^ ($kind eq "inverter")}]
            dict set clock_cells $name [list $clock [expr {$level + 1}] $parent $inst $polarity]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$level + 1}] $name $polarity]
                }
            }
        }
    }
    puts "breakdown: $clock reaches [llength [dict get $clock_sinks $clock]] sinks"
}
puts "breakdown: [dict size $clock_cells] cells on the clock networks"

# Collect the spine cells
set cells {}
foreach inst [$block getInsts] {
    if {[spine_cell $inst]} {
        lappend cells $inst
    }
}
puts "breakdown: [llength $cells] spine cells in $layout_db"

# Tag the endpoints of a net
# A tag is {class lane role direct}, and direct is 0 for a tag found behind a logic cell. Logic cells are crossed
# up to depth, buffers, inverters and delay cells always.
proc port_tag {name} {
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    switch -glob -- $name {
        desc_valid { return [list descriptor $bit data 1] }
        desc_data { return [list descriptor [expr {$bit / 96}] data 1] }
        stack_valid { return [list result $bit data 1] }
        stack_status { return [list result [expr {$bit / 2}] data 1] }
        stack_count { return [list result [expr {$bit / 4}] data 1] }
        stack_tag { return [list result [expr {$bit / 24}] data 1] }
        stack_labels { return [list result [expr {$bit / 240}] data 1] }
        reg_* { return [list "register port" - data 1] }
        scan_* { return [list scan - scan 1] }
        rst_* { return [list reset - data 1] }
        default { return [list other - data 1] }
    }
}

proc partition_tag {inst iterm} {
    regexp {(\d+)$} [$inst getName] -> lane
    set pin [[$iterm getMTerm] getName]
    switch -glob -- $pin {
        in_* { return [list descriptor $lane data 1] }
        out_* { return [list result $lane data 1] }
        scan_* { return [list scan $lane scan 1] }
        rst_n { return [list reset $lane data 1] }
        default { return [list other $lane data 1] }
    }
}

proc register_tag {inst iterm} {
    set name [$inst getName]
    set role [expr {[[$iterm getMTerm] getName] in {SI SE} ? "scan" : "data"}]
    set lane -
    regexp {^u_lane(\d)\.} $name -> lane
    if {[regexp {^u_reset_tree\.|reset_sync\.} $name]} {
        set class reset
    } elseif {[string match u_reg_port.* $name]} {
        set class "register port"
    } elseif {[string match u_broadcast.* $name]} {
        set class broadcast
    } elseif {[regexp {^u_lane\d\.(west_|retime_|cfg_pending|u_west_gate|u_retime_gate)} $name]} {
        set class descriptor
    } elseif {[regexp {^u_lane\d\.(result_|east_|u_result_gate|u_east_gate)} $name]} {
        set class result
    } else {
        set class other
    }
    return [list $class $lane $role 1]
}

proc net_tags {net toward depth} {
    global tag_memo
    if {$net eq "NULL"} {
        return {}
    }
    set key "[$net getId] $toward $depth"
    if {[info exists tag_memo($key)]} {
        return $tag_memo($key)
    }
    set tags {}
    foreach bterm [$net getBTerms] {
        set io [$bterm getIoType]
        if {($toward eq "loads" && $io eq "OUTPUT") || ($toward eq "driver" && $io eq "INPUT")} {
            dict set tags [port_tag [$bterm getName]] 1
        }
    }
    foreach iterm [$net getITerms] {
        if {$toward eq "loads" && ![$iterm isInputSignal]} continue
        if {$toward eq "driver" && ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set tags [partition_tag $inst $iterm] 1
            continue
        }
        set kind [cell_kind [$master getName]]
        if {$kind in {register "clock gate"}} {
            dict set tags [register_tag $inst $iterm] 1
            continue
        }
        set repeater [is_repeater $kind]
        if {!$repeater && $depth == 0} continue
        foreach other [$inst getITerms] {
            if {[$other getSigType] ne "SIGNAL"} continue
            if {$toward eq "loads" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            foreach tag [dict keys [net_tags [$other getNet] $toward [expr {$repeater ? $depth : $depth - 1}]]] {
                if {!$repeater} {
                    set tag [lreplace $tag 3 3 0]
                }
                dict set tags $tag 1
            }
        }
    }
    set tag_memo($key) $tags
    return $tags
}

# Classify a repeater by the tags on both sides
# Tags found without crossing logic decide when there are any. A repeater whose loads are all scan pins
# belongs to the scan chains; otherwise the first class of the list below that is found decides.
set class_order {reset "register port" broadcast descriptor result other}
proc repeater_class {driver loads} {
    global class_order
    set all [concat [dict keys $driver] [dict keys $loads]]
    set direct [lmap tag $all {expr {[lindex $tag 3] ? $tag : [continue]}}]
    set pool [expr {[llength $direct] ? $direct : $all}]
    set load_pool [lmap tag [dict keys $loads] {expr {[lindex $tag 3] || ![llength $direct] ? $tag : [continue]}}]
    set load_roles [lsort -unique [lmap tag $load_pool {lindex $tag 2}]]
    set driver_classes [lsort -unique [lmap tag [dict keys $driver] {lindex $tag 0}]]
    set lanes [lsort -unique [lmap tag $pool {expr {[lindex $tag 1] eq "-" ? [continue] : [lindex $tag 1]}}]]
    set lane [expr {[llength $lanes] == 1 ? [lindex $lanes 0] : ([llength $lanes] ? "several" : "none")}]
    if {($load_roles eq "scan") || "scan" in $driver_classes} {
        return [list scan $lane]
    }
    set classes [lsort -unique [lmap tag $pool {expr {[lindex $tag 2] eq "data" ? [lindex $tag 0] : [continue]}}]]
    foreach class $class_order {
        if {$class in $classes} {
            return [list $class $lane]
        }
    }
    return [list other $lane]
}

# Find the timing endpoints behind a net
proc net_endpoints {net depth} {
    global endpoint_memo
    if {$net eq "NULL"} {
        return {}
    }
    set key "[$net getId] $depth"
    if {[info exists endpoint_memo($key)]} {
        return $endpoint_memo($key)
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set found [$bterm getName] port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set found [pin_name $inst $iterm] partition
            continue
        }
        set kind [cell_kind [$master getName]]
        if {$kind in {register "clock gate"}} {
            set pin [[$iterm getMTerm] getName]
            dict set found [pin_name $inst $iterm] [expr {$pin eq "D" ? "register D" : "register $pin"}]
            continue
        }
        set repeater [is_repeater $kind]
        if {!$repeater && $depth == 0} continue
        foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other isOutputSignal]} {
                set found [dict merge $found [net_endpoints [$other getNet] [expr {$repeater ? $depth : $depth - 1}]]]
            }
        }
    }
    set endpoint_memo($key) $found
    return $found
}

# Find the signal pins of a one-input cell
proc cell_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}

# Measure a cell's delay, the larger of rise and fall
proc cell_delay {inst side} {
    lassign [cell_pins $inst] input output
    set delays {}
    foreach edge {rise fall} {
        set in [get_property [get_pins [pin_name $inst $input]] arrival_${side}_$edge]
        set out [get_property [get_pins [pin_name $inst $output]] arrival_${side}_$edge]
        if {[string is double -strict $in] && [string is double -strict $out] && abs($in) < 1e9 && abs($out) < 1e9} {
            lappend delays [expr {$out - $in}]
        }
    }
    return [expr {[llength $delays] ? [format %.2f [tcl::mathfunc::max {*}$delays]] : "NA"}]
}

# Read an endpoint's slack, NA where it is not timed
proc endpoint_slack {name kind side} {
    set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    set slack [get_property $object slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        return NA
    }
    return [format %.2f $slack]
}

# Collect delay cells and hold repair's buffers off the clock nets
set hold_cells {}
foreach inst $cells {
    set name [$inst getName]
    set kind [cell_kind [[$inst getMaster] getName]]
    if {[dict exists $clock_cells $name]} continue
    if {$kind eq "delay" || ($kind eq "buffer" && [string match hold* $name])} {
        lappend hold_cells $inst
    }
}
puts "breakdown: [llength $hold_cells] hold cells"

# Measure the hold cells and their endpoints
set endpoint_kinds {}
set links {}
set cell_rows {}
foreach inst $hold_cells {
    lassign [cell_pins $inst] input output
    set endpoints [net_endpoints [$output getNet] 2]
    dict for {endpoint kind} $endpoints {
        dict set endpoint_kinds $endpoint $kind
        lappend links [list [$inst getName] $endpoint]
    }
    lappend cell_rows [list [$inst getName] [[$inst getMaster] getName] [cell_delay $inst $side] [dict size $endpoints]]
}
set endpoint_rows {}
set slacks {}
dict for {endpoint kind} $endpoint_kinds {
    set slack [endpoint_slack $endpoint $kind $side]
    dict set slacks $endpoint $slack
    lappend endpoint_rows [list $endpoint $kind $slack]
}
write_table hold_cells_$corner [list cell master delay_${side}_ps endpoints] $cell_rows
write_table hold_endpoints_$corner [list endpoint kind slack_${side}_ps] $endpoint_rows
if {$corner eq "fast"} {
    write_table hold_links {cell endpoint} $links
}

# Count the endpoints by slack
set bins [expr {$corner eq "fast" ? {10 20 40 80} : {0 20 50 100}}]
set counts [lrepeat [expr {[llength $bins] + 1}] 0]
set untimed 0
dict for {endpoint slack} $slacks {
    if {$slack eq "NA"} {
        incr untimed
        continue
    }
    set bin 0
    while {$bin < [llength $bins] && $slack >= [lindex $bins $bin]} {
        incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
}
set labels [list "below [lindex $bins 0]"]
for {set bin 1} {$bin < [llength $bins]} {incr bin} {
    lappend labels "[lindex $bins $bin-1] to [lindex $bins $bin]"
}
lappend labels "[lindex $bins end] and over"
puts "breakdown: [expr {$corner eq "fast" ? "hold slack at FF" : "setup slack at SS"}] of [dict size $slacks] endpoints behind hold cells, $untimed untimed"
foreach label $labels count $counts {
    puts [format "breakdown:   %-14s ps %6d" $label $count]
}

# Break the cells down by kind and stage
if {$corner eq "fast"} {
    set first_seen {}
    foreach stage $stages {
        set file [open [stage_file $stage]]
        set names {}
        while {[gets $file line] >= 0} {
            lassign [split $line \t] name master
            dict set names $name $master
        }
        close $file
        dict set first_seen $stage $names
        puts "breakdown: $stage lists [dict size $names] spine cells"
    }

    # Check that the last list is this layout
    set final_names [dict get $first_seen entry/final]
    if {[dict size $final_names] != [llength $cells]} {
        fail "the list of entry/final holds [dict size $final_names] cells, the layout [llength $cells]; list it again"
    }

    # Attribute each cell to the first stage that lists its name
    # The rule names the step within the stage: clock cells by the traced clock nets, the rest by the prefix
    # that the step gives its cells.
    proc stage_rule {name master stage clock} {
        if {$clock} {
            return "clock network"
        }
        foreach {pattern rule} {
            clkbuf_* "clock tree, off the clock nets"
            hold* "hold repair"
            input* "input port buffer"
            load_slew* "slew and load repair"
            rebuffer* "placement repair"
            turn* "turn repeater"
            scan_out_buffer_* "scan output buffer"
        } {
            if {[string match $pattern $name]} {
                return $rule
            }
        }
        if {[regexp {^buf\d+$} $name]} {
            return "output port buffer"
        }
        if {[string match TIE* $master]} {
            return "tie cell"
        }
        if {$stage in {2_floorplan 4_scan}} {
            return netlist
        }
        return other
    }

    set rows {}
    set gaps 0
    set totals {}
    set area_total 0.0
    set lane_rows {}
    foreach inst $cells {
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        set kind [cell_kind $master_name]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set first ""
        foreach stage $stages {
            set present [dict exists [dict get $first_seen $stage] $name]
            if {$first eq "" && $present} {
                set first $stage
                set first_master [dict get $first_seen $stage $name]
            } elseif {$first ne "" && !$present} {
                incr gaps
            }
        }
        if {$first eq ""} {
            fail "$name is in no stage's list"
        }
        set clock [dict exists $clock_cells $name]
        set rule [stage_rule $name $master_name $first $clock]
        set lane -
        set class -
        if {[is_repeater $kind] && !$clock} {
            lassign [cell_pins $inst] input output
            lassign [repeater_class [net_tags [$input getNet] driver 1] [net_tags [$output getNet] loads 1]] class lane
            if {[regexp {^u_lane(\d)\.} $name -> own]} {
                set lane $own
            }
        }
        lappend rows [list $name $master_name $kind $first $first_master $rule [format %.5f $area] $clock $lane $class]
        dict incr totals $kind
        set area_total [expr {$area_total + $area}]
    }
    write_table cells {cell master kind stage first_master rule area_um2 clock lane class} $rows
    if {$gaps} {
        fail "$gaps cells leave a stage's list and come back in a later one, so their first stage is ambiguous"
    }

    # Sum by stage and rule, and check the sums against the layout
    set groups {}
    foreach row $rows {
        lassign $row name master kind stage first_master rule area
        set key [list $stage $rule]
        dict set groups $key $kind [expr {[dict exists $groups $key $kind] ? [dict get $groups $key $kind] + 1 : 1}]
        dict set groups $key area [expr {[dict exists $groups $key area] ? [dict get $groups $key area] + $area : $area}]
    }
    set kinds {buffer delay inverter register "clock gate" logic}
    puts [format "breakdown: %-15s %-30s %7s %7s %7s %7s %7s %7s %9s" stage rule buffer delay inverter register gate logic um2]
    set sums {}
    set area_sum 0.0
    foreach stage $stages {
        dict for {key values} $groups {
            if {[lindex $key 0] ne $stage} continue
            set line [format "breakdown: %-15s %-30s" {*}$key]
            foreach kind $kinds {
                set count [expr {[dict exists $values $kind] ? [dict get $values $kind] : 0}]
                dict incr sums $kind $count
                append line [format " %7d" $count]
            }
            set area_sum [expr {$area_sum + [dict get $values area]}]
            puts [format "%s %9.1f" $line [dict get $values area]]
        }
    }
    set line [format "breakdown: %-15s %-30s" total ""]
    foreach kind $kinds {
        set count [expr {[dict exists $sums $kind] ? [dict get $sums $kind] : 0}]
        set own [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
        if {$count != $own} {
            fail "the stages hold $count cells of kind $kind, the layout $own"
        }
        append line [format " %7d" $count]
    }
    puts [format "%s %9.1f" $line $area_sum]
    if {abs($area_sum - $area_total) > 0.01} {
        fail [format "the stages hold %.2f um2, the layout %.2f um2" $area_sum $area_total]
    }
    puts [format "breakdown: %d cells, %d buffers and delay cells, %d inverters, %.2f um2, all attributed" \
        [llength $rows] [expr {[dict get $totals buffer] + [dict get $totals delay]}] [dict get $totals inverter] $area_total]

    # Count repeaters by lane and net class
    set lanes {0 1 2 3 4 5 6 7 several none}
    set classes [concat $class_order scan]
    set matrix {}
    foreach row $rows {
        lassign $row name master kind stage first_master rule area clock lane class
        if {$class eq "-"} continue
        dict incr matrix "$lane,$class"
    }
    puts "breakdown: repeaters off the clock nets by lane and net class"
    puts [format "breakdown: %-8s %s" lane [join [lmap class $classes {format %14s $class}] ""]]
    foreach lane $lanes {
        puts [format "breakdown: %-8s %s" $lane [join [lmap class $classes {
            format %14d [expr {[dict exists $matrix "$lane,$class"] ? [dict get $matrix "$lane,$class"] : 0}]}] ""]]
    }
}

# Report the clk_core tree at the slow corner
if {$corner eq "slow"} {
    # Count cells and masters by level
    set rows {}
    set levels {}
    dict for {name entry} $clock_cells {
        lassign $entry clock level parent inst inverted
        dict incr levels "$clock $level [[$inst getMaster] getName]"
    }
    foreach key [lsort -dictionary [dict keys $levels]] {
        lappend rows [list {*}$key [dict get $levels $key]]
    }
    write_table tree_levels {clock level master cells} $rows
    set by_level {}
    foreach row $rows {
        lassign $row clock level master count
        if {$clock ne "clk_core"} continue
        dict lappend by_level $level "$count $master"
    }
    dict for {level masters} $by_level {
        set total [tcl::mathop::+ {*}[lmap entry $masters {lindex $entry 0}]]
        puts [format "breakdown: clk_core level %2d, %4d cells: %s" $level $total [join $masters {, }]]
    }

    # Trace a sink's clock path from the root
    # Each cell gives the late arrival of the clock's rising edge at its output, which is a fall behind an odd
    # number of inverters.
    proc clock_path {parent} {
        global clock_cells
        set path {}
        while {[dict exists $clock_cells $parent]} {
            lassign [dict get $clock_cells $parent] clock level next inst inverted
            lassign [cell_pins $inst] input output
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set output [$inst findITerm GCLK]
            }
            set edge [expr {$inverted ? "fall" : "rise"}]
            set arrival [get_property [get_pins [pin_name $inst $output]] arrival_max_$edge]
            set path [linsert $path 0 [list $parent [[$inst getMaster] getName] $level [format %.1f $arrival]]]
            set parent $next
        }
        return $path
    }

    # Measure insertion delay at the partitions and the spine's registers
    set partition_rows {}
    set register_rows {}
    foreach sink [dict get $clock_sinks clk_core] {
        lassign $sink inst iterm parent level
        set pin [get_pins [pin_name $inst $iterm]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set path [clock_path $parent]
        set gate -
        foreach cell $path {
            if {[string match ICG* [lindex $cell 1]]} {
                set gate [lindex $cell 0]
            }
        }
        if {[[$inst getMaster] isBlock]} {
            set slew [get_property $pin slew_max_rise]
            set inside [partition_tree_delay $slew]
            lappend partition_rows [list [$inst getName] $level [format %.1f $late] [format %.1f $slew] $inside \
                [format %.1f [expr {$late + $inside}]] $parent]
            puts [format "breakdown: %-8s clock pin %6.1f ps after %d cells, own tree %6.1f ps, registers at %6.1f ps" \
                [$inst getName] $late $level $inside [expr {$late + $inside}]]
        } else {
            lappend register_rows [list [string map {\\ ""} [$inst getName]] $level $gate $parent [format %.1f $late] \
                [format %.1f $early] [join [lmap cell $path {join $cell :}] " "]]
        }
    }
    write_table tree_partitions {partition level late_ps slew_ps own_tree_ps registers_ps leaf} $partition_rows
    write_table tree_registers {register level gate leaf late_ps early_ps path} $register_rows
    set lates [lmap row $register_rows {lindex $row 4}]
    puts [format "breakdown: %d spine registers on clk_core, late arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        [llength $lates] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
        [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] \
        [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]

    # List the earliest and latest registers with their paths
    set ordered [lsort -real -index 4 $register_rows]
    foreach {label picks} [list earliest [lrange $ordered 0 2] latest [lrange $ordered end-2 end]] {
        foreach row $picks {
            lassign $row register level gate leaf late early path
            puts [format "breakdown: %-8s %6.1f ps %s" $label $late $register]
            puts "breakdown:          $path"
        }
    }
}

puts "breakdown: $step step done"
