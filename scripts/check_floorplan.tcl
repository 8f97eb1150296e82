# Floorplan and scan check of a placed pipe

set faults 0
proc fault {text} {
    global faults
    puts "check_floorplan: MISS: $text"
    incr faults
}
proc stop {text} {
    puts "check_floorplan: FAIL: $text"
    exit 1
}
proc note {text} {
    puts "check_floorplan: $text"
}

# Targets
set utilization_targets {base 52 reduced 56}
set utilization_room 4.0
set top_layer 6
set chain_target 8
set sync_first_stage {*.stage1*}
set macro_order {
    *u_key_way0.u_ram *u_key_way1.u_ram *u_row_way0.u_ram *u_row_way1.u_ram
    *u_list_lo.u_ram *u_list_hi.u_ram *u_bsid1.u_nested.u_ram *u_bsid2.u_nested.u_ram
}

# Read the inputs
foreach variable {CHECK_DB CHECK_SETTINGS CHECK_OUTLINE} {
    if {![info exists ::env($variable)]} {
        stop "$variable is not set"
    }
}
foreach path [list $::env(CHECK_DB) $::env(CHECK_SETTINGS)] {
    if {![file readable $path]} {
        stop "missing input $path"
    }
}
if {![dict exists $utilization_targets $::env(CHECK_OUTLINE)]} {
    stop "unknown outline $::env(CHECK_OUTLINE)"
}
note "reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply a deliberate fault, for the check's own test
if {[info exists ::env(CHECK_EDIT)]} {
    note "applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

# Parse the flow's settings
note "reading $::env(CHECK_SETTINGS)"
set known {utilization channel halo stack_gap signal_layers clock_layers pin_layer supply_pin_layer pin_gap}
set settings {}
set handle [open $::env(CHECK_SETTINGS)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^([a-z_]+) ([A-Za-z0-9.-]+)$} $line -> key value] || $key ni $known || [dict exists $settings $key]} {
        stop "unparsed line $number of the settings: $line"
    }
    dict set settings $key $value
}
close $handle
foreach key $known {
    if {![dict exists $settings $key]} {
        stop "the settings lack $key"
    }
}
proc layer_number {name} {
    if {![regexp {^M([0-9])$} $name -> number]} {
        stop "unknown layer $name"
    }
    return $number
}
proc layer_range {text} {
    if {![regexp {^(M[0-9])-(M[0-9])$} $text -> low high]} {
        stop "unparsed layer range $text"
    }
    return [list [layer_number $low] [layer_number $high]]
}

# Check the settings against the targets
set target [dict get $utilization_targets $::env(CHECK_OUTLINE)]
note "settings: utilization [dict get $settings utilization]% for the $::env(CHECK_OUTLINE) outline, target $target%"
if {[dict get $settings utilization] != $target} {
    fault "the flow sizes the outline at [dict get $settings utilization]%, the target is $target%"
}
foreach key {signal_layers clock_layers} {
    lassign [layer_range [dict get $settings $key]] low high
    note "settings: $key [dict get $settings $key], highest allowed M$top_layer"
    if {$high > $top_layer || $low < 1} {
        fault "$key [dict get $settings $key] leave M1 to M$top_layer"
    }
}
foreach key {pin_layer supply_pin_layer} {
    note "settings: $key [dict get $settings $key]"
    if {[layer_number [dict get $settings $key]] > $top_layer} {
        fault "$key [dict get $settings $key] is above M$top_layer"
    }
}

# Check utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set measured [expr {100.0 * $used / $core_area}]
note [format "utilization: %.2f%% of a %.1f x %.1f um core, target %s%% with up to %.0f points of repair" \
    $measured [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $target $utilization_room]
if {$measured < $target - 0.5 || $measured > $target + $utilization_room} {
    fault [format "utilization %.2f%% is off the %s%% target" $measured $target]
}

# Check the keep-outs around every macro
set halo [expr {round([dict get $settings halo] * $dbu)}]
note "keep-outs: [dict get $settings halo] um round [llength $macros] macros"
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set other [$inst getBBox]
        if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
            fault "cell [$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
    foreach row [$block getRows] {
        set other [$row getBBox]
        if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
            fault "row [$row getName] runs into the keep-out of [$macro getName]"
        }
    }
}

