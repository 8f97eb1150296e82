# Top global placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] lanes.tcl]

open_top_stage 4_scan
read_sdc $::env(SDC_FUNC)
set_top_wires
set_top_repair

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set strip_width [floorplan_value strip_width]
set pipe_height [floorplan_value pipe_height]
set north_y [floorplan_value north_y]
set centre [expr {($pipe_height + $north_y) / 2}]

# Keep each lane's registers where its data flow puts them
# Pin registers, with the inverters and buffers at their pins, stand in a band along the die's edge over the
# stretch of their own pipe's pins. The wires from the spine then turn along the strip on the vertical layers
# anywhere across its width, and each register drives its pins straight across. Fenced over the whole strip,
# the registers gathered at its inner edge, which funnelled every turn into the strip's first micron. Retiming
# and result registers stand in the spine's half on their partition's side.
set retime_width 12.0

# Fill the bands to a quarter with the registers
# Each port later gets a buffer and, for hold, about 100 ps of delay cells in the same rows, which take as much
# width again, and they belong beside their registers.
set band_density 0.25

# Split each lane between its two hops by their budgets
# The hop at the partition has the partition's port budget of 500 ps from the clock edge, and the hop at the strip
# the period less uncertainty, so the partition's hop takes its share of the lane's length. Neither hop may pass
# the 350 um limit while the other has room, and where a lane is longer than two hops (pipes 3 and 7 on the west
# side, pipes 0 and 4 on the east) the hop at the strip, with twice the time, takes the excess.
set partition_budget 500.0
set strip_budget 970.0
set hop_limit 350.0
set partition_share [expr {$partition_budget / ($partition_budget + $strip_budget)}]
proc partition_hop {length} {
    global partition_share hop_limit
    return [expr {min(max($length * $partition_share, $length - $hop_limit), $hop_limit)}]
}

proc fence {name box members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "flow: %-10s %4d cells in %s" $name [llength $members] [lmap value $box {format %.1f $value}]]
}

# Width of an edge band that holds cells over a span at the band density
# It is at least twice the widest cell, which leaves room for the end caps at the die's edge.
proc band_width {members span} {
    global band_density
    set area 0.0
    set widest 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        set widest [expr {max($widest, [um [$master getWidth]])}]
    }
    return [expr {max($area / ($span * $band_density), 2 * $widest)}]
}

# Clock gates that drive a lane's registers
# They stand in the fence with their registers. Placed by the data alone, the gate of pipe 4's east registers stood
# far from them, and its weak cell drove a long wire into its own subtree, which clocked those port registers
# 50 ps after the mean of all port registers once routed.
proc clock_gates {members} {
    set gates {}
    foreach inst $members {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend gates [$iterm getInst]
            }
        }
    }
    return [lsort -unique $gates]
}

# Span of a run of pins along the west or east edge
proc pin_span {names} {
    set block [ord::get_db_block]
    set ys {}
    foreach name $names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend ys [um [$box yMin]] [um [$box yMax]]
    }
    return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

set partitions [partitions]
set bands {west 0.0 east 0.0}
dict for {key members} [lane_registers] {
    lassign $key class pipe
    set inst [dict get $partitions $pipe]
    set low [expr {$pipe < 4 ? $pipe_height : $centre}]
    set high [expr {$pipe < 4 ? $centre : $north_y}]
    switch $class {
        west {
            lassign [pin_span [west_pins $pipe]] bottom top
            set band [band_width $members [expr {$top - $bottom}]]
            set box [list 0 $bottom $band $top]
        }
        east {
            lassign [pin_span [east_pins $pipe]] bottom top
            set band [band_width $members [expr {$top - $bottom}]]
            set box [list [expr {$die_width - $band}] $bottom $die_width $top]
        }
        retime - result {
            set pins [expr {$class eq "retime" ? [west_pins $pipe] : [east_pins $pipe]}]
            set pin_x [partition_pin_x $inst [expr {$class eq "retime" ? {in_*} : {out_*}}]]
            set edge_x [expr {$class eq "retime" ? 0.0 : $die_width}]
            set turn [expr {abs([tcl::mathop::+ {*}[pin_span $pins]] / 2 - ($low + $high) / 2)}]
            set length [expr {abs($edge_x - $pin_x) + $turn}]
            set hop [partition_hop $length]
            set middle [expr {$class eq "retime" ? $pin_x - $hop : $pin_x + $hop}]
            # A register whose hop ends within its partition's own pin row, or beyond the spine's end, stands under
            # that row near its pin. Fenced in a narrow box there, such registers drew half their wires back along
            # the spine and overflowed the routes beside the box by one to three tracks a gcell.
            lassign [partition_pin_range $inst [expr {$class eq "retime" ? {in_*} : {out_*}}]] pin_low pin_high
            set inside [expr {min(max($middle, $strip_width + $retime_width / 2), $die_width - $strip_width - $retime_width / 2)}]
            if {$inside != $middle || ($middle >= $pin_low && $middle <= $pin_high)} {
                set box [list $pin_low $low $pin_high $high]
            } else {
                set box [list [expr {$middle - $retime_width / 2}] $low [expr {$middle + $retime_width / 2}] $high]
            }
            puts [format "flow: %s %d lane %.0f um, %.0f um at the partition and %.0f um at the strip" \
                $class $pipe $length [expr {abs($pin_x - $middle)}] [expr {$length - abs($pin_x - $middle)}]]
        }
    }
    if {$class in {west east}} {
        dict set bands $class [expr {max([dict get $bands $class], $band)}]
    }
    fence ${class}_$pipe $box [concat $members [clock_gates $members]]
}

