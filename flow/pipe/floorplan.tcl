# Pipe floorplan

source $::env(FLOW_DIR)/common.tcl

# Read the netlist
read_physical
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cell and macro area
# Flops are counted at the area of their scan twin, since the swap after the floorplan is part of the partition.
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set macro_width [expr {max($macro_width, [$master getWidth] / double($dbu))}]
        set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "flow: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Derive the core width from the macro row
# The row holds seven macro columns (the two keys stacked) and four pin channels, one west of the keys and one for
# each facing pair. A channel of 16 um takes the pin drivers and hold buffers of the two macros that face it, which
# have about 530 pins between them.
set channel 16.0
set east_margin 2.0
set halo 2.0
set site_width 0.054
set row_height 0.270
set core_space 1.08
set core_width [expr {ceil((7 * $macro_width + 4 * $channel + $east_margin) / $site_width) * $site_width}]

# Size the core height for the utilization, with taps every 25 um in every row
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set tap_master_area [expr {[[[ord::get_db] findMaster $tap_master] getWidth] * $row_height / double($dbu)}]
set taps_per_um2 [expr {(1.0 / 25 + 2.0 / $core_width) / $row_height * $tap_master_area}]
set core_height [expr {($cell_area + $macro_area) / ($utilization * $core_width - $taps_per_um2 * $core_width)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set band [expr {$core_height - $macro_height - $halo}]
puts [format "flow: core %.3f x %.3f um at %.1f%%, logic band %.1f um" $core_width $core_height [expr {$utilization * 100}] $band]
if {$band < 20} {
    error "logic band of $band um below the macro row is too thin"
}

# Initialize the die and rows
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_wires

# Place the macro row along the north edge, west to east in pipeline order
# Each macro's pins lie on its west edge (R0); MY puts them on the east edge, so every pair faces a shared channel.
# Each macro goes down onto the M4 track grid of its pins, which keeps its north edge inside the core.
# The lower key stands a little below the upper one: abutted, the wire into the upper key's southmost pin breaks
# M4 spacing to the lower key's pins.
set core_top [expr {$core_space + $core_height}]
set stack_gap 0.96
set macro_pin_pitch 0.048
set x [expr {$core_space + $channel}]
foreach {pattern orientation stacked} {
    *u_key_way0.u_ram R0 top
    *u_key_way1.u_ram R0 bottom
    *u_row_way0.u_ram MY no
    *u_row_way1.u_ram R0 no
    *u_list_lo.u_ram MY no
    *u_list_hi.u_ram R0 no
    *u_bsid1.u_nested.u_ram MY no
    *u_bsid2.u_nested.u_ram R0 no
} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    set name [get_full_name $found]
    set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
    set y [expr {$core_top - $height}]
    if {$stacked eq "bottom"} {
        set y [expr {$core_top - 2 * $height - $stack_gap}]
    }
    set y [expr {floor($y / $macro_pin_pitch) * $macro_pin_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "flow: macro %s %s at %.3f %.3f" $name $orientation $x $y]
    if {$stacked ne "top"} {
        set x [expr {$x + $macro_width}]
        if {$orientation eq "MY"} {
            set x [expr {$x + $channel}]
        }
    }
}

# Cut rows around the macros and insert taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# Build the power grid
source $::env(FLOW_DIR)/pipe/pdn.tcl

# Place the ports on the spine-facing (south) edge
# Descriptor inputs go in the west half and results in the east half, each in bus order from west to east, with the
# clock at the centre and reset and scan beside it. Every pin is on an M5 track.
set centre [expr {$die_width / 2}]
set track_pitch 0.048
set track_offset 0.012
set gap 14.0
proc spread_pins {pins left right} {
    global track_pitch track_offset
    set count [llength $pins]
    set first [expr {int(ceil(($left - $track_offset) / $track_pitch))}]
    set last [expr {int(floor(($right - $track_offset) / $track_pitch))}]
    set step [expr {($last - $first) / max(1, $count)}]
    if {$step < 2} {
        error "[llength $pins] pins do not fit between $left and $right um"
    }
    set track [expr {$first + ($last - $first - $step * ($count - 1)) / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M5 -location [list [expr {$track_offset + $track * $track_pitch}] 0.2] \
            -pin_size {0.024 0.4} -force_to_die_boundary
        set track [expr {$track + $step}]
    }
}
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set descriptor_pins [concat in_valid in_cfg [bus_bits in_data 96]]
set result_pins [concat out_valid out_cfg [bus_bits out_status 2] [bus_bits out_count 4] [bus_bits out_tag 24] [bus_bits out_stack 240]]
set control_pins [concat rst_n scan_en [bus_bits scan_in 8]]
set scan_out_pins [bus_bits scan_out 8]
place_pin -pin_name clk_core -layer M5 -location [list [expr {$track_offset + round(($centre - $track_offset) / $track_pitch) * $track_pitch}] 0.2] \
    -pin_size {0.024 0.4} -force_to_die_boundary
spread_pins $descriptor_pins $core_space [expr {$centre - $gap}]
spread_pins $control_pins [expr {$centre - $gap + 1}] [expr {$centre - 1}]
spread_pins $scan_out_pins [expr {$centre + 1}] [expr {$centre + $gap - 1}]
spread_pins $result_pins [expr {$centre + $gap}] [expr {$die_width - $core_space}]

# Check that every port is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

# Record the settings that the floorplan check holds to its targets
set settings [open $build_dir/2_floorplan.settings w]
puts $settings "utilization $::env(UTILIZATION)"
puts $settings "channel $channel"
puts $settings "halo $halo"
puts $settings "stack_gap $stack_gap"
puts $settings "signal_layers $signal_layers"
puts $settings "clock_layers $clock_layers"
puts $settings "pin_layer M5"
puts $settings "supply_pin_layer M6"
puts $settings "pin_gap $gap"
close $settings

report_design_area
save_stage 2_floorplan
