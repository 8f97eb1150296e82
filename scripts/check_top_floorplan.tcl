# Top floorplan check

set failures 0
proc fail {text} {
    global failures
    puts "check_top_floorplan: FAIL $text"
    incr failures
}
proc pass {text} {
    puts "check_top_floorplan: ok   $text"
}

# Open the placed database
foreach name {CHECK_DB CHECK_SETTINGS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_top_floorplan: FAIL missing input $name"
        exit 1
    }
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check_top_floorplan: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::scale)}]
}
set max_channel 12.0

# Find the partitions by pipe number
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_pipe(\d+)$} [$inst getName] -> pipe]} {
        fail "unexpected block [$inst getName]"
        continue
    }
    dict set partitions $pipe $inst
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
    fail "partitions found: [lsort -integer [dict keys $partitions]], not 0 to 7"
    exit 1
}
pass "eight partitions u_pipe0 to u_pipe7"

# Check orientation, rows and column order
dict for {pipe inst} $partitions {
    set want [expr {$pipe < 4 ? "MX" : "R0"}]
    set orient [$inst getOrient]
    if {$orient ne $want} {
        fail "u_pipe$pipe is $orient, not $want"
    } else {
        pass "u_pipe$pipe is $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "u_pipe$pipe is [$inst getPlacementStatus], not fixed"
    }
}
foreach row {0 4} {
    for {set column 0} {$column < 4} {incr column} {
        set box [[dict get $partitions [expr {$row + $column}]] getBBox]
        lappend rows($row) [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
}
set south_top [lindex $rows(0) 0 3]
set north_bottom [lindex $rows(4) 0 2]
if {$south_top >= $north_bottom} {
    fail "the south row (pipes 0 to 3) does not lie below the north row"
} else {
    pass [format "spine between the rows from %.3f to %.3f um" $south_top $north_bottom]
}

# Check channel widths and that nothing stands in a channel
set channels {}
foreach row {0 4} {
    for {set column 0} {$column < 3} {incr column} {
        lassign [lindex $rows($row) $column] left_x0 left_x1 bottom top
        lassign [lindex $rows($row) [expr {$column + 1}]] right_x0
        set width [expr {$right_x0 - $left_x1}]
        if {$width <= 0 || $width > $max_channel} {
            fail [format "channel east of u_pipe%d is %.3f um wide, not within 0 to %.1f" [expr {$row + $column}] $width $max_channel]
        } else {
            pass [format "channel east of u_pipe%d is %.3f um wide" [expr {$row + $column}] $width]
        }
        lappend channels [list $left_x1 $bottom $right_x0 $top [expr {$row + $column}]]
    }
}
set crowded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1 pipe
        if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
            lappend crowded "[$inst getName] east of u_pipe$pipe"
        }
    }
}
if {[llength $crowded]} {
    fail "[llength $crowded] cells in channels, such as [lrange $crowded 0 2]"
} else {
    pass "channels free of cells"
}

# Check the routing layers of the flow and of the pins
set settings [open $::env(CHECK_SETTINGS)]
set text [read $settings]
close $settings
if {![regexp {set route_layers\s+(\S+)} $text -> layers]} {
    fail "no route_layers setting in $::env(CHECK_SETTINGS)"
} elseif {[lindex [split $layers -] end] ne "M7"} {
    fail "the flow routes $layers, not up to M7"
} else {
    pass "the flow routes $layers"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$port getSigType] ni {POWER GROUND}} {
                fail "pin [$port getName] on [[$box getTechLayer] getName], above M7"
            }
        }
    }
}
pass "signal pins on M7 or below"

