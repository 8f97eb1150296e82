# Clock tree report

source [file join [file dirname [info script]] lanes.tcl]

# Flip-flops, without clock gates and partitions
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Clock tree path inside the partition at a clock pin slew, from its timing view's table
proc partition_tree_delay {slew} {
    global pipe_lib
    set file [open $pipe_lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "flow: no max_clock_tree_path in $pipe_lib"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $start [expr {$start + 300}]] -> index]} {
        error "flow: no table $template in $pipe_lib"
    }
    set best 0
    set slews [split $index ,]
    for {set i 1} {$i < [llength $slews]} {incr i} {
        if {abs([lindex $slews $i] - $slew) < abs([lindex $slews $best] - $slew)} {
            set best $i
        }
    }
    return [lindex [split $values ,] $best]
}

# Report the clock arrival at the pin registers, all spine registers and the partitions
# Late arrivals come from the slow corner loaded and early ones from the fast corner, or both from the one loaded.
proc report_top_tree {stage corners} {
    global build_dir
    set block [ord::get_db_block]
    set groups {}
    foreach pipe {0 1 2 3 4 5 6 7} {
        foreach side {west east} {
            foreach inst [port_registers [${side}_pins $pipe]] {
                if {[is_flop $inst]} {
                    dict lappend groups "$side pin registers" [get_pins [$inst getName]/CLK]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set pin [get_pins [$inst getName]/CLK]
        if {[get_full_name [get_property $pin clocks]] eq "clk_core"} {
            dict lappend groups "spine registers" $pin
        }
    }
    set report [open $build_dir/reports/${stage}.tree.rpt w]
    puts $report "corners: [join $corners {, }]"
    dict for {name pins} $groups {
        foreach side {max min} {
            set times [lmap pin $pins {get_property $pin arrival_${side}_rise}]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "%-18s %-4s %5d pins, mean %6.1f ps, from %6.1f to %6.1f ps, spread %5.1f ps" \
                $name [expr {$side eq "max" ? "late" : "early"}] [llength $times] $mean \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
            puts $report $line
            puts "flow: tree $line"
            dict set means $name $side $mean
        }
    }
    set both [concat [dict get $groups "west pin registers"] [dict get $groups "east pin registers"]]
    if {[llength $corners] == 1} {
        set times [lmap pin $both {expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
        set over [llength [lmap time $times {expr {abs($time - $mean) > 50 ? 1 : [continue]}}]]
        set line [format "port registers     midway mean %.1f ps, farthest from it by %.1f ps, %d over 50 ps" $mean $worst $over]
        puts $report $line
        puts "flow: tree $line"
    }
    foreach side {max min} {
        set times [lmap pin $both {get_property $pin arrival_${side}_rise}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
        set line [format "port registers     %-4s farthest from the mean by %.1f ps" [expr {$side eq "max" ? "late" : "early"}] $worst]
        puts $report $line
        puts "flow: tree $line"
    }
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
        set pin [get_pins $inst/clk_core]
        set arrival [get_property $pin arrival_max_rise]
        set inside [partition_tree_delay [get_property $pin slew_max_rise]]
        set line [format "%-8s clock pin late %6.1f ps, with its own tree %6.1f ps, registers at %6.1f ps" \
            $inst $arrival $inside [expr {$arrival + $inside}]]
        puts $report $line
        puts "flow: tree $line"
    }
    close $report
}
