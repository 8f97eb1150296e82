# Top clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout_constraints.tcl]
source [file join [file dirname [info script]] tree.tcl]

set corners {slow fast}
open_top_stage 6_detail_place $corners
read_top_constraints
set_top_wires
set_top_repair
set block [ord::get_db_block]

# Build the trees of both clocks
# clk_core enters at the south edge's centre and rises through the central channel, which has no rows, to the
# spine. The tree balances the eight partitions' clock pins, with each partition's own insertion delay from its
# view (about 270 ps at the slow corner), against the spine's registers and both strips, so the partitions' pins
# are clocked that much earlier. Targets at the slow corner: 30 ps of skew between registers, which leaves routing
# 20 ps of the sign-off bound for port registers on this kit (within 5% of the period, 50 ps, of their mean), and
# about 700 ps of insertion delay at the registers, which is the six levels of some 75 ps that reach the
# partitions' pins from the port and the partitions' own tree on top. The slew aim of 60 ps
# keeps the clock pins inside the sign-off limit at the typical corner. The tree is built by balance alone: built
# with an eye on the data paths, it skewed the east pin registers by up to 70 ps from their mean on purpose, which
# sign-off's port skew bound does not allow. clk_reg gets its own tree over the register half of the port.
set skew_target 30
set latency_target 700
clock_tree_synthesis -max_skew $skew_target -max_slew 60 -apply_ndr none -no_timing
puts "flow: clock tree targets skew $skew_target ps, insertion delay about $latency_target ps at the slow corner"

# Read the constraints again behind the tree
# Port budgets now count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
report_corners 7_cts_tree $corners
report_top_tree 7_cts_tree $corners

# Size each lane's clock gates and the root buffers below them by their load
# The gates come from the netlist as ICGx1, and the tree builder keeps that size however much wire and tree it
# hangs on them: lane 3's east gate took 90 ps at a 95 ps slew into its root buffer, which made all 271 east pin
# registers of that lane late. Each gate, then each buffer down its single-fanout branch to the first that fans out,
# takes the smallest size of its family whose output slew at the slow corner stays within the aim. The turn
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
    if {![string match u_lane* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} continue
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
report_corners 7_cts_sized $corners
report_top_tree 7_cts_sized $corners

# Repair setup at both corners
repair_top_design
router_repair_setup 50

# Repair hold at both corners with delay cells
# Port budgets count from the mean arrival at the port registers, but early against late, with the 5% derates on
# some 700 ps of tree, so every descriptor input needs about 100 ps at the slow corner between its pin and its
# register. Each input gets a buffer first, because repair adds no cell on a net that a port drives, and the
# hold buffers HB2xp67 and HB3xp67 (up to twice the delay of a BUFx2 in the same area) are let in for this repair alone.
# The margin covers the few ps that flat timing reads worse than the partition's view.
# HB4xp67 stays barred: the router reached its input only with an M1 corner spacing fault, once in every run.
set hold_margin 10
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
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