# Check the macro row: order, north edge, orientation and pin channels
# Every macro's pins lie on its west edge in R0 and on its east edge in MY.
set channel [expr {round([dict get $settings channel] * $dbu)}]
set previous_x -1
set row_top [$core yMax]
set row_play [expr {0.1 * $dbu}]
set found {}
foreach pattern $macro_order {
    set matches {}
    foreach macro $macros {
        if {[string match $pattern [$macro getName]]} {
            lappend matches $macro
        }
    }
    if {[llength $matches] != 1} {
        fault "macro pattern $pattern matches [llength $matches] macros"
        continue
    }
    set macro [lindex $matches 0]
    lappend found $macro
    set box [$macro getBBox]
    set orient [$macro getOrient]
    note "macro [$macro getName] $orient at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
    if {$orient ni {R0 MY}} {
        fault "macro [$macro getName] is $orient, only R0 and MY keep its pins upright and unrotated"
    }
    if {[$box xMin] < $previous_x} {
        fault "macro [$macro getName] is out of pipeline order"
    }
    set previous_x [$box xMin]
    if {$row_top - [$box yMax] > $row_play} {
        fault "macro [$macro getName] is not along the north edge of the row"
    }
    set row_play [expr {0.1 * $dbu}]
    if {[string match *key_way0* [$macro getName]]} {
        set row_top [$box yMin]
        set row_play [expr {([dict get $settings stack_gap] + 0.1) * $dbu}]
    } else {
        set row_top [$core yMax]
    }
}
if {[llength $found] != [llength $macros]} {
    fault "[llength $macros] macros, [llength $found] of them in the row"
}
foreach macro $found {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MY"} {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $channel}]
    } else {
        set x0 [expr {[$box xMin] - $channel}]
        set x1 [$box xMin]
    }
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
        fault "the pin channel of [$macro getName] leaves the core"
    }
    foreach other $found {
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            fault "[$other getName] stands in the pin channel of [$macro getName]"
        }
        set overlap [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
        set across [expr {[$macro getOrient] eq "MY" ? [$other_box xMin] - $x1 : $x0 - [$other_box xMax]}]
        if {$other ne $macro && $overlap && $across >= 0 && $across < $dbu && [$other getOrient] eq [$macro getOrient]} {
            fault "[$other getName] turns its back to the channel of [$macro getName]"
        }
    }
}
note "macro channels: pin edges checked against free channels of [dict get $settings channel] um"

# Check the pins: all on the spine-facing (south) edge, descriptors west and results east of the centre
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set gap [expr {round([dict get $settings pin_gap] * $dbu)}]
set pin_layer [dict get $settings pin_layer]
set supply_layer [dict get $settings supply_pin_layer]
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fault "port $name has no pin"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    fault "supply pin $name lies on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$layer ne $pin_layer} {
        fault "pin $name lies on $layer"
    }
    if {[$box yMin] != [$die yMin]} {
        fault "pin $name is off the spine-facing edge"
    }
    switch -glob -- $name {
        in_* {
            if {$x >= $centre - $gap} { fault "descriptor pin $name is not in the west half" }
        }
        out_* {
            if {$x <= $centre + $gap} { fault "result pin $name is not in the east half" }
        }
        clk_core {
            if {abs($x - $centre) > $dbu} { fault "clk_core is [expr {($x - $centre) / double($dbu)}] um off the centre" }
        }
        default {
            if {abs($x - $centre) > $gap} { fault "pin $name is not beside the clock" }
        }
    }
}
note "pins: $signal_pins signal pins on the south edge on $pin_layer, supply pins on $supply_layer"

