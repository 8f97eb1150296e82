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

# Instance name without escapes, the key of the port-skew tables
proc instance_name {pin} {
    return [string map {\\ ""} [get_full_name [$pin instance]]]
}

# Registers on the port paths of the core clock
proc find_port_registers {} {
    set pins [concat [get_fanout -from [get_ports {desc_* reg_*}] -endpoints_only -flat] \
        [get_fanin -to [get_ports {stack_* reg_*}] -startpoints_only -flat]]
    set names {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set name [instance_name $pin]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [is_flop $inst]} {
            dict set names $name 1
        }
    }
    return [dict keys $names]
}

# Clock arrival of every core register at each corner, midway between early and late, in ps
# This is sign-off's measure from its own SDC helper, whose form depends on the timer that reads the SDC.
proc core_arrivals {} {
    set arrivals {}
    if {[info commands ::clock_arrival::sinks] ne ""} {
        dict for {corner pins} [::clock_arrival::sinks clk_core] {
            dict for {pin time} $pins {
                dict set arrivals [instance_name $pin] $corner $time
            }
        }
    } else {
        lassign [::clock_arrival::measure clk_core] name pins
        dict for {pin times} $pins {
            dict for {corner time} $times {
                dict set arrivals [instance_name $pin] $corner [expr {1e12 * $time}]
            }
        }
    }
    return $arrivals
}

# Offset of each port register from the mean of all core registers, and the worst at each corner
# The mean is taken over every register of the clock, as sign-off takes it, not over the port registers alone.
# Each register's offset is its largest over the corners; each corner's entry also counts the registers
# farther than bound from the mean there.
proc measure_port_skew {registers {bound 50.0}} {
    set arrivals [core_arrivals]
    set sums {}
    dict for {register times} $arrivals {
        dict for {corner time} $times {
            dict incr counts $corner
            dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
        }
    }
    set means [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
    set worst {}
    set offsets {}
    set over {}
    foreach register $registers {
        if {![dict exists $arrivals $register]} continue
        set offset 0
        dict for {corner time} [dict get $arrivals $register] {
            set gap [expr {abs($time - [dict get $means $corner])}]
            set offset [expr {max($offset, $gap)}]
            if {$gap > $bound} {
                dict incr over $corner
            }
            if {![dict exists $worst $corner] || $gap > [lindex [dict get $worst $corner] 0]} {
                dict set worst $corner [list $gap $register $time [dict get $means $corner] 0]
            }
        }
        dict set offsets $register $offset
    }
    dict for {corner entry} $worst {
        dict set worst $corner [lreplace $entry 4 4 [expr {[dict exists $over $corner] ? [dict get $over $corner] : 0}]]
    }
    return [list $offsets $worst]
}

# Report the clock arrival at the pin registers, all spine registers and the partitions
# Late arrivals come from the slowest corner loaded and early ones from the fastest. The port registers are
# then measured as sign-off measures them, at every corner loaded.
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
        }
    }

    # Measure the port registers against the mean of every core register
    set registers [find_port_registers]
    lassign [measure_port_skew $registers] offsets worst
    dict for {corner entry} $worst {
        lassign $entry gap register time mean over
        set line [format "port skew %-7s %5.1f ps at %s (%.1f ps, mean of all %.1f ps), %d of %d port registers over 50 ps" \
            $corner $gap $register $time $mean $over [dict size $offsets]]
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