# Trace the scan chains
# Chains 0 to 63 pass through the partitions, eight to a pipe. The spine's chains 64 to 68 hold only clk_core
# flops and chain 69 only clk_reg flops, every scan flop is on one of them, and no synchronizer flop is scanned.
source [file join [file dirname [info script]] .. flow scan.tcl]
# Scan loads of a net, through the buffers that repair put on it
proc scan_loads {net {depth 16}} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[string match scan_in* $pin]} {
                lappend found [list block "[$inst getName]/$pin"]
            }
        } elseif {$pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {![[$inst getMaster] isSequential]} {
            set signals [lmap term [$inst getITerms] {expr {[$term getSigType] eq "SIGNAL" ? $term : [continue]}}]
            if {[llength $signals] == 2} {
                foreach term $signals {
                    if {[$term isOutputSignal]} {
                        lappend found {*}[scan_loads [$term getNet] [expr {$depth - 1}]]
                    }
                }
            }
        }
    }
    return $found
}
# Driver of a net, back through the buffers that repair put on it
proc scan_driver {net {depth 16}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set signals [lmap term [$inst getITerms] {expr {[$term getSigType] eq "SIGNAL" ? $term : [continue]}}]
        if {$depth > 0 && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential] && [llength $signals] == 2} {
            foreach term $signals {
                if {[$term isInputSignal]} {
                    return [scan_driver [$term getNet] [expr {$depth - 1}]]
                }
            }
        }
        return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    return ""
}
set scanned {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        dict set scanned [$inst getName] 0
        if {[string match *_sync.stage* [$inst getName]]} {
            fail "synchronizer flop [$inst getName] is a scan flop"
        }
    }
}
set partition_chains 0
set spine_chains 0
for {set chain 0} {$chain < 70} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set loads [scan_loads [$port getNet]]
    if {$chain < 64} {
        set want [list block "u_pipe[expr {$chain / 8}]/scan_in\[[expr {$chain % 8}]\]"]
        if {$loads ne [list $want]} {
            fail "scan_in\[$chain\] reaches [lrange $loads 0 2], not [lindex $want 1]"
            continue
        }
        set driver [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        if {$driver ne "u_pipe[expr {$chain / 8}]/scan_out\[[expr {$chain % 8}]\]"} {
            fail "scan_out\[$chain\] driven by '$driver', not its partition"
            continue
        }
        incr partition_chains
        continue
    }
    set domain [expr {$chain == 69 ? "clk_reg" : "clk_core"}]
    set length 0
    set last ""
    set ended 0
    while {1} {
        if {[llength $loads] != 1} {
            fail "chain $chain forks or stops after $length flops: [lrange $loads 0 2]"
            break
        }
        lassign [lindex $loads 0] kind what
        if {$kind eq "port"} {
            if {$what ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on $what"
            } else {
                set ended 1
            }
            break
        }
        if {$kind ne "flop" || [dict get $scanned [$what getName]]} {
            fail "chain $chain reaches [expr {$kind eq "flop" ? [$what getName] : $what}] twice or outside the spine"
            break
        }
        dict set scanned [$what getName] 1
        set root [clock_root [$what findITerm CLK]]
        if {$root ne $domain} {
            fail "chain $chain holds [$what getName] on '$root', not $domain"
        }
        incr length
        set last [$what getName]
        set loads [scan_loads [[$what findITerm QN] getNet]]
    }
    if {$ended} {
        if {[string match *_sync.stage1* $last]} {
            fail "chain $chain ends on the synchronizer stage $last"
        }
        puts "check_top_floorplan: chain $chain on $domain, $length flops"
        incr spine_chains
    }
}
set unchained [lmap {name seen} $scanned {expr {$seen ? [continue] : $name}}]
if {[llength $unchained]} {
    fail "[llength $unchained] scan flops on no chain, such as [lrange $unchained 0 2]"
}
if {$partition_chains != 64 || $spine_chains != 6} {
    fail "$partition_chains partition chains and $spine_chains spine chains, not 64 and 6"
} else {
    pass "64 partition chains and 6 spine chains, each in one clock domain, every scan flop chained"
}

if {$failures} {
    puts "check_top_floorplan: $failures failures"
    exit 1
}
puts "check_top_floorplan: passed"
exit 0