# Check that no supply wire is above the partition's top layer
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            if {[regexp {^M([0-9])$} [$layer getName] -> level] && $level > $top_layer} {
                fault "supply wire of [$net getName] on [$layer getName]"
            }
        }
    }
}
note "routing layers: grid and pins within M1 to M$top_layer"

# Trace the scan chains from scan_in to scan_out
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach pin {CLK A} {
                    set input [$driver findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Find the next scan input or scan output behind a flop's output
# Repair after the tree can put buffers or inverter pairs into a chain, so the search goes through both, and through
# nothing else. Functional loads of the same net lead nowhere and drop out.
proc next_in_chain {net} {
    set ends {}
    set nets [list $net]
    set visited {}
    for {set hops 0} {$hops < 16 && [llength $nets] > 0} {incr hops} {
        set next_nets {}
        foreach net $nets {
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend ends [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                    lappend ends [list flop [$iterm getInst]]
                } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && $pin eq "A"} {
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next_nets $output
                    }
                }
            }
        }
        set nets $next_nets
    }
    if {[llength $ends] == 1} {
        return [lindex $ends 0]
    }
    if {[llength $ends] > 1} {
        return [list fork [llength $ends]]
    }
    return [list lost ""]
}
set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $chain_target} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fault "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set last ""
    while {1} {
        lassign [next_in_chain $net] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                fault "chain $chain ends at $item"
            }
            break
        }
        if {$kind ne "flop"} {
            fault "chain $chain is broken ($kind) after $length flops"
            break
        }
        if {[dict exists $seen [$item getName]]} {
            fault "flop [$item getName] is in two chains or a loop"
            break
        }
        dict set seen [$item getName] $chain
        set domain [clock_port $item]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set last $item
        incr length
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            fault "flop [$item getName] drives nothing"
            break
        }
    }
    if {[llength $domains] > 1} {
        fault "chain $chain crosses the clock domains $domains"
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        fault "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    note "chain $chain: $length flops on $domains"
}
if {[llength $lengths] == $chain_target} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    note "chains: $chain_target chains, lengths differ by $spread"
    if {$spread > 1} {
        fault "chain lengths $lengths are not balanced"
    }
}
if {[dict size $seen] != $scan_flops} {
    fault "[dict size $seen] of $scan_flops scan flops are on a chain"
}

