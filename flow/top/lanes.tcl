# Lane registers by data flow

# Registers that a net reaches through inverters and buffers, towards its loads or its driver
# With with_path set, the inverters and buffers on the way are returned as well.
proc registers_along {net toward {depth 3} {with_path 0}} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$toward eq "loads" && ![$iterm isInputSignal]} continue
        if {$toward eq "driver" && ![$iterm isOutputSignal]} continue
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            lappend found $inst
            continue
        }
        set signals [lmap term [$inst getITerms] {expr {[$term getSigType] eq "SIGNAL" ? $term : [continue]}}]
        if {[llength $signals] != 2} continue
        if {$with_path} {
            lappend found $inst
        }
        foreach term $signals {
            if {$toward eq "loads" && [$term isOutputSignal]} {
                lappend found {*}[registers_along [$term getNet] loads [expr {$depth - 1}] $with_path]
            }
            if {$toward eq "driver" && [$term isInputSignal]} {
                lappend found {*}[registers_along [$term getNet] driver [expr {$depth - 1}] $with_path]
            }
        }
    }
    return $found
}

# Bits of a bus, lowest first
proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Ports of one pipe on the west and east edges
proc west_pins {pipe} {
    return [concat [bus_bits desc_valid $pipe $pipe] [bus_bits desc_data [expr {96 * $pipe}] [expr {96 * $pipe + 95}]]]
}
proc east_pins {pipe} {
    return [concat [bus_bits stack_valid $pipe $pipe] \
        [bus_bits stack_status [expr {2 * $pipe}] [expr {2 * $pipe + 1}]] \
        [bus_bits stack_count [expr {4 * $pipe}] [expr {4 * $pipe + 3}]] \
        [bus_bits stack_tag [expr {24 * $pipe}] [expr {24 * $pipe + 23}]] \
        [bus_bits stack_labels [expr {240 * $pipe}] [expr {240 * $pipe + 239}]]]
}

# Registers at the top's ports, with the inverters and buffers between them and the ports
proc port_registers {names} {
    set found {}
    set block [ord::get_db_block]
    foreach name $names {
        set port [$block findBTerm $name]
        set toward [expr {[$port getIoType] eq "INPUT" ? "loads" : "driver"}]
        lappend found {*}[registers_along [$port getNet] $toward 12 1]
    }
    return [lsort -unique $found]
}

# Registers at a partition's pins: they drive its inputs and take its outputs
proc partition_registers {inst patterns} {
    set found {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        set toward [expr {[$iterm isInputSignal] ? "driver" : "loads"}]
        lappend found {*}[registers_along [$iterm getNet] $toward]
    }
    return [lsort -unique $found]
}

# Mean x of a partition's pins that match patterns
proc partition_pin_x {inst patterns} {
    set xs {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs [um $x]
        }
    }
    return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

# Span in x of a partition's pins that match patterns
proc partition_pin_range {inst patterns} {
    set xs {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs [um $x]
        }
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Partitions by pipe number
proc partitions {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {(\d+)$} [$inst getName] -> number]} {
            dict set found $number $inst
        }
    }
    return $found
}

# The four register classes of each lane, as {class pipe} {instances}
proc lane_registers {} {
    set classes {}
    dict for {pipe inst} [partitions] {
        dict set classes [list west $pipe] [port_registers [west_pins $pipe]]
        dict set classes [list retime $pipe] [partition_registers $inst {in_*}]
        dict set classes [list result $pipe] [partition_registers $inst {out_*}]
        dict set classes [list east $pipe] [port_registers [east_pins $pipe]]
    }
    return $classes
}
