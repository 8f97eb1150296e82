# Top clock tree with a partition trunk

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout_constraints.tcl]
source [file join [file dirname [info script]] tree.tcl]

set corners {slow fast}
open_top_stage 6_detail_place $corners
read_top_constraints
set_top_wires
set_top_repair
set block [ord::get_db_block]
set pipe_height [floorplan_value pipe_height]
set north_y [floorplan_value north_y]
set spine_y [expr {($pipe_height + $north_y) / 2}]

# Take the partitions' clock pins off clk_core
# They join the trunk below once the spine's tree stands, so that the tree builder does not stretch the spine's
# registers to the partitions' own insertion delay.
set core_net [[$block findBTerm clk_core] getNet]
set partitions [partitions]
dict for {pipe inst} $partitions {
    [$inst findITerm clk_core] disconnect
}

# Swap the lanes' clock gates to LVT in their own size
# LVT clock cells are about a fifth faster than RVT at the slow corner, and the tree holds some 400 of them.
foreach gate [$block getInsts] {
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} [[$gate getMaster] getName] -> size]} {
        $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    }
}

# Place each clock gate at the centre of the registers that it gates
# Placement left some gates at one end of their registers: the broadcaster's operation gate stood 374 um from its
# farthest register in the reduced outline and 200 um in the base one, and the tree builder delayed the whole tree
# to the branch below it.
set gates_moved 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [lrange [$iterm getAvgXY] end-1 end] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set master [$gate getMaster]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
    $gate setLocation $x $y
    incr gates_moved
}
detailed_placement
puts "flow: $gates_moved clock gates placed at their registers' centre"

# Build the spine's trees in LVT
# Buffers may stand 180 um apart and clusters hold 40 registers within 80 um: with its own spacing the builder
# stacked ten levels between the root and the strips.
set clock_cells [lmap size {4 6f 8 12f 16f 24} {expr {"BUFx${size}_ASAP7_75t_L"}}]
set skew_target 30
clock_tree_synthesis -max_skew $skew_target -max_slew 60 -apply_ndr none -no_timing \
    -buf_list $clock_cells -root_buf BUFx16f_ASAP7_75t_L -distance_between_buffers 180 \
    -sink_clustering_size 40 -sink_clustering_max_diameter 80
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement

# Find the root buffer and the net that it drives
set root [[lindex [lmap iterm [$core_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set root_net [[$root findITerm Y] getNet]
puts "flow: clock root [$root getName] ([[$root getMaster] getName]) drives [$root_net getName]"

# Place a trunk cell and give it its own output net
proc trunk_cell {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $inst
}

# Build the partition trunk as an H from a root of its own
# The trunk's root stands beside the spine tree's root at the foot of the central channel and takes the port's line
# too: hung on the spine tree's root, the trunk's 500 um of wire slowed every register by 20 to 40 ps. Each half's
# branch buffer stands on the spine's centre line midway between its two partitions' clock pins, and drives one tap
# above each pair of facing pins, which drives both pins. Every partition pin is then four cells from the port,
# against five in the tree builder's own tree.
set channel_x [expr {([um [[[dict get $partitions 1] getBBox] xMax]] + [um [[[dict get $partitions 2] getBBox] xMin]]) / 2}]
set trunk_root [trunk_cell pipe_clock_root BUFx16f_ASAP7_75t_L $channel_x [expr {$pipe_height + 2}] $core_net]
set trunk_cells [list $trunk_root]
foreach {half pipes} {west {0 1} east {2 3}} {
    set tap_xs [lmap pipe $pipes {um [lindex [[[dict get $partitions $pipe] findITerm clk_core] getAvgXY] 1]}]
    set branch_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs 1]) / 2}]
    set branch [trunk_cell pipe_clock_$half BUFx24_ASAP7_75t_L $branch_x $spine_y [[$trunk_root findITerm Y] getNet]]
    lappend trunk_cells $branch
    foreach pipe $pipes tap_x $tap_xs {
        set tap [trunk_cell pipe_clock_$pipe BUFx16f_ASAP7_75t_L $tap_x $spine_y [[$branch findITerm Y] getNet]]
        lappend trunk_cells $tap
        foreach facing [list $pipe [expr {$pipe + 4}]] {
            [[dict get $partitions $facing] findITerm clk_core] connect [[$tap findITerm Y] getNet]
        }
    }
}
global_connect
detailed_placement
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
router_keep_layers [lmap inst $trunk_cells {[[$inst findITerm Y] getNet] getName}] M6-M7

