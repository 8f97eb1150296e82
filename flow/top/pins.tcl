# Top pins

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] lanes.tcl]

open_top_stage 2_floorplan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
suppress_message PPL 70

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set reduced_height [floorplan_value reduced_height]
set reduced_centre [floorplan_value reduced_spine_centre]
set base_centre [floorplan_value base_spine_centre]

# Track of a layer at or after a coordinate
proc track_after {layer value} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set value [dbu $value]
    return [um [expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}]]
}

# Place a run of pins along an edge, alternating two layers, from a start coordinate upward or eastward
# Each step holds one pin on each layer, and the step is a whole number of tracks of both.
proc place_run {pins edge start step layers} {
    global die_width die_height
    set index 0
    set last $start
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [track_after $layer [expr {$start + ($index / 2) * $step + ($index % 2) * $step / 2}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set last $along
        incr index
    }
    return $last
}

# Nearest track of a layer to a coordinate
proc track_near {layer value} {
    set step [um [[[[ord::get_db] getTech] findLayer $layer] getPitchY]]
    set after [track_after $layer $value]
    return [expr {$after - $value > $step / 2 ? $after - $step : $after}]
}

# Spread a row's pins evenly over a span of the west or east edge
# Each pin takes the middle of its own slot, alternating M4 and M6, on the nearest track of its layer.
proc spread_pins {pins edge low high} {
    global die_width
    set x [expr {$edge eq "west" ? 0 : $die_width}]
    set step [expr {($high - $low) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set layer [lindex {M4 M6} [expr {$index % 2}]]
        set y [track_near $layer [expr {$low + ($index + 0.5) * $step}]]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    return $step
}

# Place west and east pins in pipe order from south to north
# Pipes 0 to 3 spread from y = 0 to the reduced outline's spine centre and 4 to 7 from the base outline's
# spine centre to the reduced die height, so that every pin keeps its place in both outlines and each pipe's
# pin registers get a stretch of the strip of their own.
foreach {edge pin_list} {west west_pins east east_pins} {
    foreach {first low high} [list 0 0.0 $reduced_centre 4 $base_centre $reduced_height] {
        set pins {}
        for {set pipe $first} {$pipe < $first + 4} {incr pipe} {
            lappend pins {*}[$pin_list $pipe]
        }
        set step [spread_pins $pins $edge $low $high]
        puts [format "flow: %d %s pins of pipes %d to %d from %.3f to %.3f um, one every %.3f um" \
            [llength $pins] $edge $first [expr {$first + 3}] $low $high $step]
    }
}

# Channels between the partition columns
set channels {}
set pipes [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $pipe_master ? [$inst getName] : [continue]}
}]]
for {set column 0} {$column < 3} {incr column} {
    set left [um [[[$block findInst [lindex $pipes $column]] getBBox] xMax]]
    set right [um [[[$block findInst [lindex $pipes [expr {$column + 1}]]] getBBox] xMin]]
    lappend channels [list $left $right]
}

# Step along the north and south edges
# Pins stand in the channels, where M3 and M5 are free, one of each in four M3 tracks.
set channel_layers {M3 M5}
set channel_step [expr {4 * [um [[$tech findLayer M3] getPitchX]]}]

# Place a run of pins centred in a channel
proc place_in_channel {pins edge channel} {
    global channel_step channel_layers
    lassign $channel left right
    set length [expr {[llength $pins] * $channel_step / 2}]
    if {$length > $right - $left - 1.0} {
        error "flow: [llength $pins] pins do not fit the channel from $left to $right um"
    }
    set start [expr {($left + $right - $length) / 2}]
    set last [place_run $pins $edge $start $channel_step $channel_layers]
    puts [format "flow: %d %s pins from %.3f to %.3f um" [llength $pins] $edge $start $last]
}

# Place the register port in the central channel at the north edge, in port order
set register_pins [concat reg_req reg_write [bus_bits reg_addr 0 23] [bus_bits reg_wdata 0 31] \
    reg_ack [bus_bits reg_rdata 0 31]]
place_in_channel $register_pins north [lindex $channels 1]

# Place clocks, resets and the spine's scan chains in the central channel at the south edge
# clk_core stands in the middle, where its trunk rises to the spine centre.
set spine_chains [bus_bits scan_in 64 69]
set spine_outputs [bus_bits scan_out 64 69]
set central_pins [concat $spine_chains rst_core_n clk_reg clk_core rst_reg_n scan_en $spine_outputs]
place_in_channel $central_pins south [lindex $channels 1]

# Place each partition's chains in the channel beside its column
foreach {channel columns} {0 {0 1} 2 {2 3}} {
    set pins {}
    foreach column $columns {
        foreach pipe [list $column [expr {$column + 4}]] {
            lappend pins {*}[bus_bits scan_in [expr {8 * $pipe}] [expr {8 * $pipe + 7}]]
            lappend pins {*}[bus_bits scan_out [expr {8 * $pipe}] [expr {8 * $pipe + 7}]]
        }
    }
    place_in_channel $pins south [lindex $channels $channel]
}

# Fail on any port left unplaced
set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced]} {
    error "flow: [llength $unplaced] ports unplaced, such as [lrange $unplaced 0 4]"
}

save_stage 3_pins
