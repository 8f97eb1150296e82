# Pipe clock tree and timing repair

source $::env(FLOW_DIR)/common.tcl

# Read the placed design at both corners
set corners {slow fast}
open_stage 6_placed $corners
read_constraints func
set_wires
set_flow_dont_use
set block [ord::get_db_block]

# Build the clock tree
# Targets at the slow corner: skew at most 30 ps between registers, the sign-off bound for port registers on this
# kit, and an insertion delay of about 270 ps. Clock wires are estimated on M5 (set_wires), so the tree is built with
# the resistance that it will be routed with. Gated branches are balanced against the free ones. The slew aim of
# 60 ps at the slow corner keeps the clock pins well inside the sign-off limit of 60 ps at the typical one.
# The SRAM clock pins stay on the clock while the tree is built. The builder gives each macro a leaf buffer of its own
# on the register tree, balanced to the registers' arrival. Taking the pins off first and hanging them on the nearest
# leaf afterwards clocked them about 560 ps late, because most registers sit behind clock gates and the few free
# leaves lie 90 to 160 um from the macro pins.
set skew_target 30
clock_tree_synthesis -max_skew $skew_target -max_slew 60 -apply_ndr none

# List the macros' leaf nets
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_net [[$inst findITerm clk] getNet]
    set shared 0
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            incr shared
        }
    }
    puts "flow: macro [$inst getName] on [$clock_net getName], with $shared other loads"
}

# Read the constraints again behind the tree
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_corners 7_cts_tree $corners
report_tree 7_cts_tree clk_core

# Repair setup and hold at both corners
# Every SRAM input needs about 50 ps of hold, and a margin of 10 ps covers the few ps that flat timing at the top
# reads worse than the partition alone.
set hold_margin 10
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the repaired tree and timing
estimate_parasitics -placement
report_cts
report_clock_latency
report_clock_skew
report_design_area
report_corners 7_cts $corners
report_tree 7_cts clk_core
save_stage 7_cts