# Read the constraints again on the finished tree's wires, so that the port budgets take their reference from them
estimate_parasitics -placement
read_top_constraints
estimate_parasitics -placement
report_top_tree 7_cts_trunk $corners

# Size each clock gate and the root buffers below it by their load
# The gates come from the netlist as ICGx1, and the tree builder keeps that size however much wire and tree it
# hangs on them: lane 3's east gate took 90 ps at a 95 ps slew into its root buffer, which made all 271 east pin
# registers of that lane late. Each gate, then each buffer down its single-fanout branch to the first that fans
# out, takes the smallest size of its family whose output slew at the slow corner stays within the aim. The turn
# repeaters that global placement put on some gate outputs are dont_touch and keep their size.
set gate_slew_aim 30
set clock_families {
    ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
}

proc size_by_load {inst aim} {
    global clock_families
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+)(x[0-9a-z]+)_(ASAP7_75t_\w+)$} $master -> family size flavour]} { return }
    if {![dict exists $clock_families $family] || [$inst isDoNotTouch]} return
    set output [get_pins [string map {\\ ""} $name]/[expr {$family eq "ICG" ? "GCLK" : "Y"}]]
    set sizes [dict get $clock_families $family]
    set start [lsearch -exact $sizes $family$size]
    if {$start < 0} return
    set chosen $master
    foreach next [lrange $sizes [expr {$start + 1}] end] {
        if {[get_property $output slew_max_rise] <= $aim} break
        set chosen ${next}_$flavour
        replace_cell $name $chosen
    }
    if {$chosen ne $master} {
        puts [format "flow: sized %s from %s to %s, slew %.1f ps" $name $master $chosen [get_property $output slew_max_rise]]
    }
}

foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    size_by_load $gate $gate_slew_aim
    set net [[$gate findITerm GCLK] getNet]
    while {$net ne "NULL"} {
        set buffers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] &&
            [string match BUF* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
        foreach buffer $buffers {
            size_by_load $buffer $gate_slew_aim
        }
        if {[llength $buffers] != 1 || [llength [$net getITerms]] != 2} break
        set net [[[lindex $buffers 0] findITerm Y] getNet]
        if {[llength [$net getITerms]] > 2} {
            break
        }
    }
}
read_top_constraints
estimate_parasitics -placement
report_corners 7_cts_sized $corners
report_top_tree 7_cts_sized $corners

# Give each input a buffer
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# Repair setup at both corners
repair_top_design
router_repair_setup 50

# Repair hold at both corners with delay cells
# Port budgets count from the mean arrival at the port registers, but early against late, with the 5% derates on
# the tree, so every descriptor input needs some padding between its pin and its register. Each input has a
# buffer, because repair adds no cell on a net that a port drives, and the
# hold buffers HB2xp67 and HB3xp67 (up to twice the delay of a BUFx2 in the same area) are let in for this repair alone.
# The margin covers the few ps that flat timing reads worse than the partition's view.
# HB4xp67 stays barred: the router reached its input only with an M1 corner spacing fault, once in every run.
set hold_margin 10
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $delay_cells
detailed_placement

# Give each output that a register or gate drives its own buffer at the port
# The register port's read data and acknowledge left their gates straight for the pins.
set buffered 0
foreach port [get_ports -quiet * -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set driver_cell [get_property [get_property $driver instance] ref_name]
    if {[regexp {^(BUF|INV|HB)} $driver_cell]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net
    incr buffered
}
puts "flow: $buffered outputs got a port buffer"
detailed_placement
check_placement -verbose

# Report the repaired tree and timing
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/7_cts.cts.rpt
report_clock_skew
report_design_area
report_corners 7_cts $corners
report_top_tree 7_cts $corners

save_stage 7_cts
