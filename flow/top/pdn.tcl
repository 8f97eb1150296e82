# Top power grid

source [file join [file dirname [info script]] setup.tcl]

open_top_stage 3_pins
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump pattern
# VDD bumps stand on a 50 um square grid and VSS bumps on the same grid moved by 25 um in x and y,
# so each rail's bumps are 50 um apart and no point is more than 36 um from a bump of either rail.
# The pattern is centred on the die, and every pad is 16 um across.
set bump_pitch 50.0
set bump_pad 16.0
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set vdd_x [expr {$centre_x - $bump_pitch / 4}]
set vdd_y [expr {$centre_y - $bump_pitch / 4}]

# Size M8 and M9 straps to the bumps
# The strap pitch is the bump pitch over an odd number, so that the VSS bumps, half a pitch away, also stand over
# straps of their own rail, and every 16 um pad covers three straps of its rail. The straps take the layers'
# largest width. One strap under each pad read 2.3% of drop in sign-off on the reduced outline.
set strap_pitch [expr {$bump_pitch / 7}]
set strap_width 2.0
set vdd_strap_x [expr {fmod($vdd_x, $strap_pitch)}]
set vdd_strap_y [expr {fmod($vdd_y, $strap_pitch)}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# Core grid
# M4 and M6 stay free for the spine's east-west wires, so the rails reach M7 through via stacks only.
define_pdn_grid -name top -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_width -pitch $m7_strap_pitch \
    -offset 2.0 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $vdd_strap_y -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $vdd_strap_x -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition grid
# The partitions' supply pins are M6 straps, joined from the top's M7 straps above them.
define_pdn_grid -name partition -macro -cells $pipe_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# Write the feed points for the IR-drop analysis
# Each bump feeds its rail at points every 2 um along each of its rail's M9 straps under the pad.
set pad_straps [expr {int(floor($bump_pad / 2 / $strap_pitch))}]
set sources {VDD {} VSS {}}
for {set column -20} {$column <= 20} {incr column} {
    for {set row -10} {$row <= 10} {incr row} {
        foreach net {VDD VSS} shift {0.0 0.5} {
            set x [expr {$vdd_x + ($column + $shift) * $bump_pitch}]
            set y [expr {$vdd_y + ($row + $shift) * $bump_pitch}]
            if {$x < $bump_pad / 2 || $x > $die_width - $bump_pad / 2} continue
            if {$y < $bump_pad / 2 || $y > $die_height - $bump_pad / 2} continue
            for {set strap -$pad_straps} {$strap <= $pad_straps} {incr strap} {
                set strap_x [expr {$x + $strap * $strap_pitch}]
                for {set point [expr {-$bump_pad / 2 + 1}]} {$point <= $bump_pad / 2 - 1} {set point [expr {$point + 2}]} {
                    dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $point}]]
                }
            }
        }
    }
}
set report [open $build_dir/reports/power_sources.toml w]
puts $report "\[power\]"
foreach net {VDD VSS} {
    puts $report "sources.$net = \[[join [dict get $sources $net] ", "]\]"
    puts [format "flow: %d feed points on %s" [llength [dict get $sources $net]] $net]
}
close $report

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Check that every partition's M6 supply pins are joined to the M7 straps, and so to M8 and M9
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
foreach net {VDD VSS} {
    set joins [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "M6"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach inst $partitions {
                set outline [$inst getBBox]
                if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
                    dict incr joins [$inst getName]
                }
            }
        }
    }
    foreach inst $partitions {
        set count [expr {[dict exists $joins [$inst getName]] ? [dict get $joins [$inst getName]] : 0}]
        puts "flow: [$inst getName] $net joined to M7 by $count via arrays on its M6 pins"
        if {$count == 0} {
            error "flow: [$inst getName] has no $net via from its M6 pins to the grid"
        }
    }
}

save_stage 4_pdn
write_def $build_dir/4_pdn.def
