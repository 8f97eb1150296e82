# Flow checks

# Make every object query fail when it matches nothing
# A constraint whose objects are gone would else pass with only a warning.
proc guard_queries {} {
    namespace eval ::unguarded {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::unguarded::$command] ne ""} {
            continue
        }
        rename ::$command ::unguarded::$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::unguarded::COMMAND {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint check: COMMAND $args matches nothing"
            }
            return $found
        }]
    }
}

# Fail on any gap that check_setup finds
proc check_constraints {mode} {
    set text ""
    with_output_to_variable text {check_setup -verbose}
    if {[string trim $text] ne ""} {
        puts $text
        error "constraint check: $mode mode has unconstrained endpoints or other gaps"
    }
    puts "check: $mode constraints match and constrain every endpoint"
}

# Check that every macro is placed, inside the core, on grid, unrotated and apart from the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
            puts "check: macro $name is not placed"
            incr faults
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            puts "check: macro $name is rotated ([$inst getOrient])"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            puts "check: macro $name is off the manufacturing grid"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "check: macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $box
    }
    if {$faults} {
        error "macro check: $faults faults"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros placed legally"
}

# Check that every supply pin is on a supply net of its kind, and that each grid holds together
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                incr faults
            }
        }
    }
    if {$faults} {
        error "supply check: $faults unconnected supply pins"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
    puts "check: every supply pin is connected and the grids of $nets hold together"
}