# Put a repeater at the spine's corner on every lane wire that turns along a strip
# The placer and the repair buffer a wire along the straight line between its ends, which for a pin beyond
# the spine crosses a partition, and legalizing then threw those buffers up to 140 um aside. A repeater in
# the strip's inner part beside the spine takes the turn, so the wire runs in the spine up to it and along
# the strip from it. It is kept through the placer's buffer removal. The inverters and buffers between it and
# the lane's register in the spine stand with it, since beyond the spine they would cross the corner twice more.
set turn_buffer BUFx4_ASAP7_75t_R
set turns {}
for {set pipe 0} {$pipe < 8} {incr pipe} {
    foreach side {west east} {
        foreach name [${side}_pins $pipe] {
            set port [$block findBTerm $name]
            set box [[lindex [$port getBPins] 0] getBBox]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$y >= $pipe_height && $y <= $north_y} continue
            set corner [expr {$y < $pipe_height ? "south" : "north"}]
            set toward [expr {$side eq "west" ? "loads" : "driver"}]
            foreach register [lsort -unique [registers_along [$port getNet] $toward]] {
                # A pin that feeds a clock gate's enable gets no repeater on the gated clock behind the gate
                if {[string match ICG* [[$register getMaster] getName]]} continue
                set register_name [$register getName]
                if {$side eq "east"} {
                    set loads [get_pins -quiet [list $register_name/D $register_name/SI]]
                    set buffer [insert_buffer -buffer_cell $turn_buffer -load_pins $loads -buffer_name turn]
                } else {
                    set output [lindex [lmap iterm [$register getITerms] {
                        expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
                    set buffer [insert_buffer -buffer_cell $turn_buffer -net [get_nets [[$output getNet] getName]] \
                        -buffer_name turn]
                }
                set buffer_name [get_full_name $buffer]
                set_dont_touch [get_cells $buffer_name]
                set turn [$block findInst $buffer_name]
                dict lappend turns ${side}_$corner $turn
                if {$side eq "east"} {
                    set path [registers_along [[$turn findITerm A] getNet] driver 3 1]
                } else {
                    set path [registers_along [[$turn findITerm Y] getNet] loads 3 1]
                }
                foreach inst $path {
                    if {![[$inst getMaster] isSequential] && [$inst getGroup] eq "NULL"} {
                        dict lappend turns ${side}_$corner $inst
                    }
                }
            }
        }
    }
}

# Fence the repeaters of each corner beside the spine's half on their side
dict for {key members} $turns {
    set members [lsort -unique $members]
    lassign [split $key _] side corner
    set low [expr {$corner eq "south" ? $pipe_height : $centre}]
    set high [expr {$corner eq "south" ? $centre : $north_y}]
    if {$side eq "west"} {
        set box [list [dict get $bands west] $low $strip_width $high]
    } else {
        set box [list [expr {$die_width - $strip_width}] $low [expr {$die_width - [dict get $bands east]}] $high]
    }
    fence turn_$key $box $members
}

# Keep other cells out of the strips just beyond the spine's corners
# The fences keep every other cell out of the repeaters' boxes, and the placer had put such cells just
# beyond the corner, from where their wires cross it twice more.
set corner_depth 10.0
foreach {left right} [list [dict get $bands west] $strip_width \
                           [expr {$die_width - $strip_width}] [expr {$die_width - [dict get $bands east]}]] {
    create_blockage -soft -region [list $left [expr {$pipe_height - $corner_depth}] $right $pipe_height]
    create_blockage -soft -region [list $left $north_y $right [expr {$north_y + $corner_depth}]]
}

# Place the spine with the partitions fixed
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Report where the lane registers land
estimate_parasitics -placement
source [file join [file dirname [info script]] landing.tcl]
report_landing $build_dir/reports/5_global_place.landing.rpt
report_top_timing 5_global_place

save_stage 5_global_place