# Write the outline table: die, core, macro row and pins
# The base outline's table is the reference for the reduced one.
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set outline_lines [list "outline $::env(CHECK_OUTLINE) $target" "die $die_box" "core $core_box"]
foreach macro $found {
    set box [$macro getBBox]
    lappend outline_lines "macro [$macro getName] [$macro getOrient] [$box xMin] [expr {[$core yMax] - [$box yMax]}]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend outline_lines "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
if {[info exists ::env(CHECK_TABLE)]} {
    set handle [open $::env(CHECK_TABLE) w]
    puts $handle [join $outline_lines \n]
    close $handle
    note "wrote the outline table $::env(CHECK_TABLE) ([llength $outline_lines] lines)"
}

# Compare the outline with the reference outline
# Width, south pins and the macro row must be exactly the reference's. The core is shorter by the ratio of the two
# utilization targets, within one row.
if {[info exists ::env(CHECK_REFERENCE)]} {
    if {![file readable $::env(CHECK_REFERENCE)]} {
        stop "missing reference table $::env(CHECK_REFERENCE)"
    }
    note "comparing with $::env(CHECK_REFERENCE)"
    set reference {}
    set handle [open $::env(CHECK_REFERENCE)]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line " "]
        set kind [lindex $fields 0]
        switch -- $kind {
            outline { set ok [expr {[llength $fields] == 3}] }
            die - core { set ok [expr {[llength $fields] == 5}] }
            macro { set ok [expr {[llength $fields] == 5}] }
            pin { set ok [expr {[llength $fields] == 7}] }
            default { set ok 0 }
        }
        if {!$ok} {
            stop "unparsed line $number of the reference: $line"
        }
        if {$kind in {macro pin}} {
            dict set reference $kind [lindex $fields 1] [lrange $fields 2 end]
        } else {
            dict set reference $kind [lrange $fields 1 end]
        }
    }
    close $handle
    foreach kind {outline die core macro pin} {
        if {![dict exists $reference $kind]} {
            stop "the reference has no $kind line"
        }
    }
    lassign [dict get $reference outline] reference_outline reference_target
    lassign [dict get $reference die] die_x0 die_y0 die_x1 die_y1
    lassign [dict get $reference core] core_x0 core_y0 core_x1 core_y1

    # Width and origin
    note [format "width: %.3f um, %s outline %.3f um" [expr {[$die dx] / double($dbu)}] $reference_outline \
        [expr {($die_x1 - $die_x0) / double($dbu)}]]
    if {[$die xMin] != $die_x0 || [$die xMax] != $die_x1 || [$die yMin] != $die_y0} {
        fault "die $die_box differs in width or origin from the $reference_outline outline's $die_x0 $die_y0 $die_x1 $die_y1"
    }
    if {[$core xMin] != $core_x0 || [$core xMax] != $core_x1 || [$core yMin] != $core_y0} {
        fault "core $core_box differs in width or origin from the $reference_outline outline's $core_x0 $core_y0 $core_x1 $core_y1"
    }

    # Core height from the two targets
    set reference_height [expr {$core_y1 - $core_y0}]
    set expected [expr {$reference_height * double($reference_target) / $target}]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    note [format "height: core %.3f um, %s core %.3f um scaled by %s/%s is %.3f um, within one row of %.3f um" \
        [expr {[$core dy] / double($dbu)}] $reference_outline [expr {$reference_height / double($dbu)}] \
        $reference_target $target [expr {$expected / $dbu}] [expr {$row / double($dbu)}]]
    if {abs([$core dy] - $expected) > $row} {
        fault [format "core height %.3f um is not the %s outline's scaled to %s%%" [expr {[$core dy] / double($dbu)}] \
            $reference_outline $target]
    }

    # Macro row: same columns, same depth below the north edge
    # Each macro stands on the M4 track grid of its pins, so its depth may differ by less than one track.
    set track [expr {round(0.048 * $dbu)}]
    set matched 0
    foreach macro $found {
        set name [$macro getName]
        if {![dict exists $reference macro $name]} {
            fault "macro $name is not in the $reference_outline outline"
            continue
        }
        lassign [dict get $reference macro $name] orient x depth
        set box [$macro getBBox]
        set here_depth [expr {[$core yMax] - [$box yMax]}]
        if {[$macro getOrient] ne $orient || [$box xMin] != $x || abs($here_depth - $depth) >= $track} {
            fault "macro $name is [$macro getOrient] at x [$box xMin], $here_depth below the north edge, the $reference_outline outline has $orient at x $x, $depth below"
            continue
        }
        incr matched
    }
    note "macro row: $matched of [dict size [dict get $reference macro]] macros in the same column and orientation, as deep below the north edge within a track"

    # South pins: same name, layer and shape, on the same edge
    set matched 0
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        lappend names $name
        if {![dict exists $reference pin $name]} {
            fault "pin $name is not in the $reference_outline outline"
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set here [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$here ne [dict get $reference pin $name]} {
            fault "pin $name is $here, the $reference_outline outline has [dict get $reference pin $name]"
            continue
        }
        incr matched
    }
    foreach name [dict keys [dict get $reference pin]] {
        if {$name ni $names} {
            fault "pin $name of the $reference_outline outline is missing"
        }
    }
    note "south pins: $matched of [dict size [dict get $reference pin]] at the $reference_outline outline's x, layer and shape"
}

# Verdict
if {$faults} {
    puts "check_floorplan: FAIL: $faults misses"
    exit 1
}
puts "check_floorplan: PASS"
